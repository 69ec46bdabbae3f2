# RELEASE 1.5: CHANGE OF FUNCTION IN METAL ALONE
# The TILE_EN guard of release 1.5's RTL (Begonia-CSC specification, section Change in metal alone)
# is made on each grade's spared top, release 1.4's layout, with the top's spare pool:
#   top-change-synth   synthesis of rtl/ as it stands, the reference of equivalence
#   top-change-start   the spared top must equal release 1.4's record before the stage runs
#   top-change         the plan (scripts/metal_plan.py) from the spared netlist and DEF, the slack
#                      of the paths that it touches (flow/common/metal_slack.tcl), the edit
#                      (flow/common/metal_edit.tcl) and its routing with every cell locked
#                      (tools/metal_route.tcl), the flow's final report and GDS steps, and the
#                      slack again
# Changed nets keep their wires: the router trims the wire to pins that left a net and adds the
# branches to pins that joined it. Nets that the change makes route on M2 to M4, and so do nets
# that gain pins where their wire lies within those layers. The stage fails on a cell added,
# removed, moved or resized, on an open net or a routing violation, on a slew, capacitance or
# fanout limit broken in the final report, on a component or supply wire that differs in the
# DEF, and on any base layer that differs from the spared GDS. The plan keeps the pool's coverage
# within the level's bar (SPARE_TOP_RADIUS_UM). No filler step
# runs, so fill stays as the spared layout has it. The Makefile includes this file after
# mk/spare.mk and mk/trial.mk, whose folders, layers and scripts it reads.
CHANGE_THREADS := 4
CHANGE_LAYERS := M2-M4
CHANGE_START_RECORD := eco/release-1.4/record.txt

TOP_CHANGE_BUILD := $(TOP_BUILD)/change
TOP_CHANGE_STAMPS := $(TOP_STAMPS)
TOP_CHANGE_NETLIST := $(abspath $(TOP_CHANGE_BUILD)/synth/$(TOP).v)
TOP_CHANGE_RTL_LIST := $(TOP_CHANGE_BUILD)/synth/rtl.f
TOP_CHANGED := $(TOP_BUILD)/changed
TOP_CHANGE_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/changed
TOP_CHANGE_ORFS = $(TOP_SPARE_ORFS) FLOW_VARIANT=changed NUM_CORES=$(CHANGE_THREADS)
TOP_CHANGE_VIEWS := $(TOP_BUILD)/change_views

# SYNTHESIS OF THE NEW RTL
# The same script and settings as the grade's own synthesis of the top, on rtl/ as it stands.
TOP_CHANGE_SYNTH_INPUTS := tools/tools.mk tools/synth.tcl $(TOP_FLOW_CONFIG) $(TOP_CHANGE_RTL) \
	$(TOP_SDC_FILES) $(TOP_TILE_FILES)
TOP_CHANGE_SYNTH_HASH := $(call hash_of,$(TOP_CHANGE_SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_THREADS))
TOP_CHANGE_SYNTH_STAMP := $(TOP_CHANGE_STAMPS)/change_synth.$(TOP_CHANGE_SYNTH_HASH)

top-change-synth: $(TOP_CHANGE_SYNTH_STAMP)

$(TOP_CHANGE_STAMPS)/change_synth.%:
	$(call check_inputs,$(TOP_CHANGE_SYNTH_INPUTS))
	rm -rf $(TOP_CHANGE_STAMPS)/change_synth.* $(TOP_CHANGE_BUILD)/synth
	mkdir -p $(TOP_CHANGE_BUILD)/synth $(TOP_CHANGE_STAMPS)
	printf '%s\n' $(TOP_CHANGE_RTL) > $(TOP_CHANGE_RTL_LIST)
	$(TOP_ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS print-SYNTH_DONT_USE > $(TOP_CHANGE_BUILD)/synth/flow_values.txt
	$(call SYNTH_RUN,$(TOP_CHANGE_BUILD)/synth/run.json) \
		-top $(TOP) -files $(TOP_CHANGE_RTL_LIST) \
		-sdc $(TOP_SDC) -sdc_dir $(SYNTH_SDC_DIR) \
		-libs "$$(sed -n 's/^SLOW_LIB_FILES: //p' $(TOP_CHANGE_BUILD)/synth/flow_values.txt)" \
		-dont_use "$$(sed -n 's/^DONT_USE_CELLS: //p; s/^SYNTH_DONT_USE: //p' $(TOP_CHANGE_BUILD)/synth/flow_values.txt | tr '\n' ' ')" \
		-threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
		-netlist $(TOP_CHANGE_NETLIST) -reports $(TOP_CHANGE_BUILD)/synth \
		> $(TOP_CHANGE_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_CHANGE_BUILD)/synth/synth.log; exit 1)
	echo $* > $@

# START
# The grade's spared top, rebuilt, must equal release 1.4's record.
TOP_CHANGE_START_FILES = $(TOP_SPARED)/$(TOP).v $(TOP_SPARED)/$(TOP).def $(TOP_SPARE_RESULTS)/6_final.spef \
	$(TOP_SPARED)/$(TOP).gds $(TOP_BUILD)/reports/spare_final_summary.rpt
TOP_CHANGE_START_INPUTS := scripts/release_check.py $(CHANGE_START_RECORD)
TOP_CHANGE_START_HASH := $(call hash_of,$(TOP_CHANGE_START_INPUTS),$(TOP_SPARE_HASH) $(SPARE_TOP_NAME))
TOP_CHANGE_START_STAMP := $(TOP_CHANGE_STAMPS)/change_start.$(TOP_CHANGE_START_HASH)

top-change-start: $(TOP_CHANGE_START_STAMP)

$(TOP_CHANGE_STAMPS)/change_start.%: | $(TOP_SPARE_STAMP)
	$(call check_inputs,$(TOP_CHANGE_START_INPUTS))
	rm -f $(TOP_CHANGE_STAMPS)/change_start.*
	python3 scripts/release_check.py --record $(CHANGE_START_RECORD) --level $(SPARE_TOP_NAME) $(TOP_CHANGE_START_FILES)
	echo $* > $@

# The start check must fail on a start that differs: here the spared top's DEF with one cell moved
# by a site.
change-start-check-bad: | $(TOP_SPARE_STAMP)
	mkdir -p $(BUILD)/change-start-bad
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; done = 1 } 1' \
		$(TOP_SPARED)/$(TOP).def > $(BUILD)/change-start-bad/$(TOP).def
	@if python3 scripts/release_check.py --record $(CHANGE_START_RECORD) --level $(SPARE_TOP_NAME) \
		$(subst $(TOP_SPARED)/$(TOP).def,$(BUILD)/change-start-bad/$(TOP).def,$(TOP_CHANGE_START_FILES)) \
		> $(BUILD)/change-start-bad/start_check.log 2>&1 || ! grep -q DIFFERS $(BUILD)/change-start-bad/start_check.log; then \
		echo "change start check: the moved cell was not caught as a difference"; exit 1; \
	else \
		grep -E 'DIFFERS|FAIL' $(BUILD)/change-start-bad/start_check.log; \
		echo "change start check: the moved cell fails as it must"; \
	fi

# CHANGE
TOP_CHANGE_INPUTS := scripts/metal_plan.py flow/common/metal_edit.tcl flow/common/metal_slack.tcl tools/metal_route.tcl \
	scripts/route_diff.py scripts/gds_xor.py scripts/gds_single_cells.py $(TOP_FLOW)/report_stage.tcl \
	$(TOP_SPARE_TILE_FILES)
TOP_CHANGE_HASH := $(call hash_of,$(TOP_CHANGE_INPUTS),$(TOP_CHANGE_START_HASH) $(CHANGE_THREADS) \
	$(CHANGE_LAYERS) $(SPARE_TIE_LAYERS) $(TRIAL_METAL_LAYERS) $(SPARE_TOP_RADIUS_UM))
TOP_CHANGE_STAMP := $(TOP_CHANGE_STAMPS)/change.$(TOP_CHANGE_HASH)

top-change: $(TOP_CHANGE_STAMP)

# Slack through the pins that the change touches (each TILE_EN mux's hwdata pin, the pin that moves
# and its output), read from database $(1)'s final layout into slack_$(2).rpt
define change_slack
	SLACK_ODB=$(1)/6_final.odb SLACK_SDC=$(1)/6_final.sdc SLACK_PINS=$(abspath $(TOP_CHANGED))/slack_pins.txt \
	SLACK_OUT=$(abspath $(TOP_CHANGED))/slack_$(2).rpt \
		$(TOP_CHANGE_ORFS) run RUN_SCRIPT=$(abspath flow/common/metal_slack.tcl) RUN_LOG_NAME_STEM=change_slack_$(2)
	cat $(TOP_CHANGED)/slack_$(2).rpt
endef

$(TOP_CHANGE_STAMPS)/change.%: | $(TOP_CHANGE_START_STAMP)
	$(call check_inputs,$(TOP_CHANGE_INPUTS))
	rm -rf $(TOP_CHANGE_STAMPS)/change.* $(TOP_CHANGED) $(TOP_CHANGE_RESULTS) $(TOP_CHANGE_VIEWS) \
		$(TOP_BUILD)/reports/change_*
	mkdir -p $(TOP_CHANGE_RESULTS) $(TOP_CHANGED) $(TOP_BUILD)/reports
	cp $(TOP_SPARE_RESULTS)/6_final.sdc $(TOP_CHANGE_RESULTS)/6_1_fill.sdc
	cp $(TOP_SPARE_RESULTS)/6_final.sdc $(TOP_CHANGE_RESULTS)/6_final.sdc
	python3 scripts/metal_plan.py --netlist $(TOP_SPARED)/$(TOP).v --def $(TOP_SPARED)/$(TOP).def \
		--coverage-um $(SPARE_TOP_RADIUS_UM) --out $(TOP_CHANGED)/edit.txt --report $(TOP_CHANGED)/plan.rpt \
		--pins-out $(TOP_CHANGED)/slack_pins.txt
	$(call change_slack,$(TOP_SPARE_RESULTS),before)
	METAL_IN_ODB=$(TOP_SPARE_RESULTS)/6_final.odb METAL_SDC=$(TOP_SPARE_RESULTS)/6_final.sdc \
	METAL_CHANGE_TCL=$(abspath flow/common/metal_edit.tcl) METAL_EDIT=$(abspath $(TOP_CHANGED))/edit.txt \
	METAL_USED_OUT=$(abspath $(TOP_CHANGED))/used_spares.txt METAL_REPORT=$(abspath $(TOP_CHANGED))/change.rpt \
	METAL_DRC_REPORT=$(abspath $(TOP_CHANGED))/router_drc.rpt METAL_OUT_ODB=$(TOP_CHANGE_RESULTS)/6_1_fill.odb \
	METAL_TIE_LAYERS=$(SPARE_TIE_LAYERS) METAL_KEEP_WIRES=1 METAL_NEW_LAYERS=$(CHANGE_LAYERS) \
	METAL_GAINED_LAYERS=$(CHANGE_LAYERS) \
		/usr/bin/time -f "metal route: %e s wall, %M kB" \
		$(TOP_CHANGE_ORFS) run RUN_SCRIPT=$(abspath tools/metal_route.tcl) RUN_LOG_NAME_STEM=change_1_route
	/usr/bin/time -f "final report: %e s wall, %M kB" $(TOP_CHANGE_ORFS) do-6_report
	/usr/bin/time -f "GDS: %e s wall, %M kB" $(TOP_CHANGE_ORFS) do-gds
	$(GDS_CELLS_RUN) --block $(TILE_SPARED)/$(TILE).gds --in $(TOP_CHANGE_RESULTS)/6_final.gds \
		--out $(TOP_CHANGE_RESULTS)/6_final.gds --top $(TOP) > $(TOP_BUILD)/reports/change_gds_cells.log 2>&1 || \
		{ tail -5 $(TOP_BUILD)/reports/change_gds_cells.log; exit 1; }
	tail -1 $(TOP_BUILD)/reports/change_gds_cells.log
	$(TOP_CHANGE_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) \
		RUN_LOG_NAME_STEM=change_final_report TOP_STAGE=change_final TOP_STAGE_ODB=6_final.odb \
		TOP_STAGE_SDC=6_final.sdc TOP_STAGE_PARASITICS=extraction TOP_REPORTS=$(abspath $(TOP_BUILD)/reports) \
		TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))
	@grep -q '^slew, capacitance and fanout violations 0$$' $(TOP_BUILD)/reports/change_final_summary.rpt || \
		{ grep 'violations' $(TOP_BUILD)/reports/change_final_summary.rpt; \
		echo "top-change: the changed top breaks a slew, capacitance or fanout limit"; exit 1; }
	$(call change_slack,$(TOP_CHANGE_RESULTS),after)
	cp $(TOP_CHANGE_RESULTS)/6_final.def $(TOP_CHANGED)/$(TOP).def
	cp $(TOP_CHANGE_RESULTS)/6_final.gds $(TOP_CHANGED)/$(TOP).gds
	cp $(TOP_CHANGE_RESULTS)/6_final.v $(TOP_CHANGED)/$(TOP).v
	cp $(TOP_CHANGE_RESULTS)/6_final.sdc $(TOP_CHANGED)/$(TOP).sdc
	cp $(TOP_SPARED)/scan_chains.rpt $(TOP_CHANGED)/scan_chains.rpt
	python3 scripts/route_diff.py --start $(TOP_SPARED)/$(TOP).def --built $(TOP_CHANGED)/$(TOP).def \
		--report $(TOP_CHANGED)/route_diff.rpt --nets-out $(TOP_CHANGED)/rerouted_nets.txt
	$(PYTHON_EXE) scripts/gds_xor.py --built $(TOP_CHANGED)/$(TOP).gds --reference $(TOP_SPARED)/$(TOP).gds \
		--top $(TOP) --metal $(TRIAL_METAL_LAYERS) --added-out $(TOP_CHANGED)/added.gds > $(TOP_CHANGED)/xor.rpt; \
		status=$$?; cat $(TOP_CHANGED)/xor.rpt; exit $$status
	echo $* > $@

# The abstract of the changed top takes seconds, so it is written again on every call.
top-change-views: $(TOP_CHANGE_STAMP)
	$(TOP_CHANGE_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=7_views \
		TOP_VIEWS=$(abspath $(TOP_CHANGE_VIEWS))

# DRC WINDOWS
# Sign-off's DRC on ASAP7 reads seeded windows only, so the change's new polygons are compared with
# the windows of the grade's sign-off run (make signoff first): the report says how many of them the
# windows held.
change-windows: | $(TOP_CHANGE_STAMP)
	$(PYTHON_EXE) scripts/drc_windows.py --added $(TOP_CHANGED)/added.gds --windows $(TOP_SIGNOFF)/drc \
		--top $(TOP) --report $(TOP_CHANGED)/drc_windows.rpt

.PHONY: top-change-synth top-change-start top-change top-change-views change-start-check-bad change-windows

# CHECKS
# The change's own checks (mk/change_check.mk) make this stage first.
CHANGE_STAMP := $(TOP_CHANGE_STAMP)

# HAND-OFF
# The hand-off's level template (mk/handoff.mk) reads the changed top under this prefix.
CHANGETOP_FINAL := $(TOP_CHANGED)
CHANGETOP_RESULTS := $(TOP_CHANGE_RESULTS)
CHANGETOP_FINAL_STAMP := $(TOP_CHANGE_STAMP)
CHANGETOP_ORFS = $(TOP_CHANGE_ORFS)
CHANGETOP_HANDOFF_SETTINGS = $(TOP_HANDOFF_SETTINGS)
CHANGETOP_HANDOFF_EXTRA = $(TOP_HANDOFF_EXTRA)
CHANGETOP_HANDOFF_STAGES = $(TOP_CHANGE_STAMP)
