# METAL-ONLY TRIAL
# Release 1.4's trial of a change made in metal alone with the spare pool, at the 800 MHz tile and
# top; it does not ship. At each level the loads of one NAND2 or NOR2 move onto a spare of the
# same function (flow/common/metal_change.tcl), the changed nets are routed again with every cell
# locked (tools/metal_route.tcl), and the result is the flow variant's 6_1_fill.odb, from which
# the flow's final report and GDS steps make the final database, extraction and GDS. No filler step
# runs, so fill stays as the spared layout has it. The stage fails on a cell added, removed or
# moved, on an open or a violation, on a component or supply wire that differs in the DEF, and on
# any base layer that differs from the spared GDS.
TRIAL_CHANGE_TCL := flow/common/metal_change.tcl
TRIAL_INPUTS := $(TRIAL_CHANGE_TCL) tools/metal_route.tcl scripts/route_diff.py scripts/gds_xor.py

# The trial routes with a thread count of its own, fixed like the flow's.
TRIAL_THREADS := 4

# GDS layers of ASAP7's metals and vias, M1 to M9 and V1 to V9; all others are base layers
TRIAL_METAL_LAYERS := 19,20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90,95

# Gate and spare at each level, chosen on the spared layouts' final timing (flow extraction, SS).
# Each has ample slack, so that the longer wire and the spare's place cost no margin, and the
# nearest spare of its function is the same master, so that no cell delay changes.
# Tile: _24795_ (NOR2x1, RVT) feeds one input of an OA331 gate, with 716 ps of setup slack and
# 180 ps of hold, and spare_g12_NOR1 is 2.6 um away.
# Top: _20138_ (NAND2x1, RVT) feeds two gates, with 500 ps of setup slack and 138 ps of hold,
# and spare_g38_NAND2 is 4.1 um away.
TRIAL_TILE_GATE ?= _24795_
TRIAL_TILE_SPARE ?= spare_g12_NOR1
TRIAL_TOP_GATE ?= _20138_
TRIAL_TOP_SPARE ?= spare_g38_NAND2

# One level's stage: $(1) the flow's make with the variant, $(2) the spared results, $(3) the
# variant's results, $(4) the output folder, $(5) gate, $(6) spare, $(7) the spared folder,
# $(8) the level's name, $(9) a step after the GDS
define trial_stage
	rm -rf $(3) $(4)
	mkdir -p $(3) $(4)
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	METAL_IN_ODB=$(2)/6_final.odb METAL_SDC=$(2)/6_final.sdc \
	METAL_CHANGE_TCL=$(abspath $(TRIAL_CHANGE_TCL)) METAL_GATE='$(5)' METAL_SPARE='$(6)' \
	METAL_REPORT=$(abspath $(4))/change.rpt METAL_DRC_REPORT=$(abspath $(4))/router_drc.rpt \
	METAL_OUT_ODB=$(3)/6_1_fill.odb METAL_TIE_LAYERS=$(SPARE_TIE_LAYERS) \
		/usr/bin/time -f "metal route: %e s wall, %M kB" \
		$(1) run RUN_SCRIPT=$(abspath tools/metal_route.tcl) RUN_LOG_NAME_STEM=trial_1_route
	/usr/bin/time -f "final report: %e s wall, %M kB" $(1) do-6_report
	/usr/bin/time -f "GDS: %e s wall, %M kB" $(1) do-gds
	$(9)
	cp $(3)/6_final.def $(4)/$(8).def
	cp $(3)/6_final.gds $(4)/$(8).gds
	cp $(3)/6_final.v $(4)/$(8).v
	cp $(3)/6_final.sdc $(4)/$(8).sdc
	cp $(7)/scan_chains.rpt $(4)/scan_chains.rpt
	$(PYTHON_EXE) scripts/route_diff.py --start $(7)/$(8).def --built $(4)/$(8).def \
		--report $(4)/route_diff.rpt
	$(PYTHON_EXE) scripts/gds_xor.py --built $(4)/$(8).gds --reference $(7)/$(8).gds --top $(8) \
		--metal $(TRIAL_METAL_LAYERS) --added-out $(4)/added.gds > $(4)/xor.rpt; \
		status=$$?; cat $(4)/xor.rpt; exit $$status
endef

PYTHON_EXE ?= python3

# TILE
TILE_TRIAL_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/trial
TILE_TRIAL_ORFS = $(TILE_ORFS) FLOW_VARIANT=trial NUM_CORES=$(TRIAL_THREADS)
TILE_TRIAL := $(TILE_BUILD)/trial
TILE_TRIAL_INPUTS := $(TRIAL_INPUTS) $(TILE_FLOW)/report_stage.tcl
TILE_TRIAL_HASH := $(call hash_of,$(TILE_TRIAL_INPUTS),$(TILE_SPARE_HASH) $(TRIAL_THREADS) $(SPARE_TIE_LAYERS) \
	$(TRIAL_TILE_GATE) $(TRIAL_TILE_SPARE))
TILE_TRIAL_STAMP := $(TILE_STAMPS)/trial.$(TILE_TRIAL_HASH)

trial-tile: $(TILE_TRIAL_STAMP)

$(TILE_STAMPS)/trial.%: | $(TILE_SPARE_STAMP)
	$(call check_inputs,$(TILE_TRIAL_INPUTS))
	rm -f $(TILE_STAMPS)/trial.*
	$(call trial_stage,$(TILE_TRIAL_ORFS),$(TILE_SPARE_RESULTS),$(TILE_TRIAL_RESULTS),$(TILE_TRIAL),$(TRIAL_TILE_GATE),$(TRIAL_TILE_SPARE),$(TILE_SPARED),$(TILE))
	$(TILE_TRIAL_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report_stage.tcl) RUN_LOG_NAME_STEM=trial_final_report \
		TILE_STAGE=trial_final TILE_STAGE_ODB=6_final.odb TILE_STAGE_SDC=6_final.sdc TILE_STAGE_PARASITICS=extraction \
		TILE_REPORTS=$(abspath $(TILE_TRIAL)) \
		TILE_FUNC_SDC=$(abspath $(TILE_FUNC_SDC)) TILE_SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC))
	echo $* > $@

# TOP
# On the spared tile's views and GDS, as the spare stage of the top
TOP_TRIAL_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/trial
TOP_TRIAL_ORFS = $(TOP_SPARE_ORFS) FLOW_VARIANT=trial NUM_CORES=$(TRIAL_THREADS)
TOP_TRIAL := $(TOP_BUILD)/trial
TOP_TRIAL_INPUTS := $(TRIAL_INPUTS) $(TOP_FLOW)/report_stage.tcl $(TOP_SPARE_TILE_FILES) \
	scripts/gds_single_cells.py

# As in the spare stage, the merged stream defines each cell that the top shares with the tile once.
TOP_TRIAL_GDS_CELLS = $(GDS_CELLS_RUN) --block $(TILE_SPARED)/$(TILE).gds --in $(TOP_TRIAL_RESULTS)/6_final.gds \
	--out $(TOP_TRIAL_RESULTS)/6_final.gds --top $(TOP) > $(TOP_TRIAL)/gds_cells.log 2>&1 || \
	{ tail -5 $(TOP_TRIAL)/gds_cells.log; exit 1; }; tail -1 $(TOP_TRIAL)/gds_cells.log
TOP_TRIAL_HASH := $(call hash_of,$(TOP_TRIAL_INPUTS),$(TOP_SPARE_HASH) $(TRIAL_THREADS) $(SPARE_TIE_LAYERS) \
	$(TRIAL_TOP_GATE) $(TRIAL_TOP_SPARE))
TOP_TRIAL_STAMP := $(TOP_STAMPS)/trial.$(TOP_TRIAL_HASH)

trial-top: $(TOP_TRIAL_STAMP)

$(TOP_STAMPS)/trial.%: | $(TOP_SPARE_STAMP)
	$(call check_inputs,$(TOP_TRIAL_INPUTS))
	rm -f $(TOP_STAMPS)/trial.*
	$(call trial_stage,$(TOP_TRIAL_ORFS),$(TOP_SPARE_RESULTS),$(TOP_TRIAL_RESULTS),$(TOP_TRIAL),$(TRIAL_TOP_GATE),$(TRIAL_TOP_SPARE),$(TOP_SPARED),$(TOP),$(TOP_TRIAL_GDS_CELLS))
	$(TOP_TRIAL_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) \
		RUN_LOG_NAME_STEM=trial_final_report TOP_STAGE=trial_final TOP_STAGE_ODB=6_final.odb \
		TOP_STAGE_SDC=6_final.sdc TOP_STAGE_PARASITICS=extraction TOP_REPORTS=$(abspath $(TOP_TRIAL)) \
		TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))
	echo $* > $@

# SIGN-OFF
# Each check that the trial must pass runs on its own, with its own folder, and every one runs
# even where an earlier one fails. The window finding then compares the changed polygons with the
# windows that the DRC check ran on.
TRIAL_SIGNOFF := $(BUILD)/signoff-trial
TRIAL_SIGNOFF_CHECKS := frozen equiv rtl drc lvs timing routing
TRIAL_SIGNOFF_FLAGS ?= -j $(TRIAL_THREADS)

define trial_signoff
	status=0; for check in $(TRIAL_SIGNOFF_CHECKS); do \
		signoff run signoff/$(1)_trial.toml --only $$check --out $(TRIAL_SIGNOFF)/$(1)/$$check \
			$(TRIAL_SIGNOFF_FLAGS) || status=1; \
	done; exit $$status
endef

define trial_windows
	$(PYTHON_EXE) scripts/drc_windows.py --added $(2)/added.gds --windows $(TRIAL_SIGNOFF)/$(1)/drc/drc \
		--top $(1) --report $(2)/drc_windows.rpt
endef

trial-signoff-tile: $(TILE_TRIAL_STAMP)
	$(call trial_signoff,$(TILE))
	$(call trial_windows,$(TILE),$(TILE_TRIAL))

trial-signoff-top: $(TOP_TRIAL_STAMP)
	$(call trial_signoff,$(TOP))
	$(call trial_windows,$(TOP),$(TOP_TRIAL))

# SLACK AT THE CHANGE
# Setup and hold through the old gate's output on the spared layout and through the spare's output
# on the trial's, in mode func at SS and FF, on the parasitics of the sign-off timing runs (the
# spared layout's in build/signoff-before, run with the level's own configuration).
TRIAL_BEFORE := $(BUILD)/signoff-before

# $(1) level, $(2) label, $(3) sign-off output folder, $(4) pins, $(5) corner, $(6) more Liberty,
# $(7) the report folder
define trial_slack
	SLACK_ROOT=$(CURDIR) SLACK_LIBERTY="$(call flat_liberty,$(5)) $(6)" \
	SLACK_NETLIST=$(3)/timing/layout/final.v SLACK_SPEF=$(3)/timing/parasitics/$(5).spef \
	SLACK_TOP=$(1) SLACK_SDC=constraints/$(1)_func.sdc SLACK_PINS='$(4)' SLACK_LABEL=$(2).$(5) \
		$(STA) -no_splash -no_init -exit scripts/trial_slack.tcl > $(7)/slack_$(2)_$(5).log 2>&1 || \
		{ tail -5 $(7)/slack_$(2)_$(5).log; exit 1; }
	grep '^SLACK' $(7)/slack_$(2)_$(5).log
endef

trial-slack-tile: $(call flat_liberty,SS) $(call flat_liberty,FF) | $(TILE_TRIAL_STAMP)
	$(call trial_slack,$(TILE),spared,$(TRIAL_BEFORE)/$(TILE),$(TRIAL_TILE_GATE)/Y,SS,,$(TILE_TRIAL))
	$(call trial_slack,$(TILE),trial,$(TRIAL_SIGNOFF)/$(TILE),$(TRIAL_TILE_SPARE)/Y,SS,,$(TILE_TRIAL))
	$(call trial_slack,$(TILE),spared,$(TRIAL_BEFORE)/$(TILE),$(TRIAL_TILE_GATE)/Y,FF,,$(TILE_TRIAL))
	$(call trial_slack,$(TILE),trial,$(TRIAL_SIGNOFF)/$(TILE),$(TRIAL_TILE_SPARE)/Y,FF,,$(TILE_TRIAL))
	@if $(MAKE) --no-print-directory trial-slack-bad > $(TILE_TRIAL)/slack_bad.log 2>&1; then \
		echo "slack: the old gate's unloaded output was timed"; exit 1; \
	else \
		grep 'FAIL' $(TILE_TRIAL)/slack_bad_SS.log; echo "slack: the old gate's unloaded output fails as it must"; \
	fi

# The old gate's output on the trial's tile drives nothing and must fail.
trial-slack-bad:
	$(call trial_slack,$(TILE),bad,$(TRIAL_SIGNOFF)/$(TILE),$(TRIAL_TILE_GATE)/Y,SS,,$(TILE_TRIAL))

TRIAL_TILE_LIB = $(TILE_SPARE_VIEWS)/$(TILE)_$(1).lib

trial-slack-top: $(call flat_liberty,SS) $(call flat_liberty,FF) | $(TOP_TRIAL_STAMP)
	$(call trial_slack,$(TOP),spared,$(TRIAL_BEFORE)/$(TOP),$(TRIAL_TOP_GATE)/Y,SS,$(call TRIAL_TILE_LIB,SS),$(TOP_TRIAL))
	$(call trial_slack,$(TOP),trial,$(TRIAL_SIGNOFF)/$(TOP),$(TRIAL_TOP_SPARE)/Y,SS,$(call TRIAL_TILE_LIB,SS),$(TOP_TRIAL))
	$(call trial_slack,$(TOP),spared,$(TRIAL_BEFORE)/$(TOP),$(TRIAL_TOP_GATE)/Y,FF,$(call TRIAL_TILE_LIB,FF),$(TOP_TRIAL))
	$(call trial_slack,$(TOP),trial,$(TRIAL_SIGNOFF)/$(TOP),$(TRIAL_TOP_SPARE)/Y,FF,$(call TRIAL_TILE_LIB,FF),$(TOP_TRIAL))

# BAD INPUTS
# Each must fail: the stage on the tile with a change that also moves, adds or removes a cell, or
# that blocks the spare's pins, and the plain change with the tie net held to M2 alone, which it
# cannot keep to; the DEF comparison on the trial's DEF with one cell moved by a site;
# the XOR on release 1.3's tile, which lacks the pool's cells; the window finding with no windows.
TRIAL_BAD := $(BUILD)/trial-bad
TILE_TRIAL_BAD_ORFS = $(TILE_ORFS) FLOW_VARIANT=trial_bad NUM_CORES=$(TRIAL_THREADS)

define trial_bad_case
	@if METAL_IN_ODB=$(TILE_SPARE_RESULTS)/6_final.odb METAL_SDC=$(TILE_SPARE_RESULTS)/6_final.sdc \
		METAL_CHANGE_TCL=$(abspath tests/cases/metal_change_$(1).tcl) \
		METAL_GATE='$(TRIAL_TILE_GATE)' METAL_SPARE='$(TRIAL_TILE_SPARE)' \
		METAL_REPORT=$(abspath $(TRIAL_BAD))/$(1).rpt METAL_DRC_REPORT=$(abspath $(TRIAL_BAD))/$(1)_drc.rpt \
		METAL_OUT_ODB=$(abspath $(TRIAL_BAD))/$(1).odb METAL_TIE_LAYERS=$(or $(3),$(SPARE_TIE_LAYERS)) \
		$(TILE_TRIAL_BAD_ORFS) run RUN_SCRIPT=$(abspath tools/metal_route.tcl) \
		RUN_LOG_NAME_STEM=trial_bad_$(1)$(3) > $(TRIAL_BAD)/$(1)$(3).log 2>&1; then \
		echo "metal stage: $(1) was not caught"; exit 1; \
	elif grep -E $(2) $(TRIAL_BAD)/$(1)$(3).log; then \
		echo "metal stage: $(1) $(3) fails as it must"; \
	else \
		tail -5 $(TRIAL_BAD)/$(1)$(3).log; echo "metal stage: $(1) $(3) failed without its message"; exit 1; \
	fi
endef

trial-tile-bad: | $(TILE_TRIAL_STAMP)
	rm -rf $(TRIAL_BAD)
	mkdir -p $(TRIAL_BAD)
	$(call trial_bad_case,moved_cell,FLW-0202)
	$(call trial_bad_case,added_cell,FLW-0202)
	$(call trial_bad_case,removed_cell,FLW-0202)
	$(call trial_bad_case,blocked_pin,'FLW-020[456]')
	$(call trial_bad_case,plain,FLW-0207,M2-M2)
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; done = 1 } 1' \
		$(TILE_TRIAL)/$(TILE).def > $(TRIAL_BAD)/$(TILE).def
	@if $(PYTHON_EXE) scripts/route_diff.py --start $(TILE_SPARED)/$(TILE).def --built $(TRIAL_BAD)/$(TILE).def \
		--report $(TRIAL_BAD)/route_diff.rpt > $(TRIAL_BAD)/route_diff.log 2>&1; then \
		echo "DEF comparison: the moved cell was not caught"; exit 1; \
	else \
		grep 'FAIL component' $(TRIAL_BAD)/route_diff.log; echo "DEF comparison: the moved cell fails as it must"; \
	fi
	@if $(PYTHON_EXE) scripts/gds_xor.py --built $(TILE_SPARED)/$(TILE).gds --reference $(TILE_FINAL)/$(TILE).gds \
		--top $(TILE) --metal $(TRIAL_METAL_LAYERS) > $(TRIAL_BAD)/xor.log 2>&1; then \
		echo "XOR: the pool's base layers were not caught"; exit 1; \
	else \
		grep -E '\(base\)|differ$$|FAIL' $(TRIAL_BAD)/xor.log; echo "XOR: the pool's base layers fail as they must"; \
	fi
	mkdir -p $(TRIAL_BAD)/no-windows
	@if $(PYTHON_EXE) scripts/drc_windows.py --added $(TILE_TRIAL)/added.gds --windows $(TRIAL_BAD)/no-windows \
		--top $(TILE) --report $(TRIAL_BAD)/windows.rpt > $(TRIAL_BAD)/windows.log 2>&1; then \
		echo "DRC windows: a folder without windows was not caught"; exit 1; \
	else \
		cat $(TRIAL_BAD)/windows.log; echo "DRC windows: a folder without windows fails as it must"; \
	fi

.PHONY: trial-tile trial-top trial-tile-bad trial-signoff-tile trial-signoff-top trial-slack-tile trial-slack-top trial-slack-bad
