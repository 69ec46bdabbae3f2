# SPARE CELL POOL
# Release 1.4 adds a pool of spare cells to each level as an ECO stage on release 1.3's routed
# layout of the grade, its start: the tile's final layout, and the top's (at 800 MHz release 1.2's
# patched top). The start is compared with release 1.3's record before the stage runs. The stage
# places the pool (flow/common/spare_pool.tcl) at the points of the level's grid file, routes the
# tie nets with every other cell locked, then runs the flow's filler, final report and GDS steps
# in a flow variant of its own. The top's stage reads the spared tile's views and GDS, and its
# merged GDS defines each cell that it shares with the tile once (scripts/gds_single_cells.py).
SPARE_START_RECORD := eco/release-1.3/record.txt
SPARE_TILE_GRID ?= flow/csc_tile/spare_grid.txt
SPARE_TOP_GRID ?= flow/begonia_csc/spare_grid.txt
# The tie nets route on M2 and M3 (M1 is the cells' own), the shortest way.
SPARE_TIE_LAYERS := M2-M3

# Sign-off names of the grade's levels, which key the tile's record
ifeq ($(GRADE),800)
SPARE_TILE_NAME := $(TILE)
SPARE_TOP_NAME := $(TOP)
else
SPARE_TILE_NAME := $(TILE)_$(GRADE)
SPARE_TOP_NAME := $(TOP)_$(GRADE)
endif
SPARE_TOP_START_RESULTS := $(TOP_RESULTS)
SPARE_TOP_START_STAMP := $(TOP_FINAL_STAMP)
SPARE_TOP_START_HASH := $(TOP_FINAL_HASH)
SPARE_TOP_START_CHAINS := $(TOP_FINAL)/scan_chains.rpt
SPARE_TILE_START_FILES := $(TILE_FINAL)/$(TILE).v $(TILE_FINAL)/$(TILE).def $(TILE_RESULTS)/6_final.spef \
	$(TILE_FINAL)/$(TILE).gds $(TILE_BUILD)/reports/final_summary.rpt

SPARE_START_INPUTS := scripts/start_check.py scripts/release_check.py $(SPARE_START_RECORD)
SPARE_INPUTS := flow/common/spare_pool.tcl tools/spare_route.tcl

# TILE
TILE_SPARE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/spare
TILE_SPARE_ORFS = $(TILE_ORFS) FLOW_VARIANT=spare
TILE_SPARED := $(TILE_BUILD)/spared
TILE_SPARE_VIEWS := $(TILE_BUILD)/spare_views
TILE_SPARE_INPUTS := $(SPARE_INPUTS) $(SPARE_TILE_GRID) $(TILE_FLOW)/report_stage.tcl

TILE_SPARE_START_HASH := $(call hash_of,$(SPARE_START_INPUTS),$(TILE_FINAL_HASH) $(SPARE_TILE_NAME))
TILE_SPARE_HASH := $(call hash_of,$(TILE_SPARE_INPUTS),$(TILE_SPARE_START_HASH) $(NUM_CORES))
TILE_SPARE_VIEWS_HASH := $(call hash_of,$(TILE_VIEWS_INPUTS),$(TILE_SPARE_HASH) $(NUM_CORES))

TILE_SPARE_START_STAMP := $(TILE_STAMPS)/spare_start.$(TILE_SPARE_START_HASH)
TILE_SPARE_STAMP := $(TILE_STAMPS)/spare.$(TILE_SPARE_HASH)
TILE_SPARE_VIEWS_STAMP := $(TILE_STAMPS)/spare_views.$(TILE_SPARE_VIEWS_HASH)

tile-spare-start: $(TILE_SPARE_START_STAMP)
tile-spare: $(TILE_SPARE_STAMP)
tile-spare-views: $(TILE_SPARE_VIEWS_STAMP)

# START
# The tile's start must equal release 1.3's record of the grade.
$(TILE_STAMPS)/spare_start.%: | $(TILE_FINAL_STAMP)
	$(call check_inputs,$(SPARE_START_INPUTS))
	rm -f $(TILE_STAMPS)/spare_start.*
	python3 scripts/release_check.py --record $(SPARE_START_RECORD) --level $(SPARE_TILE_NAME) $(SPARE_TILE_START_FILES)
	echo $* > $@

# POOL, TIE ROUTES AND FINAL LAYOUT
$(TILE_STAMPS)/spare.%: | $(TILE_SPARE_START_STAMP)
	$(call check_inputs,$(TILE_SPARE_INPUTS))
	rm -rf $(TILE_STAMPS)/spare.* $(TILE_STAMPS)/spare_views.* $(TILE_SPARED) $(TILE_SPARE_VIEWS) \
		$(TILE_SPARE_RESULTS) $(TILE_BUILD)/reports/spare_*
	mkdir -p $(TILE_SPARE_RESULTS) $(TILE_BUILD)/reports
	SPARE_IN_ODB=$(TILE_RESULTS)/6_final.odb SPARE_GRID=$(abspath $(SPARE_TILE_GRID)) \
	SPARE_OUT_ODB=$(TILE_SPARE_RESULTS)/spare_1_pool.odb SPARE_REPORT=$(abspath $(TILE_BUILD)/reports/spare_pool.rpt) \
		$(TILE_SPARE_ORFS) run RUN_SCRIPT=$(abspath flow/common/spare_pool.tcl) RUN_LOG_NAME_STEM=spare_1_pool
	SPARE_IN_ODB=$(TILE_SPARE_RESULTS)/spare_1_pool.odb SPARE_SDC=$(TILE_RESULTS)/6_final.sdc \
	SPARE_OUT_ODB=$(TILE_SPARE_RESULTS)/5_2_route.odb SPARE_TIE_LAYERS=$(SPARE_TIE_LAYERS) \
		$(TILE_SPARE_ORFS) run RUN_SCRIPT=$(abspath tools/spare_route.tcl) RUN_LOG_NAME_STEM=spare_2_route
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_SPARE_RESULTS)/5_1_grt.sdc
	$(TILE_SPARE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(TILE_SPARE_ORFS) do-gds
	$(TILE_SPARE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report_stage.tcl) RUN_LOG_NAME_STEM=spare_final_report \
		TILE_STAGE=spare_final TILE_STAGE_ODB=6_final.odb TILE_STAGE_SDC=6_final.sdc TILE_STAGE_PARASITICS=extraction \
		TILE_REPORTS=$(abspath $(TILE_BUILD)/reports) \
		TILE_FUNC_SDC=$(abspath $(TILE_FUNC_SDC)) TILE_SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC))
	mkdir -p $(TILE_SPARED)
	cp $(TILE_SPARE_RESULTS)/6_final.def $(TILE_SPARED)/$(TILE).def
	cp $(TILE_SPARE_RESULTS)/6_final.gds $(TILE_SPARED)/$(TILE).gds
	cp $(TILE_SPARE_RESULTS)/6_final.v $(TILE_SPARED)/$(TILE).v
	cp $(TILE_SPARE_RESULTS)/6_final.sdc $(TILE_SPARED)/$(TILE).sdc
	cp $(TILE_FINAL)/scan_chains.rpt $(TILE_SPARED)/scan_chains.rpt
	echo $* > $@

# VIEWS
# As the start's views: each corner in a session of its own.
$(TILE_STAMPS)/spare_views.%: | $(TILE_SPARE_STAMP)
	$(call check_inputs,$(TILE_VIEWS_INPUTS))
	rm -rf $(TILE_STAMPS)/spare_views.* $(TILE_SPARE_VIEWS)
	$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_SPARE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/views.tcl) \
		RUN_LOG_NAME_STEM=7_views_$(corner) CORNERS=$(corner) \
		TILE_VIEWS=$(abspath $(TILE_SPARE_VIEWS)) TILE_VIEWS_SDC=$(abspath $(TILE_VIEWS_SDC)) \
		TILE_VIEWS_LEF=$(if $(filter SS,$(corner)),1,0) &&) true
	cat $(TILE_SPARE_VIEWS)/$(TILE)_*.rpt
	echo $* > $@

# TOP
# The spared tile's views and GDS take the place of the start's.
TOP_SPARE_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/spare
TOP_SPARE_ORFS = $(TOP_ORFS) FLOW_VARIANT=spare \
	TILE_LEF=$(abspath $(TILE_SPARE_VIEWS))/$(TILE).lef \
	TILE_SLOW_LIB=$(abspath $(TILE_SPARE_VIEWS))/$(TILE)_SS.lib \
	TILE_FAST_LIB=$(abspath $(TILE_SPARE_VIEWS))/$(TILE)_FF.lib \
	TILE_GDS=$(abspath $(TILE_SPARED))/$(TILE).gds
TOP_SPARED := $(TOP_BUILD)/spared
TOP_SPARE_VIEWS := $(TOP_BUILD)/spare_views
TOP_SPARE_TILE_FILES := $(TILE_SPARE_VIEWS)/$(TILE).lef $(TILE_SPARE_VIEWS)/$(TILE)_SS.lib \
	$(TILE_SPARE_VIEWS)/$(TILE)_FF.lib $(TILE_SPARED)/$(TILE).gds
TOP_SPARE_INPUTS := $(SPARE_INPUTS) $(SPARE_TOP_GRID) $(TOP_FLOW)/report_stage.tcl $(TOP_SPARE_TILE_FILES) \
	scripts/gds_single_cells.py

TOP_SPARE_HASH := $(call hash_of,$(TOP_SPARE_INPUTS),$(SPARE_TOP_START_HASH) $(NUM_CORES))
TOP_SPARE_STAMP := $(TOP_STAMPS)/spare.$(TOP_SPARE_HASH)

top-spare: $(TOP_SPARE_STAMP)

$(TOP_STAMPS)/spare.%: | $(SPARE_TOP_START_STAMP)
	$(call check_inputs,$(TOP_SPARE_INPUTS))
	rm -rf $(TOP_STAMPS)/spare.* $(TOP_SPARED) $(TOP_SPARE_VIEWS) $(TOP_SPARE_RESULTS) $(TOP_BUILD)/reports/spare_*
	mkdir -p $(TOP_SPARE_RESULTS) $(TOP_BUILD)/reports
	SPARE_IN_ODB=$(SPARE_TOP_START_RESULTS)/6_final.odb SPARE_GRID=$(abspath $(SPARE_TOP_GRID)) \
	SPARE_OUT_ODB=$(TOP_SPARE_RESULTS)/spare_1_pool.odb SPARE_REPORT=$(abspath $(TOP_BUILD)/reports/spare_pool.rpt) \
		$(TOP_SPARE_ORFS) run RUN_SCRIPT=$(abspath flow/common/spare_pool.tcl) RUN_LOG_NAME_STEM=spare_1_pool
	SPARE_IN_ODB=$(TOP_SPARE_RESULTS)/spare_1_pool.odb SPARE_SDC=$(SPARE_TOP_START_RESULTS)/6_final.sdc \
	SPARE_OUT_ODB=$(TOP_SPARE_RESULTS)/5_2_route.odb SPARE_TIE_LAYERS=$(SPARE_TIE_LAYERS) \
		$(TOP_SPARE_ORFS) run RUN_SCRIPT=$(abspath tools/spare_route.tcl) RUN_LOG_NAME_STEM=spare_2_route
	cp $(SPARE_TOP_START_RESULTS)/6_final.sdc $(TOP_SPARE_RESULTS)/5_1_grt.sdc
	$(TOP_SPARE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(TOP_SPARE_ORFS) do-gds
	$(GDS_CELLS_RUN) --block $(TILE_SPARED)/$(TILE).gds --in $(TOP_SPARE_RESULTS)/6_final.gds \
		--out $(TOP_SPARE_RESULTS)/6_final.gds --top $(TOP) > $(TOP_BUILD)/reports/spare_gds_cells.log 2>&1 || \
		{ tail -5 $(TOP_BUILD)/reports/spare_gds_cells.log; exit 1; }
	tail -1 $(TOP_BUILD)/reports/spare_gds_cells.log
	$(TOP_SPARE_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) \
		RUN_LOG_NAME_STEM=spare_final_report TOP_STAGE=spare_final TOP_STAGE_ODB=6_final.odb \
		TOP_STAGE_SDC=6_final.sdc TOP_STAGE_PARASITICS=extraction TOP_REPORTS=$(abspath $(TOP_BUILD)/reports) \
		TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))
	mkdir -p $(TOP_SPARED)
	cp $(TOP_SPARE_RESULTS)/6_final.def $(TOP_SPARED)/$(TOP).def
	cp $(TOP_SPARE_RESULTS)/6_final.gds $(TOP_SPARED)/$(TOP).gds
	cp $(TOP_SPARE_RESULTS)/6_final.v $(TOP_SPARED)/$(TOP).v
	cp $(TOP_SPARE_RESULTS)/6_final.sdc $(TOP_SPARED)/$(TOP).sdc
	cp $(SPARE_TOP_START_CHAINS) $(TOP_SPARED)/scan_chains.rpt
	echo $* > $@

# The abstract of the spared top takes seconds, so it is written again on every call.
top-spare-views: $(TOP_SPARE_STAMP)
	$(TOP_SPARE_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=7_views \
		TOP_VIEWS=$(abspath $(TOP_SPARE_VIEWS))

# The start check must fail on a start that differs: here the tile's DEF with one cell moved by a site.
spare-start-check-bad: | $(TILE_FINAL_STAMP)
	mkdir -p $(BUILD)/spare-start-bad
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; done = 1 } 1' \
		$(TILE_FINAL)/$(TILE).def > $(BUILD)/spare-start-bad/$(TILE).def
	@if python3 scripts/release_check.py --record $(SPARE_START_RECORD) --level $(SPARE_TILE_NAME) \
		$(subst $(TILE_FINAL)/$(TILE).def,$(BUILD)/spare-start-bad/$(TILE).def,$(SPARE_TILE_START_FILES)) \
		> $(BUILD)/spare-start-bad/start_check.log 2>&1 || ! grep -q DIFFERS $(BUILD)/spare-start-bad/start_check.log; then \
		echo "spare start check: the moved cell was not caught as a difference"; exit 1; \
	else \
		grep -E 'DIFFERS|FAIL' $(BUILD)/spare-start-bad/start_check.log; \
		echo "spare start check: the moved cell fails as it must"; \
	fi

.PHONY: tile-spare-start tile-spare tile-spare-views top-spare top-spare-views spare-start-check-bad

# HAND-OFF
# The hand-off's level template (mk/handoff.mk) reads the spared layouts under these prefixes.
SPARETILE_FINAL := $(TILE_SPARED)
SPARETILE_RESULTS := $(TILE_SPARE_RESULTS)
SPARETILE_FINAL_STAMP := $(TILE_SPARE_STAMP)
SPARETILE_ORFS = $(TILE_SPARE_ORFS)
SPARETILE_HANDOFF_SETTINGS = $(TILE_HANDOFF_SETTINGS)
SPARETILE_HANDOFF_EXTRA = $(TILE_HANDOFF_EXTRA)
SPARETILE_HANDOFF_STAGES = $(TILE_SPARE_STAMP) $(TILE_SPARE_VIEWS_STAMP)
SPARETOP_FINAL := $(TOP_SPARED)
SPARETOP_RESULTS := $(TOP_SPARE_RESULTS)
SPARETOP_FINAL_STAMP := $(TOP_SPARE_STAMP)
SPARETOP_ORFS = $(TOP_SPARE_ORFS)
SPARETOP_HANDOFF_SETTINGS = $(TOP_HANDOFF_SETTINGS)
SPARETOP_HANDOFF_EXTRA = $(TOP_HANDOFF_EXTRA)
SPARETOP_HANDOFF_STAGES = $(TOP_SPARE_STAMP)
