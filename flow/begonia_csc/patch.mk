# Release 1.2's ECO of the 800 MHz top on release 1.1's layout. It is outside the build: the
# tops are full layouts of the RTL as it stands. Its stages ran last at the commit that the
# README names, where the Makefile includes this file.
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

.PHONY: top-patch-synth top-start-check top-start-check-bad top-start-xor top-patch-netlist top-patch-place \
	top-patch-route top-patch-repair top-patch-final
