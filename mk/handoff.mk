# HAND-OFF VIEWS
# One folder a level under $(HANDOFF), in the grade's build folder, for chip integration. Layout,
# abstract and Liberty are copied from the flow's stages. Netlists, SPEF and SDC are written from
# the final database in sessions of the router, one corner or one mode a session. The stages are
# order-only prerequisites, so a hand-off never redoes a stage that is up to date. An input that
# its stage should have left and did not fails the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_CLOCK_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_FLAT_RUNS := func.SS shift.SS func.FF shift.FF
HANDOFF_FLAT := $(TARGETS)/flat

# Each session takes one thread, and make -j runs them side by side. The stages' thread count is
# part of their hashes and stays as it is.
HANDOFF_THREADS := 1

# Liberty of each corner at the top: the kit's cells, the memories' typical view and the tile's view
# of that corner. The tile's config gives its own lists. The kit's and memories' lists are left to the
# flow's make to expand.
TILE_HANDOFF_SETTINGS := NUM_CORES=$(HANDOFF_THREADS)
TOP_HANDOFF_SETTINGS := NUM_CORES=$(HANDOFF_THREADS) \
	SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TILE_SPARE_VIEWS))/$(TILE)_SS.lib' \
	TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TILE_SPARE_VIEWS))/$(TILE)_TT.lib' \
	FF_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TILE_SPARE_VIEWS))/$(TILE)_FF.lib'

# Each level's mode constraints, as the grade names them
TILE_HANDOFF_SDC_STEM := $(patsubst %_func.sdc,%,$(TILE_FUNC_SDC))
TOP_HANDOFF_SDC_STEM := $(patsubst %_func.sdc,%,$(TOP_FUNC_SDC))

# The stages whose final layout is each level's hand-off at both grades: the spare stage's tile
# and top (mk/spare.mk, under the prefixes SPARETILE and SPARETOP).
HANDOFF_TOP_STAGES ?= SPARETOP

# A flat timing log counts only if it is there and passed.
handoff_flat_check = @grep -q '^FLAT .* PASS$$' $(1) || { echo "$(1): missing, or flat timing did not pass"; exit 1; }

# LEVEL TEMPLATE
# $(1) the level's design name, $(2) the prefix of its stages' make variables (TILE, TOP or PATCH),
# $(3) that of its constraints (TILE or TOP).
define handoff_level
$(1)_HANDOFF := $$(HANDOFF)/$(1)
$(1)_HANDOFF_SPEF := $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef)
$(1)_HANDOFF_SDC := $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1)_$$(mode).sdc)
$(1)_HANDOFF_CLOCKS := $$(foreach corner,$$(HANDOFF_CLOCK_CORNERS),$$($(1)_HANDOFF)/$(1)_clocks_$$(corner).rpt)
$(1)_HANDOFF_FLAT := $$(foreach run,$$(HANDOFF_FLAT_RUNS),$$($(1)_HANDOFF)/flat/$$(run).log)
$(1)_HANDOFF_FILES = $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).lef \
	$$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).pg.v \
	$$($(1)_HANDOFF_SPEF) $$($(1)_HANDOFF_SDC) $$($(1)_HANDOFF_CLOCKS) $$($(1)_HANDOFF_FLAT) \
	$$($(2)_HANDOFF_EXTRA)

$$($(2)_FINAL)/$(1).gds $$($(2)_RESULTS)/6_final.odb: | $$($(2)_FINAL_STAMP)
	test -s $$@

$$($(1)_HANDOFF)/$(1).gds: $$($(2)_FINAL)/$(1).gds | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1)_%.spef: $$($(2)_RESULTS)/6_final.odb scripts/handoff_parasitics.tcl | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)/logs
	rm -f $$@
	$$($(2)_ORFS) run RUN_SCRIPT=$$(abspath scripts/handoff_parasitics.tcl) RUN_LOG_NAME_STEM=8_handoff_spef_$$* \
		CORNERS=$$* HANDOFF_DIR=$$(abspath $$(@D)) $$($(2)_HANDOFF_SETTINGS) > $$(@D)/logs/spef_$$*.log 2>&1 || \
		{ tail -20 $$(@D)/logs/spef_$$*.log; exit 1; }
	test -s $$@

# The func session also writes both netlists.
$$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_HANDOFF)/$(1)_SS.spef $$($(2)_RESULTS)/6_final.odb scripts/handoff_constraints.tcl \
		$$($(3)_HANDOFF_SDC_STEM)_%.sdc | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)/logs
	rm -f $$@ $$(if $$(filter func,$$*),$$(@D)/$(1).v $$(@D)/$(1).pg.v)
	$$($(2)_ORFS) run RUN_SCRIPT=$$(abspath scripts/handoff_constraints.tcl) RUN_LOG_NAME_STEM=8_handoff_sdc_$$* \
		CORNERS=SS HANDOFF_DIR=$$(abspath $$(@D)) HANDOFF_MODE=$$* HANDOFF_SDC=$$($(3)_HANDOFF_SDC_STEM)_$$*.sdc \
		HANDOFF_SPEF=$$(abspath $$<) HANDOFF_NETLISTS=$$(if $$(filter func,$$*),1,0) $$($(2)_HANDOFF_SETTINGS) \
		> $$(@D)/logs/sdc_$$*.log 2>&1 || { tail -20 $$(@D)/logs/sdc_$$*.log; exit 1; }
	grep '^handoff ' $$(@D)/logs/sdc_$$*.log
	test -s $$@

$$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).pg.v: $$($(1)_HANDOFF)/$(1)_func.sdc
	test -s $$@

# INSERTION DELAY AND SKEW
$$($(1)_HANDOFF)/$(1)_clocks_%.rpt: $$($(1)_HANDOFF)/$(1)_%.spef $$($(2)_RESULTS)/6_final.odb scripts/clock_report.tcl \
		$$($(3)_HANDOFF_SDC_STEM)_func.sdc | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)/logs
	rm -f $$@
	$$($(2)_ORFS) run RUN_SCRIPT=$$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=8_handoff_clocks_$$* \
		CORNERS=$$* CLOCK_SPEF=$$(abspath $$<) CLOCK_SDC=$$($(3)_HANDOFF_SDC_STEM)_func.sdc \
		CLOCK_REPORT=$$(abspath $$@) $$($(2)_HANDOFF_SETTINGS) > $$(@D)/logs/clocks_$$*.log 2>&1 || \
		{ tail -20 $$(@D)/logs/clocks_$$*.log; exit 1; }
	cat $$@

# FLAT TIMING ACROSS THE TILE EDGE
# Copied on every call from the own targets' run (make flat-timing), which reads the sign-off runs'
# netlists and parasitics. Its rule is always redone, so it is no prerequisite here.
$$($(1)_HANDOFF)/flat/%.log: FORCE
	$$(call handoff_flat_check,$$(HANDOFF_FLAT)/$$*.log)
	mkdir -p $$(@D)
	cp $$(HANDOFF_FLAT)/$$*.log $$@

# MANIFEST
# The commit and state of the work tree, the stamps of the stages read, and each file's size and hash.
$$($(1)_HANDOFF)/MANIFEST.txt: $$($(1)_HANDOFF_FILES)
	{ echo "level $(1)"; \
	  echo "grade $$(GRADE)"; \
	  echo "commit $$$$(git rev-parse HEAD)"; \
	  if [ -z "$$$$(git status --porcelain)" ]; then echo "work tree clean"; \
	  else echo "work tree changed:"; git status --porcelain | sed 's/^/  /'; fi; \
	  echo "stages $$(notdir $$($(2)_HANDOFF_STAGES))"; \
	  echo "written $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; \
	  cd $$(@D) && find . -type f ! -name 'MANIFEST.txt*' ! -path './logs/*' | sort | \
	    while read file; do echo "$$$$(sha256sum $$$$file | cut -d' ' -f1) $$$$(stat -c %s $$$$file) $$$${file#./}"; done; \
	} > $$@.tmp
	mv $$@.tmp $$@
	cat $$@
endef

# TILE
# The tile adds its Liberty views.
TILE_HANDOFF_EXTRA := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE)/$(TILE)_$(corner).lib)
$(eval $(call handoff_level,$(TILE),SPARETILE,TILE))

$(TILE_SPARE_VIEWS)/$(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE_SPARE_VIEWS)/$(TILE)_$(corner).lib): \
		| $(TILE_SPARE_VIEWS_STAMP)
	test -s $@

$($(TILE)_HANDOFF)/$(TILE).lef: $(TILE_SPARE_VIEWS)/$(TILE).lef | $(TILE_SPARE_VIEWS_STAMP)
	mkdir -p $(@D)
	cp $< $@

$($(TILE)_HANDOFF)/$(TILE)_%.lib: $(TILE_SPARE_VIEWS)/$(TILE)_%.lib | $(TILE_SPARE_VIEWS_STAMP)
	mkdir -p $(@D)
	cp $< $@

# TOP
# The top's test folder holds the grade's stuck-at patterns (mk/atpg.mk): the STIL, its protocol
# (the STIL's blocks before the patterns, without the cell lists) and the coverage summary.
# The top adds the bump list and the feed points of its floorplan, which the spare stage leaves as
# they are. Its abstract comes from the script of top-views, written straight into the hand-off
# folder.
TOP_HANDOFF_EXTRA := $(HANDOFF)/$(TOP)/$(TOP).bumps.txt $(HANDOFF)/$(TOP)/$(TOP).power_sources.toml \
	$(addprefix $(HANDOFF)/$(TOP)/test/,$(ATPG_NAME).stil protocol.stil coverage.txt)
HANDOFF_TOP_RESULTS := $($(HANDOFF_TOP_STAGES)_RESULTS)
HANDOFF_TOP_FINAL := $($(HANDOFF_TOP_STAGES)_FINAL)
HANDOFF_TOP_FINAL_STAMP := $($(HANDOFF_TOP_STAGES)_FINAL_STAMP)
$(eval $(call handoff_level,$(TOP),$(HANDOFF_TOP_STAGES),TOP))

$($(TOP)_HANDOFF)/$(TOP).lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TOP_FLOW)/views.tcl | $(HANDOFF_TOP_FINAL_STAMP)
	mkdir -p $(@D)/logs
	rm -f $@
	$($(HANDOFF_TOP_STAGES)_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=8_handoff_lef \
		TOP_VIEWS=$(abspath $(@D)) $(TOP_HANDOFF_SETTINGS) > $(@D)/logs/lef.log 2>&1 || \
		{ tail -20 $(@D)/logs/lef.log; exit 1; }
	test -s $@

$(TOP_BUILD)/power/$(TOP).bumps.txt $(TOP_BUILD)/power/$(TOP).power_sources.toml: | $(TOP_FINAL_STAMP)
	test -s $@

$($(TOP)_HANDOFF)/$(TOP).bumps.txt: $(TOP_BUILD)/power/$(TOP).bumps.txt | $(TOP_FINAL_STAMP)
	mkdir -p $(@D)
	cp $< $@

$($(TOP)_HANDOFF)/$(TOP).power_sources.toml: $(TOP_BUILD)/power/$(TOP).power_sources.toml | $(TOP_FINAL_STAMP)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)/test/$(ATPG_NAME).stil: $(ATPG_DIR)/$(ATPG_NAME).stil
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)/test/protocol.stil: $(ATPG_DIR)/$(ATPG_NAME).stil
	mkdir -p $(@D)
	awk '/^Pattern "_pattern_"/ { exit } !/^        ScanCells/' $< > $@

$(HANDOFF)/$(TOP)/test/coverage.txt: $(ATPG_DIR)/report.txt
	mkdir -p $(@D)
	cp $< $@

handoff-tile: $($(TILE)_HANDOFF)/MANIFEST.txt
handoff-top: $($(TOP)_HANDOFF)/MANIFEST.txt
handoff: handoff-tile handoff-top
	@find $(HANDOFF)/$(TILE) $(HANDOFF)/$(TOP) -type f ! -path '*/logs/*' -printf '%12s  %p\n' | sort -k2

# BAD INPUT
# The clock report on the tile with the parasitics missing must fail.
HANDOFF_BAD := $(HANDOFF)/bad

clock-report-bad: | $(TILE_FINAL_STAMP)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=8_handoff_clocks_bad \
		$(TILE_HANDOFF_SETTINGS) CORNERS=SS CLOCK_SPEF=$(abspath $(HANDOFF_BAD))/missing.spef \
		CLOCK_SDC=$(TILE_HANDOFF_SDC_STEM)_func.sdc \
		CLOCK_REPORT=$(abspath $(HANDOFF_BAD))/clocks.rpt > $(HANDOFF_BAD)/clocks.log 2>&1; status=$$?; \
	grep 'no parasitics' $(HANDOFF_BAD)/clocks.log | head -1; \
	if [ $$status -ne 0 ] && [ ! -e $(HANDOFF_BAD)/clocks.rpt ]; then \
		echo "clock report: the missing parasitics fail as they must"; \
	else \
		echo "clock report: the missing parasitics were not caught"; exit 1; \
	fi

# READ-BACK
# Each view of the hand-off loaded once by the tool that an integrator would load it with: each
# level's LEFs, and the tile's Liberty at the top, in a timing run of the level at each corner with
# its netlist, SPEF and func SDC; each GDS in the layout viewer; each SDC against its level's
# netlist; the netlists in the simulator, and the netlists with supplies in the equivalence
# checker (tools/handoff.mk). The hand-off is read as it stands, without remaking it, so that its
# views are read even where the flat timing gate refuses it. Each load writes a result, and
# handoff-readback gathers them into one record and fails if a load failed or left none.
READBACK := $(HANDOFF)/readback
READBACK_TIMEOUT_S := 1800
OPENROAD ?= openroad
PYTHON_EXE ?= python3
READBACK_KIT := $(FLOW_HOME)/platforms/asap7
READBACK_KIT_LEFS := $(READBACK_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(READBACK_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(READBACK_KIT)/lef/fakeram_256x128.lef $(READBACK_KIT)/lef/fakeregfile_64x64.lef
readback_kit_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(READBACK_KIT)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(READBACK_KIT)/lib/NLDM/fakeram_256x128.lib $(READBACK_KIT)/lib/NLDM/fakeregfile_64x64.lib

# The views that a level's runs read from hand-off folder $(1) besides its own: the top reads the
# tile's LEF and its Liberty of corner $(3).
readback_lefs = $(if $(filter $(TOP),$(2)),$(1)/$(TILE)/$(TILE).lef) $(1)/$(2)/$(2).lef
readback_tile_liberty = $(if $(filter $(TOP),$(2)),$(1)/$(TILE)/$(TILE)_$(3).lib)

# The layout whose die each level's GDS must fill, and the cells that may be empty: the memories,
# whose layout the kit does not have
readback_def = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_FINAL)/$(TOP).def,$(TILE_SPARED)/$(TILE).def)
READBACK_EMPTY_CELLS := fakeram_256x128|fakeregfile_64x64

# $(1) the load, $(2) the stem of its log and exit code, $(3) a line that only a good load prints,
# $(4) the result; $(5) more of the kit's files, whose warnings do not fail the load
readback_judge = python3 scripts/handoff_readback_judge.py --name "$(1)" --log $(2).log --status $(2).status \
	--expect '$(3)' --out $(4) $(addprefix --kit ,$(READBACK_KIT) $(5))

# $(1) the hand-off folder, $(2) the level, $(3) the corner, $(4) the result
define readback_timing
	mkdir -p $(dir $(4))
	rm -f $(4)
	READBACK_LABEL="$(2) $(3)" READBACK_DESIGN=$(2) READBACK_CORNER=$(3) \
	READBACK_KIT_LEFS="$(READBACK_KIT_LEFS)" READBACK_VIEW_LEFS="$(call readback_lefs,$(1),$(2))" \
	READBACK_KIT_LIBERTY="$(call readback_kit_liberty,$(3))" \
	READBACK_VIEW_LIBERTY="$(call readback_tile_liberty,$(1),$(2),$(3))" \
	READBACK_NETLIST=$(1)/$(2)/$(2).v READBACK_SPEF=$(1)/$(2)/$(2)_$(3).spef READBACK_SDC=$(1)/$(2)/$(2)_func.sdc \
		timeout $(READBACK_TIMEOUT_S) $(OPENROAD) -no_init -no_splash -exit scripts/handoff_readback_timing.tcl \
		> $(basename $(4)).log 2>&1; echo $$? > $(basename $(4)).status
	$(call readback_judge,timing $(2) $(3),$(basename $(4)),^READBACK timing .* LOADED$$,$(4))
endef

# $(1) the hand-off folder, $(2) the level, $(3) the result
define readback_gds
	mkdir -p $(dir $(3))
	rm -f $(3)
	timeout $(READBACK_TIMEOUT_S) $(PYTHON_EXE) scripts/handoff_readback_gds.py --label $(2) \
		--gds $(1)/$(2)/$(2).gds --top $(2) --def $(call readback_def,$(2)) --lef $(1)/$(2)/$(2).lef \
		$(if $(filter $(TOP),$(2)),--block $(TILE)=$(1)/$(TILE)/$(TILE).gds --allow-empty '$(READBACK_EMPTY_CELLS)') \
		> $(basename $(3)).log 2>&1; echo $$? > $(basename $(3)).status
	$(call readback_judge,gds $(2),$(basename $(3)),^READBACK gds .* LOADED$$,$(3))
endef

# $(1) the hand-off folder, $(2) the level, $(3) the mode, $(4) the result
define readback_sdc
	mkdir -p $(dir $(4))
	rm -f $(4)
	READBACK_LABEL="$(2) $(3)" READBACK_DESIGN=$(2) \
	READBACK_LIBERTY="$(call readback_kit_liberty,SS) $(call readback_tile_liberty,$(1),$(2),SS)" \
	READBACK_NETLIST=$(1)/$(2)/$(2).v READBACK_SPEF=$(1)/$(2)/$(2)_SS.spef READBACK_SDC=$(1)/$(2)/$(2)_$(3).sdc \
		timeout $(READBACK_TIMEOUT_S) $(STA) -no_init -no_splash -exit scripts/handoff_readback_sdc.tcl \
		> $(basename $(4)).log 2>&1; echo $$? > $(basename $(4)).status
	$(call readback_judge,sdc $(2) $(3),$(basename $(4)),^READBACK sdc .* LOADED$$,$(4))
endef

READBACK_LEVELS := $(TILE) $(TOP)
READBACK_LOADS := $(foreach level,$(READBACK_LEVELS), \
	$(foreach corner,$(HANDOFF_CORNERS),timing.$(level).$(corner)) gds.$(level) $(foreach mode,$(HANDOFF_MODES),sdc.$(level).$(mode)) netlist.$(level) supplies.$(level))
READBACK_LOADS += stil.$(TOP)
READBACK_RESULTS := $(foreach load,$(READBACK_LOADS),$(READBACK)/$(load).result)

# The top's STIL, against its coverage summary
$(READBACK)/stil.%.result: scripts/handoff_readback_stil.py FORCE
	mkdir -p $(READBACK)
	$(PYTHON_EXE) scripts/handoff_readback_stil.py --label $* --stil $(HANDOFF)/$*/test/$(ATPG_NAME).stil \
		--summary $(HANDOFF)/$*/test/coverage.txt --build $(abspath $(BUILD)) > $(READBACK)/stil.$*.log 2>&1; \
		echo $$? > $(READBACK)/stil.$*.status
	$(call readback_judge,stil $*,$(READBACK)/stil.$*,^READBACK stil .* LOADED,$@)

$(READBACK)/timing.%.result: scripts/handoff_readback_timing.tcl FORCE
	$(call readback_timing,$(HANDOFF),$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$@)

$(READBACK)/gds.%.result: scripts/handoff_readback_gds.py FORCE
	$(call readback_gds,$(HANDOFF),$*,$@)

$(READBACK)/sdc.%.result: scripts/handoff_readback_sdc.tcl FORCE
	$(call readback_sdc,$(HANDOFF),$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$@)

# The record names the hand-off by its manifests, where the hand-off has them.
handoff-readback: $(READBACK_RESULTS)
	{ echo "Hand-off read-back, grade $(GRADE), $(HANDOFF)"; \
	  for level in $(READBACK_LEVELS); do \
	    if [ -f $(HANDOFF)/$$level/MANIFEST.txt ]; then \
	      sed -n '1,/^written /p' $(HANDOFF)/$$level/MANIFEST.txt | grep -v '^ ' | sed 's/^/  /'; \
	    else echo "  level $$level: no manifest, the hand-off is incomplete"; fi; \
	  done; echo; cat $(READBACK_RESULTS); } > $(READBACK)/record.txt
	@cat $(READBACK)/record.txt
	@passed=$$(grep -c '^PASS ' $(READBACK)/record.txt); failed=$$(grep -c '^FAIL ' $(READBACK)/record.txt); \
	echo "hand-off read-back, grade $(GRADE): $$passed of $(words $(READBACK_LOADS)) loads passed, $$failed failed"; \
	test $$passed -eq $(words $(READBACK_LOADS)) -a $$failed -eq 0

# BAD INPUTS OF THE READ-BACK
# Each load must fail on a copy of the hand-off with one view spoiled: the tile's LEF cut in half
# (the top's timing run at SS), the tile's Liberty with its cell renamed (the top's run at FF), the
# tile's GDS cut in half, and a port renamed in the tile's func SDC; and (tools/handoff.mk) a cell
# renamed in the tile's netlist, and a gate changed in its netlist with supplies. The copies link
# to the hand-off's files but the spoiled one.
READBACK_BAD := $(HANDOFF)/readback-bad

# $(1) the case, $(2) the file that it spoils, under the hand-off folder
define readback_bad_copy
	rm -rf $(READBACK_BAD)/$(1)
	for level in $(READBACK_LEVELS); do \
		mkdir -p $(READBACK_BAD)/$(1)/handoff/$$level && \
		for file in $(HANDOFF)/$$level/*.*; do ln -s $$(realpath $$file) $(READBACK_BAD)/$(1)/handoff/$$level/; done; \
	done
	rm $(READBACK_BAD)/$(1)/handoff/$(2)
endef

# $(1) the case, $(2) the spoiled file, which must differ from the hand-off's
define readback_bad_spoiled
	@test -s $(READBACK_BAD)/$(1)/handoff/$(2) && ! cmp -s $(HANDOFF)/$(2) $(READBACK_BAD)/$(1)/handoff/$(2) || \
		{ echo "read-back: the bad input $(1) is missing or equals the hand-off's"; exit 1; }
endef

# $(1) the case, $(2) its result, $(3) text that the result must give
define readback_bad_check
	@grep -q '^FAIL ' $(2) && grep -qF "$(3)" $(2) || { echo "read-back: the bad input $(1) was not caught"; exit 1; }
	@echo "read-back: the bad input $(1) fails as it must"
endef

handoff-readback-bad: handoff-readback-netlists-bad
	$(call readback_bad_copy,lef,$(TILE)/$(TILE).lef)
	head -c $$(($$(stat -c %s $(HANDOFF)/$(TILE)/$(TILE).lef) / 2)) $(HANDOFF)/$(TILE)/$(TILE).lef \
		> $(READBACK_BAD)/lef/handoff/$(TILE)/$(TILE).lef
	$(call readback_bad_spoiled,lef,$(TILE)/$(TILE).lef)
	$(call readback_timing,$(READBACK_BAD)/lef/handoff,$(TOP),SS,$(READBACK_BAD)/lef/timing.result)
	$(call readback_bad_check,lef,$(READBACK_BAD)/lef/timing.result,read_lef $(READBACK_BAD)/lef/handoff/$(TILE)/$(TILE).lef:)
	$(call readback_bad_copy,liberty,$(TILE)/$(TILE)_FF.lib)
	sed 's/^\( *cell ("\)$(TILE)")/\1$(TILE)_renamed")/' $(HANDOFF)/$(TILE)/$(TILE)_FF.lib \
		> $(READBACK_BAD)/liberty/handoff/$(TILE)/$(TILE)_FF.lib
	$(call readback_bad_spoiled,liberty,$(TILE)/$(TILE)_FF.lib)
	$(call readback_timing,$(READBACK_BAD)/liberty/handoff,$(TOP),FF,$(READBACK_BAD)/liberty/timing.result)
	$(call readback_bad_check,liberty,$(READBACK_BAD)/liberty/timing.result,unresolved masters: $(TILE) (8))
	$(call readback_bad_copy,gds,$(TILE)/$(TILE).gds)
	head -c $$(($$(stat -c %s $(HANDOFF)/$(TILE)/$(TILE).gds) / 2)) $(HANDOFF)/$(TILE)/$(TILE).gds \
		> $(READBACK_BAD)/gds/handoff/$(TILE)/$(TILE).gds
	$(call readback_bad_spoiled,gds,$(TILE)/$(TILE).gds)
	$(call readback_gds,$(READBACK_BAD)/gds/handoff,$(TILE),$(READBACK_BAD)/gds/gds.result)
	$(call readback_bad_check,gds,$(READBACK_BAD)/gds/gds.result,failed: exit 1)
	$(call readback_bad_copy,sdc,$(TILE)/$(TILE)_func.sdc)
	sed 's/get_ports {beat_valid}/get_ports {beat_valid_renamed}/' $(HANDOFF)/$(TILE)/$(TILE)_func.sdc \
		> $(READBACK_BAD)/sdc/handoff/$(TILE)/$(TILE)_func.sdc
	$(call readback_bad_spoiled,sdc,$(TILE)/$(TILE)_func.sdc)
	$(call readback_sdc,$(READBACK_BAD)/sdc/handoff,$(TILE),func,$(READBACK_BAD)/sdc/sdc.result)
	$(call readback_bad_check,sdc,$(READBACK_BAD)/sdc/sdc.result,port 'beat_valid_renamed' not found)

# The STIL cut in half (its last pattern and blocks lost) must fail its read-back.
handoff-readback-stil-bad:
	rm -rf $(READBACK_BAD)/stil
	mkdir -p $(READBACK_BAD)/stil/handoff/$(TOP)/test
	cp $(HANDOFF)/$(TOP)/test/coverage.txt $(READBACK_BAD)/stil/handoff/$(TOP)/test/
	head -c $$(($$(stat -c %s $(HANDOFF)/$(TOP)/test/$(ATPG_NAME).stil) / 2)) $(HANDOFF)/$(TOP)/test/$(ATPG_NAME).stil \
		> $(READBACK_BAD)/stil/handoff/$(TOP)/test/$(ATPG_NAME).stil
	$(PYTHON_EXE) scripts/handoff_readback_stil.py --label $(TOP) --stil $(READBACK_BAD)/stil/handoff/$(TOP)/test/$(ATPG_NAME).stil \
		--summary $(READBACK_BAD)/stil/handoff/$(TOP)/test/coverage.txt --build $(abspath $(BUILD)) \
		> $(READBACK_BAD)/stil/stil.log 2>&1; echo $$? > $(READBACK_BAD)/stil/stil.status
	$(call readback_judge,stil $(TOP),$(READBACK_BAD)/stil/stil,^READBACK stil .* LOADED,$(READBACK_BAD)/stil/stil.result)
	$(call readback_bad_check,stil,$(READBACK_BAD)/stil/stil.result,failed: exit 1)

handoff-readback-bad: handoff-readback-stil-bad

include tools/handoff.mk

.PHONY: handoff handoff-tile handoff-top clock-report-bad handoff-readback handoff-readback-bad handoff-readback-stil-bad
