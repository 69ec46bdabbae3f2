# SINGLE CELL DEFINITIONS
# The flow's GDS merge reads the kit's cell streams and then the tile's stream, which carries its
# own copy of every kit cell and via that the tile uses. The layout reader adds a structure to the
# cell of the same name that it already holds, so each cell that the top shares with the tile
# holds its shapes twice in the top's stream. scripts/gds_single_cells.py keeps one definition of
# each cell once the copies are proved equal. The check fails on a stream in which any cell is
# defined more than once, and holds every standard cell to its definition in the kit.
PYTHON_EXE ?= python3
GDS_CELLS := $(BUILD)/gds-cells
GDS_CELLS_KIT := $(FLOW_HOME)/platforms/asap7/gds
GDS_CELLS_LIBRARIES := $(foreach flavor,L R SL,$(GDS_CELLS_KIT)/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_CELLS_RUN = $(PYTHON_EXE) scripts/gds_single_cells.py $(addprefix --library ,$(GDS_CELLS_LIBRARIES))

# The stream and its top cell, by default the grade's spared top
GDS ?= $(TOP_BUILD)/spared/$(TOP).gds
GDS_TOP ?= $(TOP)

gds-cells-check:
	$(GDS_CELLS_RUN) --check --in $(GDS) --top $(GDS_TOP)

# BAD INPUTS
# The top's stream as the flow's merge wrote it, before the spare stage, must fail the check. On
# copies of it with one shape of one copy moved by a database unit, the merge must refuse to keep
# one definition: of a standard cell, which is held to the kit, and of a via, which is held to the
# tile's stream.
GDS_CELLS_BAD ?= $(TOP_FINAL)/$(TOP).gds
GDS_CELLS_BAD_TILE ?= $(TILE_SPARED)/$(TILE).gds
GDS_CELLS_BAD_STANDARD := FILLERxp5_ASAP7_75t_R
GDS_CELLS_BAD_VIA := VIA_VIA12

# $(1) the case, $(2) the cell whose copy is moved, $(3) more words of the merge, $(4) the line that
# it must fail with
define gds_cells_bad_copy
	$(PYTHON_EXE) tests/gds/spoil_copy.py --in $(GDS_CELLS_BAD) --out $(GDS_CELLS)/bad/$(1).gds --cell $(2)
	$(GDS_CELLS_RUN) --in $(GDS_CELLS)/bad/$(1).gds --out $(GDS_CELLS)/bad/$(1)_single.gds --top $(TOP) $(3) \
		> $(GDS_CELLS)/bad/$(1).log 2>&1; echo $$? > $(GDS_CELLS)/bad/$(1).status
	@grep -x "differs from its reference: $(4)" $(GDS_CELLS)/bad/$(1).log; tail -1 $(GDS_CELLS)/bad/$(1).log
	@test "$$(cat $(GDS_CELLS)/bad/$(1).status)" = 1 && grep -qx "differs from its reference: $(4)" \
		$(GDS_CELLS)/bad/$(1).log && [ ! -e $(GDS_CELLS)/bad/$(1)_single.gds ] || \
		{ echo "GDS CELLS BAD-INPUT FAIL: the moved shape of $(2) was merged"; exit 1; }
	rm -f $(GDS_CELLS)/bad/$(1).gds
endef

gds-cells-check-bad:
	rm -rf $(GDS_CELLS)/bad
	mkdir -p $(GDS_CELLS)/bad
	$(GDS_CELLS_RUN) --check --in $(GDS_CELLS_BAD) --top $(TOP) > $(GDS_CELLS)/bad/check.log 2>&1; \
		echo $$? > $(GDS_CELLS)/bad/check.status
	@tail -1 $(GDS_CELLS)/bad/check.log
	@test "$$(cat $(GDS_CELLS)/bad/check.status)" = 1 && \
		grep -q "^GDS CELLS CHECK FAIL: [1-9][0-9]* cells\? of [0-9]* defined more than once" $(GDS_CELLS)/bad/check.log || \
		{ echo "GDS CELLS BAD-INPUT FAIL: $(GDS_CELLS_BAD) was not caught"; exit 1; }
	$(call gds_cells_bad_copy,standard,$(GDS_CELLS_BAD_STANDARD),,standard cell $(GDS_CELLS_BAD_STANDARD))
	$(call gds_cells_bad_copy,via,$(GDS_CELLS_BAD_VIA),--block $(GDS_CELLS_BAD_TILE),cell $(GDS_CELLS_BAD_VIA))
	@echo "GDS CELLS BAD-INPUT PASS: the flow's merged top caught, and both moved shapes refused"

.PHONY: gds-cells-check gds-cells-check-bad
