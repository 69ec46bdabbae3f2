# HAND-OFF NETLISTS
# The read-back of the hand-off's netlists (mk/handoff.mk includes this file after its own read-back
# rules, whose variables it reads). The simulator elaborates each level's netlist with the kit's
# cell models, the top with the tile's hand-off netlist and the memory models under it. The
# equivalence checker proves each netlist with supplies equal to the plain one, register by
# register, with the supply pins tied and the physical-only cells dropped.
READBACK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
READBACK_CELLS := $(READBACK)/cells.v
READBACK_MEMORY_MODELS := $(wildcard models/*.v)
READBACK_EQUIV_WALL_S := 600

# The kit's cell models in every flavor, as the scan shift simulation takes them
$(READBACK_CELLS): tests/scan/cell_models.py
	mkdir -p $(@D)
	python3 tests/scan/cell_models.py --kit $(READBACK_CELL_MODELS) --out $@

# $(1) the hand-off folder, $(2) the level, $(3) the result. Only exit 0 passes.
define readback_netlist
	mkdir -p $(dir $(3))
	rm -f $(3)
	timeout $(READBACK_TIMEOUT_S) $(SIM_TOOL) elab -nospecify --top $(2) --build-threads 1 $(READBACK_CELLS) \
		$(if $(filter $(TOP),$(2)),$(READBACK_MEMORY_MODELS) $(1)/$(TILE)/$(TILE).v) $(1)/$(2)/$(2).v \
		> $(basename $(3)).log 2>&1; echo $$? > $(basename $(3)).status
	if [ "$$(cat $(basename $(3)).status)" = 0 ]; then \
		echo "READBACK netlist $(2).v: elaborated by the simulator under top $(2)" >> $(basename $(3)).log; fi
	$(call readback_judge,netlist $(2),$(basename $(3)),^READBACK netlist .* elaborated,$(3),$(READBACK_CELLS))
endef

# The kit's cells that carry no logic (fill, decap, taps, antenna cells), by their class in its LEF
READBACK_PHYSICAL = $$(awk '/^MACRO/ { name = $$2 } /CLASS CORE (SPACER|WELLTAP|ANTENNACELL)/ { print name }' \
	$(filter %_1x_220121a.lef,$(READBACK_KIT_LEFS)) | paste -sd, | sed 's/,/, /g')
READBACK_TOP_CLOCKS := clk, hclk
readback_clocks = $(if $(filter $(TOP),$(1)),$(READBACK_TOP_CLOCKS),clk)

# $(1) the hand-off folder, $(2) the level, $(3) the result. The checker refuses paths through links
# and inputs in its working folder, so the job runs in the folder's real path with copies in in/.
# Only exit 0 passes.
define readback_supplies
	rm -rf $(basename $(3)) $(3)
	mkdir -p $(basename $(3))/in
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(call readback_clocks,$(2))|' -e 's|@WALL@|$(READBACK_EQUIV_WALL_S)|' \
		-e "s|@LIBERTY@|$$(echo $(call readback_kit_liberty,SS) \
			$(abspath $(call readback_tile_liberty,$(1),$(2),SS)) | sed 's/ /, /g')|" \
		-e "s|@PHYSICAL@|$(READBACK_PHYSICAL)|" tools/equiv/supplies.yaml.in > $(basename $(3))/job.yaml
	cp $(1)/$(2)/$(2).v $(1)/$(2)/$(2).pg.v $(basename $(3))/in/ && cd $$(realpath $(basename $(3))) && \
		timeout $(READBACK_TIMEOUT_S) $(EQUIV_TOOL) --config job.yaml > $(abspath $(basename $(3))).log 2>&1; \
		echo $$? > $(abspath $(basename $(3))).status
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]* (exit [0-9]*)\).*/\1/p' $(basename $(3)).log | tail -1); \
	echo "READBACK supplies $(2).pg.v against $(2).v: $${verdict:-no verdict}, register by register;" \
		"$$(grep -o 'supply ports left out: .*; instances dropped: [^;]*' $(basename $(3)).log | tail -1)" \
		>> $(basename $(3)).log
	$(call readback_judge,supplies $(2),$(basename $(3)),Verdict: EQUIVALENT \(exit 0\),$(3))
endef

$(READBACK)/netlist.%.result: $(READBACK_CELLS) FORCE
	$(call readback_netlist,$(HANDOFF),$*,$@)

$(READBACK)/supplies.%.result: FORCE
	$(call readback_supplies,$(HANDOFF),$*,$@)

# BAD INPUTS
# On copies of the hand-off: the tile's netlist with its first cell's master renamed must fail to
# elaborate, and its netlist with supplies with its first AND2 made an OR2 must be proved different
# (exit 1).
handoff-readback-netlists-bad: $(READBACK_CELLS)
	$(call readback_bad_copy,netlist,$(TILE)/$(TILE).v)
	awk '!done && /^ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / { sub(/_ASAP7_75t_/, "_renamed_ASAP7_75t_"); done = 1 } 1' \
		$(HANDOFF)/$(TILE)/$(TILE).v > $(READBACK_BAD)/netlist/handoff/$(TILE)/$(TILE).v
	$(call readback_bad_spoiled,netlist,$(TILE)/$(TILE).v)
	$(call readback_netlist,$(READBACK_BAD)/netlist/handoff,$(TILE),$(READBACK_BAD)/netlist/netlist.result)
	$(call readback_bad_check,netlist,$(READBACK_BAD)/netlist/netlist.result,error: no module)
	$(call readback_bad_copy,supplies,$(TILE)/$(TILE).pg.v)
	sed '0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) /s//OR2x2_ASAP7_75t_\1 /' $(HANDOFF)/$(TILE)/$(TILE).pg.v \
		> $(READBACK_BAD)/supplies/handoff/$(TILE)/$(TILE).pg.v
	$(call readback_bad_spoiled,supplies,$(TILE)/$(TILE).pg.v)
	$(call readback_supplies,$(READBACK_BAD)/supplies/handoff,$(TILE),$(READBACK_BAD)/supplies/supplies.result)
	$(call readback_bad_check,supplies,$(READBACK_BAD)/supplies/supplies.result,failed: exit 1)

.PHONY: handoff-readback-netlists-bad
