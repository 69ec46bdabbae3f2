# TOP
TOP := begonia_csc
TOP_FLOW := flow/$(TOP)
TOP_BUILD := $(BUILD)/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_WORK := $(abspath $(TOP_BUILD)/flow)
TOP_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/base
TOP_NETLIST := $(abspath $(TOP_BUILD)/synth/$(TOP).v)

# The top's sources are every RTL file but those of the tile alone, whose cell comes from its
# Liberty view. The package comes first.
TOP_SHARED_RTL := rtl/csc_pkg.sv rtl/csc_clock_gate.sv
TOP_RTL := rtl/csc_pkg.sv $(filter-out rtl/csc_pkg.sv $(filter-out $(TOP_SHARED_RTL),$(TILE_RTL)), \
	$(sort $(wildcard rtl/*.sv)))
TOP_RTL_LIST := $(TOP_BUILD)/synth/rtl.f

# Release 1.5 changes the function of one band file in metal alone, on release 1.4's layouts. Every layout up to
# release 1.4 builds that file's release 1.4 form, kept in eco/release-1.4/rtl in the place of rtl/'s, and only
# the metal change stage's synthesis reads rtl/ as it stands (TOP_CHANGE_RTL).
TOP_RELEASE_RTL_DIR ?= eco/release-1.4/rtl
TOP_CHANGE_RTL := $(TOP_RTL)
TOP_RTL := $(foreach file,$(TOP_CHANGE_RTL),$(firstword $(wildcard $(TOP_RELEASE_RTL_DIR)/$(notdir $(file))) $(file)))

# The top's stages build the start of the release 1.2 ECO, which is release 1.1's layout. The band files that the
# ECO changes are kept in their release 1.1 form in eco/release-1.1/rtl and take the place of rtl/'s in the list.
# Another grade builds release 1.4's RTL as it stands and leaves TOP_START_RTL_DIR empty.
TOP_START_RTL_DIR ?= eco/release-1.1/rtl
TOP_NEW_RTL := $(TOP_RTL)
TOP_RTL := $(if $(TOP_START_RTL_DIR),$(foreach file,$(TOP_NEW_RTL),$(firstword \
	$(wildcard $(TOP_START_RTL_DIR)/$(notdir $(file))) $(file))),$(TOP_NEW_RTL))

# The flow's SDC and the files that it sources
TOP_SDC ?= constraints/$(TOP).sdc
TOP_FUNC_SDC ?= constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
TOP_SDC_FILES ?= $(sort $(call sdc_tree,$(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))

# TILE VIEWS
# The tile enters the top as a macro: its abstract and one Liberty view a corner.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/$(TILE).lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/$(TILE)_SS.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/$(TILE)_FF.lib
TOP_TILE_FILES := $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)

# The tile's layout, which the top's GDS takes in
TOP_TILE_GDS ?= $(TILE_BUILD)/final/$(TILE).gds

# The tile's power for the top's drop estimate, until its own run gives one. Its placed netlist
# gave 52 mW at TT with the default activity and no clock tree.
TOP_TILE_MW ?= 50

# The flow's own make runs one goal at a time: its stage goals depend on each other through
# files, not prerequisites, so a parallel make would start a stage before the last one ended.
TOP_FLOW_CONFIG ?= $(TOP_FLOW)/config.mk
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW_CONFIG)) \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(PNR_EXE) \
	SDC_FILE=$(abspath $(TOP_SDC)) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) \
	TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Values that the flow's configuration gives, read back from the flow's make
top_flow_value = $$(sed -n 's/^$(1): //p' $(TOP_BUILD)/synth/flow_values.txt)

TOP_SYNTH_INPUTS := tools/tools.mk tools/synth.tcl $(TOP_FLOW)/config.mk $(TOP_RTL) \
	$(TOP_SDC_FILES) $(TOP_TILE_FILES) $(TOP_GRADE_INPUTS)
TOP_FLOORPLAN_INPUTS := $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/die.tcl $(TOP_FLOW)/post_floorplan.tcl \
	$(TOP_FLOW)/rows.tcl $(TOP_FLOW)/scan_swap.tcl \
	$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/keepouts.tcl $(TOP_FLOW)/taps.tcl \
	$(TOP_FLOW)/grid.tcl $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/routing.tcl
TOP_PLACE_INPUTS := $(TOP_FLOW)/place_prepare.tcl tools/top_repair_settings.tcl $(TOP_FLOW)/scan_stitch.tcl \
	$(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/report_place.tcl \
	$(TOP_FLOW)/layer_rc.tcl $(TOP_FUNC_SDC)

TOP_CTS_INPUTS := flow/common/hold_repair.tcl $(TOP_FLOW)/cts_prepare.tcl $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/clock_trace.tcl \
	$(TOP_FLOW)/report_stage.tcl $(TOP_SDC_FILES) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
TOP_ROUTE_INPUTS := $(TOP_FLOW)/grt_prepare.tcl $(TOP_FLOW)/grt_repair.tcl $(TOP_FLOW)/route_prepare.tcl \
	$(TOP_FLOW)/report_stage.tcl tools/grt_estimate.tcl
TOP_ECO_INPUTS := tools/route_eco.tcl $(TOP_FLOW)/eco_prepare.tcl
TOP_FINAL_INPUTS := $(TOP_FLOW)/report_stage.tcl $(TOP_TILE_GDS)

TOP_SYNTH_HASH := $(call hash_of,$(TOP_SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_THREADS))
TOP_FLOORPLAN_HASH := $(call hash_of,$(TOP_FLOORPLAN_INPUTS),$(TOP_SYNTH_HASH) $(NUM_CORES))
TOP_PLACE_HASH := $(call hash_of,$(TOP_PLACE_INPUTS),$(TOP_FLOORPLAN_HASH) $(NUM_CORES))
TOP_CTS_HASH := $(call hash_of,$(TOP_CTS_INPUTS),$(TOP_PLACE_HASH) $(NUM_CORES))
TOP_ROUTE_HASH := $(call hash_of,$(TOP_ROUTE_INPUTS),$(TOP_CTS_HASH) $(NUM_CORES))
TOP_ECO_HASH := $(call hash_of,$(TOP_ECO_INPUTS),$(TOP_ROUTE_HASH) $(NUM_CORES))
TOP_FINAL_HASH := $(call hash_of,$(TOP_FINAL_INPUTS),$(TOP_ECO_HASH) $(NUM_CORES))

TOP_SYNTH_STAMP := $(TOP_STAMPS)/synth.$(TOP_SYNTH_HASH)
TOP_FLOORPLAN_STAMP := $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_HASH)
TOP_PLACE_STAMP := $(TOP_STAMPS)/place.$(TOP_PLACE_HASH)
TOP_CTS_STAMP := $(TOP_STAMPS)/cts.$(TOP_CTS_HASH)
TOP_ROUTE_STAMP := $(TOP_STAMPS)/route.$(TOP_ROUTE_HASH)
TOP_ECO_STAMP := $(TOP_STAMPS)/eco.$(TOP_ECO_HASH)
TOP_FINAL_STAMP := $(TOP_STAMPS)/final.$(TOP_FINAL_HASH)

top-synth: $(TOP_SYNTH_STAMP)
top-floorplan: $(TOP_FLOORPLAN_STAMP)
top-place: $(TOP_PLACE_STAMP)
top-cts: $(TOP_CTS_STAMP)
top-route: $(TOP_ROUTE_STAMP)
top-eco: $(TOP_ECO_STAMP)
top-final: $(TOP_FINAL_STAMP)

# SYNTHESIS
# The tile is a cell of its Liberty view, so its RTL stays out of the list.
$(TOP_STAMPS)/synth.%:
	$(call check_inputs,$(TOP_SYNTH_INPUTS))
	rm -rf $(TOP_STAMPS) $(TOP_BUILD)/synth $(TOP_WORK)
	mkdir -p $(TOP_BUILD)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP_RTL_LIST)
	$(TOP_ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS print-SYNTH_DONT_USE > $(TOP_BUILD)/synth/flow_values.txt
	$(call SYNTH_RUN,$(TOP_BUILD)/synth/run.json) \
		-top $(TOP) -files $(TOP_RTL_LIST) \
		-sdc $(TOP_SDC) -sdc_dir $(SYNTH_SDC_DIR) \
		-libs "$(call top_flow_value,SLOW_LIB_FILES)" \
		-dont_use "$(call top_flow_value,DONT_USE_CELLS) $(call top_flow_value,SYNTH_DONT_USE)" \
		-threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
		-netlist $(TOP_NETLIST) -reports $(TOP_BUILD)/synth \
		> $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	$(TOP_ORFS) do-yosys do-1_synth
	mkdir -p $(TOP_STAMPS)
	echo $* > $@

# FLOORPLAN
# Die from the tile, tiles and memories, pins, taps, power grid and bump feed points.
$(TOP_STAMPS)/floorplan.%: | $(TOP_SYNTH_STAMP)
	$(call check_inputs,$(TOP_FLOORPLAN_INPUTS))
	rm -f $(TOP_STAMPS)/floorplan.* $(TOP_STAMPS)/place.*
	$(TOP_ORFS) clean_floorplan clean_place
	$(TOP_ORFS) do-floorplan
	mkdir -p $(TOP_BUILD)/power
	cp $(TOP_RESULTS)/$(TOP).power_sources.toml $(TOP_RESULTS)/$(TOP).bumps.txt $(TOP_BUILD)/power/
	echo $* > $@

# PLACEMENT
# Global placement, repair of slew and load, setup repair, legal placement, then the reports at
# placement with a global route for the congestion and a drop estimate.
$(TOP_STAMPS)/place.%: | $(TOP_FLOORPLAN_STAMP)
	$(call check_inputs,$(TOP_PLACE_INPUTS))
	rm -f $(TOP_STAMPS)/place.*
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
		TOP_PLACE_REPORTS=$(abspath $(TOP_BUILD)/reports) \
		TOP_PLACE_DEF=$(abspath $(TOP_BUILD)/$(TOP)_placed.def) \
		TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) \
		TOP_TILE_MW=$(TOP_TILE_MW)
	echo $* > $@

# STAGE REPORTS
# Cells, clock arrivals, arrivals at the tiles' inputs, slack of every mode at both corners, and
# limits, from a stage's database.
top_report = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) \
	RUN_LOG_NAME_STEM=$(1)_report TOP_STAGE=$(1) TOP_STAGE_ODB=$(2) TOP_STAGE_SDC=$(3) \
	TOP_STAGE_PARASITICS=$(4) TOP_REPORTS=$(abspath $(TOP_BUILD)/reports) \
	TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))

# CLOCK TREE
# The tree with the memories' clock pins off it, the pins on its leaves, then the SDC again and
# the repair of setup and hold at both corners.
$(TOP_STAMPS)/cts.%: | $(TOP_PLACE_STAMP)
	$(call check_inputs,$(TOP_CTS_INPUTS))
	rm -f $(TOP_STAMPS)/cts.* $(TOP_STAMPS)/route.* $(TOP_STAMPS)/final.* $(TOP_BUILD)/reports/cts_*
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(call top_report,cts,4_cts.odb,4_cts.sdc,placement)
	echo $* > $@

# ROUTING
# Global routing with its repair, then detailed routing and fillers. Global routing is judged by
# its overflow against the adjusted capacity, which may stand only where every crowded gcell
# edge still has free tracks (the router's GRT-9010), and is recorded in grt_congestion.rpt.
$(TOP_STAMPS)/route.%: | $(TOP_CTS_STAMP)
	$(call check_inputs,$(TOP_ROUTE_INPUTS))
	rm -f $(TOP_STAMPS)/route.* $(TOP_STAMPS)/eco.* $(TOP_STAMPS)/final.* $(TOP_BUILD)/reports/grt_* \
		$(TOP_BUILD)/reports/route_*
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	$(call top_report,grt,5_1_grt.odb,5_1_grt.sdc,global_routing)
	grep -A 12 "Final congestion report" $(TOP_WORK)/logs/asap7/$(TOP)/base/5_1_grt.log \
		> $(TOP_BUILD)/reports/grt_congestion.rpt
	grep "GRT-9010" $(TOP_WORK)/logs/asap7/$(TOP)/base/5_1_grt.log \
		>> $(TOP_BUILD)/reports/grt_congestion.rpt || true
	@awk '$$1 == "Total" { total = $$NF } /GRT-9010/ { last = $$0 } \
		END { print "global route overflow " total; if (last != "") print last; \
		exit !(total == "0" || last ~ /all have free tracks/) }' \
		$(TOP_BUILD)/reports/grt_congestion.rpt || \
		{ echo "global routing left gcell edges without free tracks"; exit 1; }
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_drt.odb
	echo $* > $@

# ECO
# Hold repaired to its final margin on the extracted wires of the routed database, the changed
# nets routed again, then fillers.
$(TOP_STAMPS)/eco.%: | $(TOP_ROUTE_STAMP)
	$(call check_inputs,$(TOP_ECO_INPUTS))
	rm -f $(TOP_STAMPS)/eco.* $(TOP_STAMPS)/final.*
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tools/route_eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	echo $* > $@

# FINAL LAYOUT
# Final database, DEF, netlist and the GDS merged with the tile's, copied to fixed names.
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_STAMPS)/final.%: | $(TOP_ECO_STAMP)
	$(call check_inputs,$(TOP_FINAL_INPUTS))
	rm -rf $(TOP_STAMPS)/final.* $(TOP_FINAL) $(TOP_BUILD)/reports/final_*
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call top_report,final,6_final.odb,6_final.sdc,extraction)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/$(TOP).def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/$(TOP).gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/$(TOP).v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/$(TOP).sdc
	cp $(TOP_WORK)/reports/asap7/$(TOP)/base/scan_chains.rpt $(TOP_FINAL)/scan_chains.rpt
	echo $* > $@

# HOLD BUFFERS AND CROWDED EDGES
# The hold buffers of the final layout by class, with the skew and requirement behind each
# class, and the gcell edges that global routing left over capacity by layer and source.
top-hold-classes: $(TOP_FINAL_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/hold_classes.tcl) RUN_LOG_NAME_STEM=hold_classes \
		TOP_HOLD_ODB=6_final.odb TOP_HOLD_SDC=6_final.sdc \
		TOP_HOLD_REPORT=$(abspath $(TOP_BUILD)/reports/final_hold_classes.rpt)

top-crowded-edges: $(TOP_ROUTE_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/crowded_edges.tcl) \
		RUN_LOG_NAME_STEM=crowded_edges TOP_EDGES_ODB=5_1_grt.odb TOP_EDGES_SDC=5_1_grt.sdc \
		TOP_EDGES_CONGESTION=$(TOP_WORK)/reports/asap7/$(TOP)/base/congestion_post_long_wires.rpt \
		TOP_EDGES_REPORT=$(abspath $(TOP_BUILD)/reports/grt_crowded_edges.rpt)

# The global routes' estimate against the flow's extraction on the routed top before its ECO, at
# FF: clock arrivals at the clock pins and hold slack at the data pins, by group. Once with the
# platform's layer values alone, once with the extraction rules that the flow gives the estimate.
top-estimate-error: $(TOP_ROUTE_STAMP)
	$(foreach settings,platform rules,$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/estimate_error.tcl) \
		RUN_LOG_NAME_STEM=estimate_error_$(settings) \
		TOP_ESTIMATE_ODB=5_2_route_drt.odb TOP_ESTIMATE_SDC=5_1_grt.sdc \
		TOP_ESTIMATE_SETTINGS=$(if $(filter rules,$(settings)),$(abspath tools/grt_estimate.tcl)) \
		TOP_ESTIMATE_REPORT=$(abspath $(TOP_BUILD)/reports/route_estimate_error_$(settings).rpt) &&) true

# At 800 MHz the final layout is the ECO's.
top-classes:
	$(if $(and $(filter 800,$(GRADE)),$(filter final,$(CLASS_STAGE))),$(TOP_PATCH_ORFS),$(TOP_ORFS)) run RUN_SCRIPT=$(abspath flow/common/path_classes.tcl) RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes \
		$(call class_files,$(CLASS_STAGE)) CLASS_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) \
		CLASS_REPORT=$(abspath $(TOP_BUILD)/reports/$(CLASS_STAGE)_classes.rpt)

synth: top-synth
floorplan: top-floorplan
place: top-place
cts: top-cts
route: top-route
eco: top-eco
final: top-final
views: top-views

clean-top:
	rm -rf $(TOP_BUILD)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-views clean-top \
	top-hold-classes top-crowded-edges top-estimate-error top-classes

# RELEASE 1.2 ECO
# The ECO builds the new RTL's band on the start, release 1.1's routed top, which the stages above
# rebuild. Each stage reads the database of the stage before it by name.
PATCH_BUILD := $(TOP_BUILD)/patch
PATCH_STAMPS := $(PATCH_BUILD)/stamps
PATCH_NETLIST := $(abspath $(PATCH_BUILD)/synth/$(TOP).v)
PATCH_RTL_LIST := $(PATCH_BUILD)/synth/rtl.f

PATCH_SYNTH_INPUTS := tools/tools.mk tools/synth.tcl $(TOP_FLOW)/config.mk $(TOP_NEW_RTL) \
	$(TOP_SDC_FILES) $(TOP_TILE_FILES)
PATCH_SYNTH_HASH := $(call hash_of,$(PATCH_SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_THREADS))
PATCH_SYNTH_STAMP := $(PATCH_STAMPS)/synth.$(PATCH_SYNTH_HASH)

top-patch-synth: $(PATCH_SYNTH_STAMP)

# SYNTHESIS OF THE NEW RTL
# The same script and settings as the start's synthesis, on rtl/ as it stands.
$(PATCH_STAMPS)/synth.%:
	$(call check_inputs,$(PATCH_SYNTH_INPUTS))
	rm -rf $(PATCH_STAMPS)/synth.* $(PATCH_BUILD)/synth
	mkdir -p $(PATCH_BUILD)/synth $(PATCH_STAMPS)
	printf '%s\n' $(TOP_NEW_RTL) > $(PATCH_RTL_LIST)
	$(TOP_ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS print-SYNTH_DONT_USE > $(PATCH_BUILD)/synth/flow_values.txt
	$(call SYNTH_RUN,$(PATCH_BUILD)/synth/run.json) \
		-top $(TOP) -files $(PATCH_RTL_LIST) \
		-sdc $(TOP_SDC) -sdc_dir $(SYNTH_SDC_DIR) \
		-libs "$$(sed -n 's/^SLOW_LIB_FILES: //p' $(PATCH_BUILD)/synth/flow_values.txt)" \
		-dont_use "$$(sed -n 's/^DONT_USE_CELLS: //p; s/^SYNTH_DONT_USE: //p' $(PATCH_BUILD)/synth/flow_values.txt | tr '\n' ' ')" \
		-threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
		-netlist $(PATCH_NETLIST) -reports $(PATCH_BUILD)/synth \
		> $(PATCH_BUILD)/synth/synth.log 2>&1 || (tail -20 $(PATCH_BUILD)/synth/synth.log; exit 1)
	echo $* > $@

# START
# The rebuilt tile and top must equal release 1.1's record: netlists, DEFs and parasitics by their
# checksums, the GDS streams by theirs with the dates zeroed, and the top's and tile's figures.
# Then the start's cells and nets are recorded for the ECO's stages.
PATCH_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/patch
TOP_PATCH_ORFS = $(TOP_ORFS) FLOW_VARIANT=patch
PATCH_START_RECORD := eco/release-1.1/start.txt
PATCH_START_LAYOUT := $(abspath $(PATCH_BUILD)/start_layout.txt)

start_check_levels = --level $(TILE) $(TILE_FINAL)/$(TILE).v $(TILE_FINAL)/$(TILE).def \
		$(TILE_RESULTS)/6_final.spef $(TILE_FINAL)/$(TILE).gds $(TILE_BUILD)/reports/final_summary.rpt \
	--level $(TOP) $(TOP_FINAL)/$(TOP).v $(TOP_FINAL)/$(TOP).def \
		$(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/$(TOP).gds $(TOP_BUILD)/reports/final_summary.rpt

PATCH_START_INPUTS := scripts/start_check.py $(PATCH_START_RECORD) $(TOP_FLOW)/patch_layout.tcl \
	$(TOP_FLOW)/patch_start.tcl
PATCH_NETLIST_INPUTS := scripts/eco_cones.py $(TOP_FLOW)/patch_layout.tcl $(TOP_FLOW)/patch_netlist.tcl
PATCH_PLACE_INPUTS := $(TOP_FLOW)/patch_place.tcl $(TOP_FLOW)/clock_trace.tcl
PATCH_ROUTE_INPUTS := tools/patch_route.tcl
PATCH_REPAIR_INPUTS := tools/patch_repair.tcl $(TOP_FLOW)/eco_prepare.tcl
PATCH_FINAL_INPUTS := $(TOP_FLOW)/report_stage.tcl

PATCH_START_HASH := $(call hash_of,$(PATCH_START_INPUTS),$(TOP_FINAL_HASH) $(TILE_FINAL_HASH))
PATCH_NETLIST_HASH := $(call hash_of,$(PATCH_NETLIST_INPUTS),$(PATCH_START_HASH) $(PATCH_SYNTH_HASH) $(NUM_CORES))
PATCH_PLACE_HASH := $(call hash_of,$(PATCH_PLACE_INPUTS),$(PATCH_NETLIST_HASH) $(NUM_CORES))
PATCH_ROUTE_HASH := $(call hash_of,$(PATCH_ROUTE_INPUTS),$(PATCH_PLACE_HASH) $(NUM_CORES))
PATCH_REPAIR_HASH := $(call hash_of,$(PATCH_REPAIR_INPUTS),$(PATCH_ROUTE_HASH) $(NUM_CORES))
PATCH_FINAL_HASH := $(call hash_of,$(PATCH_FINAL_INPUTS),$(PATCH_REPAIR_HASH) $(NUM_CORES))

PATCH_START_STAMP := $(PATCH_STAMPS)/start.$(PATCH_START_HASH)
PATCH_NETLIST_STAMP := $(PATCH_STAMPS)/netlist.$(PATCH_NETLIST_HASH)
PATCH_PLACE_STAMP := $(PATCH_STAMPS)/place.$(PATCH_PLACE_HASH)
PATCH_ROUTE_STAMP := $(PATCH_STAMPS)/route.$(PATCH_ROUTE_HASH)
PATCH_REPAIR_STAMP := $(PATCH_STAMPS)/repair.$(PATCH_REPAIR_HASH)
PATCH_FINAL_STAMP := $(PATCH_STAMPS)/final.$(PATCH_FINAL_HASH)

top-start-check: $(PATCH_START_STAMP)
top-patch-netlist: $(PATCH_NETLIST_STAMP)
top-patch-place: $(PATCH_PLACE_STAMP)
top-patch-route: $(PATCH_ROUTE_STAMP)
top-patch-repair: $(PATCH_REPAIR_STAMP)
top-patch-final: $(PATCH_FINAL_STAMP)

$(PATCH_STAMPS)/start.%: | $(TOP_FINAL_STAMP)
	$(call check_inputs,$(PATCH_START_INPUTS))
	rm -f $(PATCH_STAMPS)/start.* $(PATCH_START_LAYOUT)
	mkdir -p $(PATCH_STAMPS)
	python3 scripts/start_check.py --record $(PATCH_START_RECORD) $(start_check_levels)
	PATCH_START_ODB=$(TOP_RESULTS)/6_final.odb PATCH_START_SDC=$(TOP_RESULTS)/6_final.sdc \
	PATCH_START_LAYOUT=$(PATCH_START_LAYOUT) \
		$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/patch_start.tcl) RUN_LOG_NAME_STEM=patch_0_start
	echo $* > $@

# The check must fail on a start that differs: here the top's DEF with one cell moved by a site.
top-start-check-bad: $(PATCH_START_STAMP)
	mkdir -p $(PATCH_BUILD)/bad
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; done = 1 } 1' \
		$(TOP_FINAL)/$(TOP).def > $(PATCH_BUILD)/bad/$(TOP).def
	@if python3 scripts/start_check.py --record $(PATCH_START_RECORD) \
		$(subst $(TOP_FINAL)/$(TOP).def,$(PATCH_BUILD)/bad/$(TOP).def,$(start_check_levels)) \
		> $(PATCH_BUILD)/bad/start_check.log 2>&1; then \
		echo "start check: the moved cell was not caught"; exit 1; \
	else \
		grep -E 'DIFFERS|FAIL' $(PATCH_BUILD)/bad/start_check.log; \
		echo "start check: the moved cell fails as it must"; \
	fi

# The GDS streams of the rebuilt start XORed with release 1.1's own, where a build of it is at hand:
# make top-start-xor START_REFERENCE=BUILD_FOLDER_OF_RELEASE_1.1. The tile takes seconds, the top
# about ten minutes.
top-start-xor: $(PATCH_START_STAMP)
	@test -n "$(START_REFERENCE)" || { echo "START_REFERENCE names no build of release 1.1"; exit 1; }
	$(PYTHON_EXE) scripts/gds_xor.py --built $(TILE_FINAL)/$(TILE).gds \
		--reference $(START_REFERENCE)/$(TILE)/final/$(TILE).gds --top $(TILE)
	$(PYTHON_EXE) scripts/gds_xor.py --built $(TOP_FINAL)/$(TOP).gds \
		--reference $(START_REFERENCE)/$(TOP)/final/$(TOP).gds --top $(TOP)

# NETLIST PATCH
# The changed sinks' cones of the new synthesis are copied into the start's database and the
# cells that they leave without loads are swept.
PATCH_TCL := $(abspath $(PATCH_BUILD)/patch.tcl)

$(PATCH_STAMPS)/netlist.%: | $(PATCH_START_STAMP) $(PATCH_SYNTH_STAMP)
	$(call check_inputs,$(PATCH_NETLIST_INPUTS))
	rm -f $(PATCH_STAMPS)/netlist.* $(PATCH_STAMPS)/place.* $(PATCH_STAMPS)/route.* \
		$(PATCH_STAMPS)/repair.* $(PATCH_STAMPS)/final.*
	python3 scripts/eco_cones.py --start-synth $(TOP_NETLIST) --new-synth $(PATCH_NETLIST) \
		--start-layout $(TOP_RESULTS)/6_final.v \
		--liberty "$$(sed -n 's/^SLOW_LIB_FILES: //p' $(PATCH_BUILD)/synth/flow_values.txt)" \
		--patch $(PATCH_TCL) --report $(PATCH_BUILD)/cones.rpt
	PATCH_START_ODB=$(TOP_RESULTS)/6_final.odb PATCH_TCL=$(PATCH_TCL) \
	PATCH_OUT_ODB=$(PATCH_RESULTS)/patch_1_netlist.odb \
		$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/patch_netlist.tcl) RUN_LOG_NAME_STEM=patch_1_netlist
	echo $* > $@

# PLACEMENT, CLOCK AND SCAN
# New cells in free sites next to their logic, new flops on their domain's clock leaves and in
# their domain's chain.
$(PATCH_STAMPS)/place.%: | $(PATCH_NETLIST_STAMP)
	$(call check_inputs,$(PATCH_PLACE_INPUTS))
	rm -f $(PATCH_STAMPS)/place.* $(PATCH_STAMPS)/route.* $(PATCH_STAMPS)/repair.* $(PATCH_STAMPS)/final.*
	PATCH_IN_ODB=$(PATCH_RESULTS)/patch_1_netlist.odb PATCH_START_LAYOUT=$(PATCH_START_LAYOUT) \
	PATCH_CHAINS_IN=$(TOP_FINAL)/scan_chains.rpt PATCH_CHAINS_OUT=$(abspath $(PATCH_BUILD)/scan_chains.rpt) \
	PATCH_OUT_ODB=$(PATCH_RESULTS)/patch_2_place.odb \
		$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/patch_place.tcl) RUN_LOG_NAME_STEM=patch_2_place
	echo $* > $@

# ROUTING
$(PATCH_STAMPS)/route.%: | $(PATCH_PLACE_STAMP)
	$(call check_inputs,$(PATCH_ROUTE_INPUTS))
	rm -f $(PATCH_STAMPS)/route.* $(PATCH_STAMPS)/repair.* $(PATCH_STAMPS)/final.*
	PATCH_IN_ODB=$(PATCH_RESULTS)/patch_2_place.odb PATCH_SDC=$(TOP_RESULTS)/6_final.sdc \
	PATCH_START_LAYOUT=$(PATCH_START_LAYOUT) PATCH_OUT_ODB=$(PATCH_RESULTS)/patch_3_route.odb \
		$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath tools/patch_route.tcl) RUN_LOG_NAME_STEM=patch_3_route
	echo $* > $@

# REPAIR
# Hold and setup on extracted wires, with the start cells held.
PATCH_HOLD_MARGIN ?= 10

$(PATCH_STAMPS)/repair.%: | $(PATCH_ROUTE_STAMP)
	$(call check_inputs,$(PATCH_REPAIR_INPUTS))
	rm -f $(PATCH_STAMPS)/repair.* $(PATCH_STAMPS)/final.*
	cp $(TOP_RESULTS)/5_1_grt.sdc $(PATCH_RESULTS)/5_1_grt.sdc
	PATCH_IN_ODB=$(PATCH_RESULTS)/patch_3_route.odb PATCH_SDC=$(TOP_RESULTS)/6_final.sdc \
	PATCH_START_LAYOUT=$(PATCH_START_LAYOUT) PATCH_OUT_ODB=$(PATCH_RESULTS)/patch_4_repair.odb \
	PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) \
		$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath tools/patch_repair.tcl) RUN_LOG_NAME_STEM=patch_4_repair
	echo $* > $@

# FINAL LAYOUT OF THE PATCHED TOP
# The flow's own filler, final report and GDS steps in a flow variant of their own, from the
# repaired database, then copied to fixed names.
PATCH_FINAL := $(TOP_BUILD)/patched

$(PATCH_STAMPS)/final.%: | $(PATCH_REPAIR_STAMP)
	$(call check_inputs,$(PATCH_FINAL_INPUTS))
	rm -rf $(PATCH_STAMPS)/final.* $(PATCH_FINAL) $(TOP_BUILD)/reports/patch_*
	rm -f $(PATCH_RESULTS)/5_2_route.odb $(PATCH_RESULTS)/5_3_fillcell.odb $(PATCH_RESULTS)/5_route.* \
		$(PATCH_RESULTS)/6_*
	cp $(PATCH_RESULTS)/patch_4_repair.odb $(PATCH_RESULTS)/5_2_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(PATCH_RESULTS)/5_1_grt.sdc
	$(TOP_PATCH_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(TOP_PATCH_ORFS) do-gds
	$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) \
		RUN_LOG_NAME_STEM=patch_final_report TOP_STAGE=patch_final TOP_STAGE_ODB=6_final.odb \
		TOP_STAGE_SDC=6_final.sdc TOP_STAGE_PARASITICS=extraction TOP_REPORTS=$(abspath $(TOP_BUILD)/reports) \
		TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))
	mkdir -p $(PATCH_FINAL)
	cp $(PATCH_RESULTS)/6_final.def $(PATCH_FINAL)/$(TOP).def
	cp $(PATCH_RESULTS)/6_final.gds $(PATCH_FINAL)/$(TOP).gds
	cp $(PATCH_RESULTS)/6_final.v $(PATCH_FINAL)/$(TOP).v
	cp $(PATCH_RESULTS)/6_final.sdc $(PATCH_FINAL)/$(TOP).sdc
	cp $(PATCH_BUILD)/scan_chains.rpt $(PATCH_FINAL)/scan_chains.rpt
	echo $* > $@

# VIEWS
# The abstract of the patched top takes seconds, so it is written again on
# every call. Another grade's top is the stages' own final layout.
TOP_VIEWS := $(TOP_BUILD)/views

ifeq ($(GRADE),800)
top-views: $(PATCH_FINAL_STAMP)
	$(TOP_PATCH_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=7_views \
		TOP_VIEWS=$(abspath $(TOP_VIEWS))
else
top-views: $(TOP_FINAL_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=7_views \
		TOP_VIEWS=$(abspath $(TOP_VIEWS))
endif

# A flow script on the top's databases, for work between stages: make top-script SCRIPT=FILE,
# with the script's settings in the environment.
top-script:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT)))

.PHONY: top-patch-synth top-script top-start-check top-start-check-bad top-start-xor top-patch-netlist top-patch-place \
	top-patch-route top-patch-repair top-patch-final
