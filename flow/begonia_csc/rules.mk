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

# Earlier layouts built older forms of some band files, kept in eco/; the ECO and metal change
# stages that read them (flow/begonia_csc/patch.mk, mk/metal.mk) are outside the build. The
# synthesis of the RTL as it stands is also the reference of the equivalence checks.
TOP_NEW_RTL := $(TOP_RTL)
TOP_CHANGE_RTL := $(TOP_RTL)

# The flow's SDC and the files that it sources
TOP_SDC ?= constraints/$(TOP).sdc
TOP_FUNC_SDC ?= constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
TOP_SDC_FILES ?= $(sort $(call sdc_tree,$(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)))

# TILE VIEWS
# The tile enters the top as a macro: the spared tile's abstract, one Liberty view a corner and
# its GDS, as the tile ships.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/spare_views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/$(TILE).lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/$(TILE)_SS.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/$(TILE)_FF.lib
TOP_TILE_FILES := $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
TOP_TILE_GDS ?= $(TILE_BUILD)/spared/$(TILE).gds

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

top-classes:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/path_classes.tcl) RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes \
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

# VIEWS
# The abstract of the final top takes seconds, so it is written again on every call.
TOP_VIEWS := $(TOP_BUILD)/views

top-views: $(TOP_FINAL_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=7_views \
		TOP_VIEWS=$(abspath $(TOP_VIEWS))

# A flow script on the top's databases, for work between stages: make top-script SCRIPT=FILE,
# with the script's settings in the environment.
top-script:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT)))

.PHONY: top-script
