# Thread counts are fixed, so that a clean rebuild gives the same layout.
THREADS := 6

include tools/tools.mk

# Every constraints file that the given files source, at any depth
sdc_sources = $(shell sed -n 's/^ *source  *\(constraints\/[^ ]*\).*/\1/p' $(1) 2>/dev/null)
sdc_tree = $(foreach file,$(1),$(file) $(call sdc_tree,$(call sdc_sources,$(file))))

# GRADE
# The 800 MHz grade builds in build/ from the files named below. Another grade's make include is
# read first and names its own build folder, constraints and flow settings (make ... GRADE=900).
GRADE ?= 800
ifneq ($(GRADE),800)
include mk/grade_$(GRADE).mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := $(PNR_THREADS)

.DEFAULT_GOAL := help

# CONTENT HASHES
# A stage is redone when the content of its inputs changes, never for a file date. Its stamp file is
# named by the hash of its inputs and holds that hash. The hash of a stage includes the hash of the
# stage before it, so a change reaches every later stage.
hash_of = $(shell (sha256sum $(1) 2>/dev/null; echo "$(2)") | sha256sum | cut -c1-16)
missing_of = $(filter-out $(wildcard $(1)),$(1))
check_inputs = $(if $(call missing_of,$(1)),@echo "missing inputs: $(call missing_of,$(1))"; exit 1,@true)

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION) $(FLOW_HOME)

# TILE
TILE := csc_tile
TILE_FLOW := flow/$(TILE)
TILE_BUILD := $(BUILD)/$(TILE)
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_WORK := $(abspath $(TILE_BUILD)/flow)
TILE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/base
TILE_NETLIST := $(abspath $(TILE_BUILD)/synth/$(TILE).v)

TILE_RTL_LIST := $(TILE_FLOW)/rtl.f
TILE_RTL := $(shell sed -e 's/\#.*//' $(TILE_RTL_LIST) 2>/dev/null)

# The flow's SDC and the files that it sources
TILE_SDC ?= constraints/$(TILE).sdc
TILE_FUNC_SDC ?= constraints/$(TILE)_func.sdc
TILE_SHIFT_SDC ?= constraints/$(TILE)_shift.sdc
TILE_VIEWS_SDC ?= constraints/$(TILE)_views.sdc
TILE_SDC_FILES ?= $(sort $(call sdc_tree,$(TILE_SDC) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_VIEWS_SDC)))

# The flow's own make runs one goal at a time: its stage goals depend on each other through
# files, not prerequisites, so a parallel make would start a stage before the last one ended.
TILE_FLOW_CONFIG ?= $(TILE_FLOW)/config.mk
TILE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_FLOW_CONFIG)) \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(PNR_EXE) \
	SDC_FILE=$(abspath $(TILE_SDC)) \
	SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# Values that the flow's configuration gives, read back from the flow's make
tile_flow_value = $$(sed -n 's/^$(1): //p' $(TILE_BUILD)/synth/flow_values.txt)

TILE_SYNTH_INPUTS := tools/tools.mk tools/synth.tcl $(TILE_FLOW)/config.mk $(TILE_RTL_LIST) $(TILE_RTL) \
	$(TILE_SDC_FILES) $(TILE_GRADE_INPUTS)
TILE_FLOORPLAN_INPUTS := $(TILE_FLOW)/floorplan.mk $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl \
	$(TILE_FLOW)/scan_swap.tcl $(TILE_FLOW)/tapcell.tcl $(TILE_FLOW)/pdn.tcl
TILE_PLACE_INPUTS := $(TILE_FLOW)/place.mk $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/place_repair.tcl \
	$(TILE_FLOW)/report_place.tcl $(TILE_FUNC_SDC)

TILE_SYNTH_HASH := $(call hash_of,$(TILE_SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_THREADS))
TILE_FLOORPLAN_HASH := $(call hash_of,$(TILE_FLOORPLAN_INPUTS),$(TILE_SYNTH_HASH) $(NUM_CORES))
TILE_CTS_INPUTS := $(TILE_FLOW)/cts.mk $(TILE_FLOW)/route.mk flow/common/hold_repair.tcl \
	$(TILE_FLOW)/cts_wires.tcl $(TILE_FLOW)/cts_repair.tcl \
	$(TILE_FLOW)/report_stage.tcl $(TILE_SDC_FILES) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)
TILE_ROUTE_INPUTS := $(TILE_FLOW)/report_stage.tcl $(TILE_FLOW)/grt_prepare.tcl $(TILE_FLOW)/grt_repair.tcl \
	tools/grt_estimate.tcl
TILE_ECO_INPUTS := tools/route_eco.tcl
TILE_FINAL_INPUTS := $(TILE_FLOW)/report_stage.tcl
TILE_VIEWS_SDC_FILES ?= $(TILE_SDC_FILES)
TILE_VIEWS_INPUTS := $(TILE_FLOW)/views.mk $(TILE_FLOW)/views.tcl $(TILE_VIEWS_SDC_FILES)

TILE_PLACE_HASH := $(call hash_of,$(TILE_PLACE_INPUTS),$(TILE_FLOORPLAN_HASH) $(NUM_CORES))
TILE_CTS_HASH := $(call hash_of,$(TILE_CTS_INPUTS),$(TILE_PLACE_HASH) $(NUM_CORES))
TILE_ROUTE_HASH := $(call hash_of,$(TILE_ROUTE_INPUTS),$(TILE_CTS_HASH) $(NUM_CORES))
TILE_ECO_HASH := $(call hash_of,$(TILE_ECO_INPUTS),$(TILE_ROUTE_HASH) $(NUM_CORES))
TILE_FINAL_HASH := $(call hash_of,$(TILE_FINAL_INPUTS),$(TILE_ECO_HASH) $(NUM_CORES))
TILE_VIEWS_HASH := $(call hash_of,$(TILE_VIEWS_INPUTS),$(TILE_FINAL_HASH) $(NUM_CORES))

TILE_SYNTH_STAMP := $(TILE_STAMPS)/synth.$(TILE_SYNTH_HASH)
TILE_FLOORPLAN_STAMP := $(TILE_STAMPS)/floorplan.$(TILE_FLOORPLAN_HASH)
TILE_PLACE_STAMP := $(TILE_STAMPS)/place.$(TILE_PLACE_HASH)
TILE_CTS_STAMP := $(TILE_STAMPS)/cts.$(TILE_CTS_HASH)
TILE_ROUTE_STAMP := $(TILE_STAMPS)/route.$(TILE_ROUTE_HASH)
TILE_ECO_STAMP := $(TILE_STAMPS)/eco.$(TILE_ECO_HASH)
TILE_FINAL_STAMP := $(TILE_STAMPS)/final.$(TILE_FINAL_HASH)
TILE_VIEWS_STAMP := $(TILE_STAMPS)/views.$(TILE_VIEWS_HASH)

tile-synth: $(TILE_SYNTH_STAMP)
tile-floorplan: $(TILE_FLOORPLAN_STAMP)
tile-place: $(TILE_PLACE_STAMP)
tile-cts: $(TILE_CTS_STAMP)
tile-route: $(TILE_ROUTE_STAMP)
tile-eco: $(TILE_ECO_STAMP)
tile-final: $(TILE_FINAL_STAMP)
tile-views: $(TILE_VIEWS_STAMP)

# SYNTHESIS
# The netlist goes to the flow as its synthesis result, and the flow turns it into its first database.
$(TILE_STAMPS)/synth.%:
	$(call check_inputs,$(TILE_SYNTH_INPUTS))
	rm -rf $(TILE_BUILD)
	mkdir -p $(TILE_BUILD)/synth
	$(TILE_ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS print-SYNTH_DONT_USE > $(TILE_BUILD)/synth/flow_values.txt
	$(call SYNTH_RUN,$(TILE_BUILD)/synth/run.json) \
		-top $(TILE) -files $(TILE_RTL_LIST) \
		-sdc $(TILE_SDC) -sdc_dir $(SYNTH_SDC_DIR) \
		-libs "$(call tile_flow_value,SLOW_LIB_FILES)" \
		-dont_use "$(call tile_flow_value,DONT_USE_CELLS) $(call tile_flow_value,SYNTH_DONT_USE)" \
		-threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
		-netlist $(TILE_NETLIST) -reports $(TILE_BUILD)/synth \
		> $(TILE_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth/synth.log; exit 1)
	$(TILE_ORFS) do-yosys do-1_synth
	mkdir -p $(TILE_STAMPS)
	echo $* > $@

# FLOORPLAN
# Outline, pins, scan swap, taps and power grid.
$(TILE_STAMPS)/floorplan.%: | $(TILE_SYNTH_STAMP)
	$(call check_inputs,$(TILE_FLOORPLAN_INPUTS))
	rm -rf $(TILE_STAMPS)/floorplan.* $(TILE_STAMPS)/place.* $(TILE_BUILD)/reports $(TILE_BUILD)/$(TILE)_placed.def
	$(TILE_ORFS) clean_floorplan clean_place
	$(TILE_ORFS) do-floorplan
	echo $* > $@

# PLACEMENT
# Global placement, repair of slew and load, setup repair, legal placement, then the reports.
$(TILE_STAMPS)/place.%: | $(TILE_FLOORPLAN_STAMP)
	$(call check_inputs,$(TILE_PLACE_INPUTS))
	rm -rf $(TILE_STAMPS)/place.* $(TILE_BUILD)/reports $(TILE_BUILD)/$(TILE)_placed.def
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-place
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
		TILE_PLACE_REPORTS=$(abspath $(TILE_BUILD)/reports) \
		TILE_PLACE_DEF=$(abspath $(TILE_BUILD)/$(TILE)_placed.def) \
		TILE_FUNC_SDC=$(abspath $(TILE_FUNC_SDC))
	echo $* > $@

# STAGE REPORTS
# Cells, clock tree, slack of every mode at both corners, and limits, from a stage's database.
tile_report = $(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report_stage.tcl) RUN_LOG_NAME_STEM=$(1)_report \
	TILE_STAGE=$(1) TILE_STAGE_ODB=$(2) TILE_STAGE_SDC=$(3) TILE_STAGE_PARASITICS=$(4) \
	TILE_REPORTS=$(abspath $(TILE_BUILD)/reports) \
	TILE_FUNC_SDC=$(abspath $(TILE_FUNC_SDC)) TILE_SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC))

# CLOCK TREE
# The tree, then the SDC again and the repair of setup and hold at both corners.
$(TILE_STAMPS)/cts.%: | $(TILE_PLACE_STAMP)
	$(call check_inputs,$(TILE_CTS_INPUTS))
	rm -rf $(TILE_STAMPS)/cts.* $(TILE_BUILD)/reports/cts_*
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts
	$(call tile_report,cts,4_cts.odb,4_cts.sdc,placement)
	echo $* > $@

# ROUTING
# Global routing with its repair, judged by its overflow, then detailed routing with antenna
# repair. The routed database is kept as 5_2_route_drt.odb for the ECO stage.
$(TILE_STAMPS)/route.%: | $(TILE_CTS_STAMP)
	$(call check_inputs,$(TILE_ROUTE_INPUTS))
	rm -rf $(TILE_STAMPS)/route.* $(TILE_STAMPS)/eco.* $(TILE_BUILD)/reports/grt_* \
		$(TILE_BUILD)/reports/route_*
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) do-5_1_grt
	$(call tile_report,grt,5_1_grt.odb,5_1_grt.sdc,global_routing)
	grep -A 12 "Final congestion report" $(TILE_WORK)/logs/asap7/$(TILE)/base/5_1_grt.log \
		> $(TILE_BUILD)/reports/grt_congestion.rpt
	@awk '$$1 == "Total" { total = $$NF; print "global route overflow " total } \
		END { exit total != "0" }' $(TILE_BUILD)/reports/grt_congestion.rpt || \
		{ echo "global routing left overflow"; exit 1; }
	$(TILE_ORFS) do-5_2_route
	cp $(TILE_RESULTS)/5_2_route.odb $(TILE_RESULTS)/5_2_route_drt.odb
	echo $* > $@

# ECO
# Hold repaired to its final margin on the extracted wires of the routed database, the changed
# nets routed again, then fillers.
$(TILE_STAMPS)/eco.%: | $(TILE_ROUTE_STAMP)
	$(call check_inputs,$(TILE_ECO_INPUTS))
	rm -rf $(TILE_STAMPS)/eco.* $(TILE_STAMPS)/final.*
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath tools/route_eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	echo $* > $@

# FINAL LAYOUT
# Final database, DEF, netlist and the merged GDS, copied to fixed names.
TILE_FINAL := $(TILE_BUILD)/final

$(TILE_STAMPS)/final.%: | $(TILE_ECO_STAMP)
	$(call check_inputs,$(TILE_FINAL_INPUTS))
	rm -rf $(TILE_STAMPS)/final.* $(TILE_FINAL) $(TILE_BUILD)/reports/final_*
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	$(call tile_report,final,6_final.odb,6_final.sdc,extraction)
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/$(TILE).def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/$(TILE).gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/$(TILE).v
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_FINAL)/$(TILE).sdc
	cp $(TILE_WORK)/reports/asap7/$(TILE)/base/scan_chains.rpt $(TILE_FINAL)/scan_chains.rpt
	echo $* > $@

# VIEWS
# The abstract, the extracted parasitics and one Liberty view a corner, each corner in a session
# of its own, from the views' SDC with scan_en and test_mode free.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := SS TT FF

$(TILE_STAMPS)/views.%: | $(TILE_FINAL_STAMP)
	$(call check_inputs,$(TILE_VIEWS_INPUTS))
	rm -rf $(TILE_STAMPS)/views.* $(TILE_VIEWS)
	$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/views.tcl) \
		RUN_LOG_NAME_STEM=7_views_$(corner) CORNERS=$(corner) \
		TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_VIEWS_SDC=$(abspath $(TILE_VIEWS_SDC)) \
		TILE_VIEWS_LEF=$(if $(filter SS,$(corner)),1,0) &&) true
	cat $(TILE_VIEWS)/$(TILE)_*.rpt
	echo $* > $@

# PATH CLASSES
# Worst setup slack and TNS by path class at SS in func, from one stage's database:
# make tile-classes CLASS_STAGE=place | cts | grt | final.
CLASS_STAGE ?= grt
class_files = CLASS_ODB=$(word 2,$(subst :, ,$(filter $(1):%,place:3_place cts:4_cts grt:5_1_grt final:6_final))).odb \
	CLASS_SDC=$(word 2,$(subst :, ,$(filter $(1):%,place:3_place cts:4_cts grt:5_1_grt final:6_final))).sdc \
	CLASS_PARASITICS=$(word 2,$(subst :, ,$(filter $(1):%,place:placement cts:placement grt:global_routing \
	final:extraction)))

tile-classes:
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/path_classes.tcl) RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes \
		$(call class_files,$(CLASS_STAGE)) \
		CLASS_FUNC_SDC=$(abspath $(TILE_FUNC_SDC)) \
		CLASS_REPORT=$(abspath $(TILE_BUILD)/reports/$(CLASS_STAGE)_classes.rpt)

# SCAN
include tools/scan.mk
-include mk/atpg.mk

# LEVELS
# The top's make include adds its stages to these targets. A level's config.mk and its grades'
# settings belong to the flow's own make and are not read here.
include flow/begonia_csc/rules.mk

# CHECKS
# Equivalence and the simulator's own checks, then the whole check that CI runs.
-include tools/equiv.mk
-include tools/fault_proof.mk
-include tools/atpg_sim.mk
-include mk/reset_reach.mk

check:
	BUILD=$(BUILD) bash scripts/check.sh

# SIGN-OFF
# The sign-off command at each level, the tile first since the top's levels check reads its run,
# then the project's own checks of what it does not measure.
-include tools/latency.mk
-include tools/gates.mk
-include mk/bench_guard.mk
-include mk/band_bench_bad.mk
-include mk/signoff.mk
-include mk/pictures.mk

# SIGNOFF_FLAGS passes --record or --release to both runs.
SIGNOFF_FLAGS ?=

# The own checks read the grade's layouts and sign-off runs. Each runs to its end even where
# another fails, and any failure fails the whole. The spare checks read the spared levels.
# The pattern checks read the generator's output, so they run after it, one at a time, once the
# other checks have run (make signoff passes its job slots down).
OWN_CHECKS := latency gate-check reset-xcheck reset-reach tile-scan top-scan spare-check own-targets
ATPG_CHECKS := atpg-bars atpg-bars-bad atpg-sim atpg-bad fault-proof fault-proof-bad

own-checks:
	status=0; \
	$(MAKE) --no-print-directory --keep-going $(OWN_CHECKS) GRADE=$(GRADE) || status=1; \
	{ $(MAKE) --no-print-directory -j1 atpg GRADE=$(GRADE) && \
	  $(MAKE) --no-print-directory -j1 --keep-going $(ATPG_CHECKS) GRADE=$(GRADE); } || status=1; \
	exit $$status

# The top's stage hashes read the tile's views, so each level is built by a make of its own,
# which hashes the views once they exist. Each level's final layout is the start of its spare
# stage (mk/spare.mk), and the spared levels are signed off. The top reads the spared tile.
SIGNOFF_NAMES ?= csc_tile begonia_csc

layouts:
	$(MAKE) --no-print-directory tile-final tile-views tile-spare-views GRADE=$(GRADE)
	$(MAKE) --no-print-directory top-final top-views top-spare top-spare-views GRADE=$(GRADE)

grade-signoff: layouts
	$(foreach name,$(SIGNOFF_NAMES),signoff run signoff/$(name).toml $(SIGNOFF_FLAGS) &&) true
	$(MAKE) --no-print-directory own-checks GRADE=$(GRADE)

# Without GRADE, make signoff builds both grades' layouts, side by side under make -j2, and then
# signs off one grade at a time. With GRADE it signs off that grade alone.
SIGNOFF_GRADES := 800 900
ifeq ($(origin GRADE),file)
signoff: $(addprefix layouts-,$(SIGNOFF_GRADES))
	$(foreach grade,$(SIGNOFF_GRADES),$(MAKE) --no-print-directory grade-signoff GRADE=$(grade) &&) true

layouts-%:
	$(MAKE) --no-print-directory layouts GRADE=$*
else
signoff: grade-signoff
endif

# HAND-OFF
# The views for chip integration, one folder a level, from the final layouts and the flat timing.
-include mk/spare.mk
-include mk/spare_check.mk
-include mk/gds_cells.mk
-include mk/handoff.mk
-include mk/grades.mk
-include mk/drc.mk

synth: tile-synth
floorplan: tile-floorplan
place: tile-place
cts: tile-cts
route: tile-route
final: tile-final
views: tile-views

clean-tile:
	rm -rf $(TILE_BUILD)

help:
	@echo "make synth | floorplan | place     every level through that stage (BUILD=$(BUILD))"
	@echo "make cts | route | final | views   the tile through that stage"
	@echo "make tile-synth | tile-floorplan | tile-place | tile-cts | tile-route | tile-eco | tile-final | tile-views"
	@echo "make top-final                     the top's own layout of the RTL as it stands, to GDS"
	@echo "make tile-spare | top-spare        the spare pool on the level's final layout (tile-spare-start)"
	@echo "make spare-check | spare-check-bad the pool's own check at each level (spare-start-check-bad)"
	@echo "make tile-scan | top-scan | *-bad       scan shift simulation of the final netlists"
	@echo "make atpg-sim | atpg-bad | atpg-ci      stuck-at patterns on the final netlists (ATPG_LEVEL, ATPG_PATTERNS)"
	@echo "make check                         the checks that CI runs"
	@echo "make reset-reach | reset-reach-bad where the asynchronous compute reset reaches in the RTL"
	@echo "make band-bench-bad                the top bench on bad copies of the fill port and banks"
	@echo "make fault-proof | fault-proof-bad proofs that sampled redundant and blocked stuck-at faults are undetectable"
	@echo "make signoff [GRADE=800|900]       every level of both grades (or one) to GDS, sign-off and own checks"
	@echo "make own-checks                    the own checks alone, on the grade's layouts and sign-off runs"
	@echo "make handoff                       views for chip integration in $(BUILD)/handoff"
	@echo "make tool-versions                 versions of the tools in use"
	@echo "tile stamps: $(notdir $(TILE_SYNTH_STAMP)) $(notdir $(TILE_FLOORPLAN_STAMP)) $(notdir $(TILE_PLACE_STAMP))"

.PHONY: help check signoff grade-signoff layouts own-checks synth floorplan place cts route final tile-synth tile-floorplan tile-place tile-cts \
	tile-route tile-eco tile-final tile-views views clean-tile tile-classes
