# OWN TARGETS
# Checks of what the sign-off command does not measure. Both levels are read from their sign-off runs,
# the netlist and parasitics that sign-off extracted, so make signoff must have run them first.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
TARGETS := $(BUILD)/targets
TARGETS_TIMEOUT_S := 1800

TILE_SIGNOFF ?= $(BUILD)/signoff/csc_tile
TOP_SIGNOFF ?= $(BUILD)/signoff/begonia_csc

# The spared levels and the tile's views (mk/spare.mk), read after this file
TILE_FINAL_DEF ?= $(TILE_SPARED)/$(TILE).def
TILE_VIEW_LEF ?= $(TILE_SPARE_VIEWS)/$(TILE).lef
TOP_FINAL_DEF ?= $(TOP_SPARED)/$(TOP).def

# SPARE POOL
# One flip-flop a group of the level's grid, none in use. Every own check that counts registers, chains or
# clock arrivals takes these apart by their clock pin on a pool tie net and fails unless they number this.
SPARE_TILE_UNUSED_FLOPS ?= $(words $(shell sed -n 's/^ *\([0-9][0-9]*\)  *.*/\1/p' $(SPARE_TILE_GRID) </dev/null))
SPARE_TOP_UNUSED_FLOPS ?= $(words $(shell sed -n 's/^ *\([0-9][0-9]*\)  *.*/\1/p' $(SPARE_TOP_GRID) </dev/null))

# LIBERTY
# The kit's clock gate arcs carry a 'when' on ENA and SE, so OpenSTA passes no edge through a gate whose
# enable is held at 1 (every gate in shift). Run-time copies of the sequential files drop that condition.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS := RVT LVT SLVT
flat_liberty = $(foreach vt,$(FLAT_VTS),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TARGETS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

$(TARGETS)/liberty/%.lib: $(ASAP7_LIB)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# FLAT TIMING
# One session for each mode and corner, two at a time. Each takes a few minutes and about 5 GB.
FLAT_RUNS := func.SS shift.SS func.FF shift.FF
FLAT_SDC_STEM ?= begonia_csc

flat-timing: $(foreach run,$(FLAT_RUNS),$(TARGETS)/flat/$(run).log)
	@grep -h '^FLAT ' $^ | grep -v ' ERROR ' | grep -E '_ns |PASS|FAIL'
	@! grep -l ' FAIL' $^

$(TARGETS)/flat/%.log: scripts/flat_timing.tcl $(call flat_liberty,SS) $(call flat_liberty,FF) FORCE
	mkdir -p $(@D)
	FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_ROOT=$(CURDIR) \
	FLAT_LIBERTY="$(call flat_liberty,$(subst .,,$(suffix $*)))" \
	FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(subst .,,$(suffix $*)).spef \
	FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(subst .,,$(suffix $*)).spef \
	FLAT_TILES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7" \
	FLAT_SIGNOFF=$(TOP_SIGNOFF) FLAT_SDC_STEM=$(FLAT_SDC_STEM) \
	FLAT_TILE_SPARE_FLOPS=$(SPARE_TILE_UNUSED_FLOPS) FLAT_TOP_SPARE_FLOPS=$(SPARE_TOP_UNUSED_FLOPS) \
	/usr/bin/time -f "%e s wall, %M kB" timeout $(TARGETS_TIMEOUT_S) \
		$(STA) -no_splash -no_init -exit scripts/flat_timing.tcl > $@ 2>&1 || echo "FLAT $* FAIL (exit $$?)" >> $@
	@tail -2 $@

# TILE PORT BUDGETS
# The routed top held to the tile's budgets, late at SS and early at FF, with each tile as its view.
TILE_BUDGETS ?= constraints/grade_800.sdc
BUDGET_SDC ?= constraints/begonia_csc.sdc
TILE_VIEWS_DIR ?= $(TILE_SPARE_VIEWS)
BUDGET_CORNERS := SS FF

budget_settings = BUDGET_CORNER=$(1) BUDGET_ROOT=$(CURDIR) \
	BUDGET_LIBERTY="$(call flat_liberty,$(1)) $(TILE_VIEWS_DIR)/csc_tile_$(1).lib" \
	BUDGET_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v BUDGET_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef \
	BUDGET_TILE_REPORT=$(TILE_VIEWS_DIR)/csc_tile_$(1).rpt BUDGET_FILE=$(2) \
	BUDGET_TILES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7" BUDGET_SDC=$(BUDGET_SDC)

tile-budgets: $(foreach corner,$(BUDGET_CORNERS),$(TARGETS)/budgets/$(corner).log)
	@grep -h '^BUDGET ' $^ | grep -E 'budgets|_worst_|range|PASS|FAIL'
	@! grep -l ' FAIL' $^

$(TARGETS)/budgets/%.log: scripts/tile_budgets.tcl $(call flat_liberty,SS) $(call flat_liberty,FF) FORCE
	mkdir -p $(@D)
	$(call budget_settings,$*,$(TILE_BUDGETS)) timeout $(TARGETS_TIMEOUT_S) \
		$(STA) -no_splash -no_init -exit scripts/tile_budgets.tcl > $@ 2>&1 || echo "BUDGET $* FAIL (exit $$?)" >> $@
	@tail -1 $@

# An input budget of 600 ps, under the band's arrival, must fail.
tile-budgets-bad: $(call flat_liberty,SS)
	mkdir -p $(TARGETS)/bad
	sed 's/^set tile_input_max .*/set tile_input_max 600/' $(TILE_BUDGETS) > $(TARGETS)/bad/budgets.sdc
	$(call budget_settings,SS,$(TARGETS)/bad/budgets.sdc) timeout $(TARGETS_TIMEOUT_S) \
		$(STA) -no_splash -no_init -exit scripts/tile_budgets.tcl > $(TARGETS)/bad/budgets.log 2>&1; status=$$?; \
	grep -E 'MISS|FAIL' $(TARGETS)/bad/budgets.log | head -3; \
	if [ $$status -ne 0 ] && grep -q 'MISS' $(TARGETS)/bad/budgets.log && \
		grep -q '^BUDGET SS FAIL' $(TARGETS)/bad/budgets.log; then \
		echo "tile budgets: the bad input fails as it must"; \
	else \
		echo "tile budgets: the bad input was not caught"; exit 1; \
	fi

# TARGETS FROM FILES
# A grade other than 800 MHz adds its own limits (TARGETS_LIMITS), which the script's defaults
# otherwise give.
TARGETS_LIMITS ?=
TARGETS_SPARES = --tile-spare-flops $(SPARE_TILE_UNUSED_FLOPS) --top-spare-flops $(SPARE_TOP_UNUSED_FLOPS)

check-targets:
	python3 scripts/check_targets.py --tile-def $(TILE_FINAL_DEF) --tile-lef $(TILE_VIEW_LEF) \
		--tile-netlist $(TILE_SIGNOFF)/layout/final.v --top-def $(TOP_FINAL_DEF) \
		--top-netlist $(TOP_SIGNOFF)/layout/final.v $(TARGETS_LIMITS) $(TARGETS_SPARES)

check-targets-bad: $(call flat_liberty,SS)
	BUILD=$(BUILD) TILE_FINAL_DEF=$(TILE_FINAL_DEF) TILE_VIEW_LEF=$(TILE_VIEW_LEF) TOP_FINAL_DEF=$(TOP_FINAL_DEF) \
	TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v STA=$(STA) \
	TARGETS_LIMITS="$(TARGETS_LIMITS) $(TARGETS_SPARES)" FLAT_SDC_STEM=$(FLAT_SDC_STEM) \
	FLAT_LIBERTY="$(call flat_liberty,SS)" \
	FLAT_TILE_SPARE_FLOPS=$(SPARE_TILE_UNUSED_FLOPS) FLAT_TOP_SPARE_FLOPS=$(SPARE_TOP_UNUSED_FLOPS) \
		bash tests/targets/bad_input.sh

own-targets: flat-timing tile-budgets check-targets

FORCE:

.PHONY: flat-timing tile-budgets tile-budgets-bad check-targets check-targets-bad own-targets FORCE
