# SPARE CHECK
# The project's own check of each level's spare cell pool (Begonia-CSC specification, section Spare
# cells): the final database by a flow script (flow/common/spare_check.tcl), and the DEF, netlist and
# scan chains of the same layout by scripts/spare_check.py. A level passes when both parts end with
# exit 0 and no check failed. The Makefile includes this file after mk/spare.mk, whose stamps,
# folders and grids it reads.
SPARE_CHECK := $(BUILD)/spare_check
SPARE_CHECK_THREADS := 4
SPARE_TILE_RADIUS_UM := 20
SPARE_TOP_RADIUS_UM := 30
SPARE_TILE_SHARE_MAX := 0.5
SPARE_TOP_SHARE_MAX := none

# Runs both parts on one layout into folder $(1): $(2) the level's flow make, $(3) database, $(4) SDC,
# $(5) DEF, $(6) netlist, $(7) chain report, $(8) grid, $(9) coverage bar, $(10) area share bar,
# and optionally $(11) a change's list of the spares that it uses, which are then checked as used
# and the others as the pool. Each part's exit code is kept beside its log.
define spare_check_run
	rm -rf $(1)
	mkdir -p $(1)
	SPARE_CHECK_ODB=$(abspath $(3)) SPARE_CHECK_SDC=$(abspath $(4)) SPARE_GRID=$(abspath $(8)) \
	SPARE_RADIUS_UM=$(strip $(9)) SPARE_SHARE_MAX=$(strip $(10)) SPARE_USED=$(if $(strip $(11)),$(abspath $(11))) \
		$(2) NUM_CORES=$(SPARE_CHECK_THREADS) run RUN_SCRIPT=$(abspath flow/common/spare_check.tcl) \
		RUN_LOG_NAME_STEM=spare_check > $(1)/database.log 2>&1; echo $$? > $(1)/database.exit
	python3 scripts/spare_check.py --def $(5) --netlist $(6) --chains $(7) --grid $(8) \
		$(if $(strip $(11)),--used $(strip $(11))) > $(1)/layout.log 2>&1; echo $$? > $(1)/layout.exit
endef

# Prints the figures and results of folder $(1) under name $(2), and fails unless both parts passed.
define spare_check_verdict
	@grep -h '^SPARE \|^PASS \|^FAIL \|^Error\|ERROR' $(1)/database.log $(1)/layout.log || true
	@if [ "$$(cat $(1)/database.exit)" = 0 ] && [ "$$(cat $(1)/layout.exit)" = 0 ] && \
		grep -q '^spare check: [1-9][0-9]* passed, 0 failed' $(1)/database.log && \
		grep -q '^spare check: [1-9][0-9]* passed, 0 failed' $(1)/layout.log; then \
		echo "SPARE CHECK $(2) PASS"; \
	else \
		echo "SPARE CHECK $(2) FAIL (exit $$(cat $(1)/database.exit) database, $$(cat $(1)/layout.exit) layout)"; \
		exit 1; \
	fi
endef

tile-spare-check: | $(TILE_SPARE_STAMP)
	$(call spare_check_run,$(SPARE_CHECK)/$(SPARE_TILE_NAME),$(TILE_SPARE_ORFS),$(TILE_SPARE_RESULTS)/6_final.odb,\
		$(TILE_SPARE_RESULTS)/6_final.sdc,$(TILE_SPARED)/$(TILE).def,$(TILE_SPARED)/$(TILE).v,\
		$(TILE_SPARED)/scan_chains.rpt,$(SPARE_TILE_GRID),$(SPARE_TILE_RADIUS_UM),$(SPARE_TILE_SHARE_MAX))
	$(call spare_check_verdict,$(SPARE_CHECK)/$(SPARE_TILE_NAME),$(SPARE_TILE_NAME))

top-spare-check: | $(TOP_SPARE_STAMP)
	$(call spare_check_run,$(SPARE_CHECK)/$(SPARE_TOP_NAME),$(TOP_SPARE_ORFS),$(TOP_SPARE_RESULTS)/6_final.odb,\
		$(TOP_SPARE_RESULTS)/6_final.sdc,$(TOP_SPARED)/$(TOP).def,$(TOP_SPARED)/$(TOP).v,\
		$(TOP_SPARED)/scan_chains.rpt,$(SPARE_TOP_GRID),$(SPARE_TOP_RADIUS_UM),$(SPARE_TOP_SHARE_MAX))
	$(call spare_check_verdict,$(SPARE_CHECK)/$(SPARE_TOP_NAME),$(SPARE_TOP_NAME))

# Both levels run to their end even where one fails.
spare-check:
	$(MAKE) --no-print-directory --keep-going tile-spare-check top-spare-check GRADE=$(GRADE)

# BAD INPUTS
# Copies of the tile's final layout, each with faults of the pool, must fail, each with the named
# checks failing in both parts: one group removed, one spare input left unconnected, and a fault for
# each other check (flow/common/spare_bad.tcl) with a spare added to the chain report, a tie wire
# moved to M5 in the DEF and the coverage and area bars tightened. SPARE_BAD_LEVEL=top runs them at
# the top.
SPARE_BAD_LEVEL ?= tile
SPARE_BAD_GROUP ?= 02
SPARE_BAD := $(SPARE_CHECK)/bad-$(SPARE_BAD_LEVEL)
ifeq ($(SPARE_BAD_LEVEL),top)
SPARE_BAD_ORFS = $(TOP_SPARE_ORFS)
SPARE_BAD_RESULTS = $(TOP_SPARE_RESULTS)
SPARE_BAD_SPARED = $(TOP_SPARED)
SPARE_BAD_GRID = $(SPARE_TOP_GRID)
SPARE_BAD_RADIUS_UM = $(SPARE_TOP_RADIUS_UM)
SPARE_BAD_SHARE_MAX = $(SPARE_TOP_SHARE_MAX)
SPARE_BAD_STAMP := $(TOP_SPARE_STAMP)
else
SPARE_BAD_ORFS = $(TILE_SPARE_ORFS)
SPARE_BAD_RESULTS = $(TILE_SPARE_RESULTS)
SPARE_BAD_SPARED = $(TILE_SPARED)
SPARE_BAD_GRID = $(SPARE_TILE_GRID)
SPARE_BAD_RADIUS_UM = $(SPARE_TILE_RADIUS_UM)
SPARE_BAD_SHARE_MAX = $(SPARE_TILE_SHARE_MAX)
SPARE_BAD_STAMP := $(TILE_SPARE_STAMP)
endif

# Checks that must fail in each part, by case
SPARE_BAD_EXPECT_group_database := groups
SPARE_BAD_EXPECT_group_layout := groups
SPARE_BAD_EXPECT_input_database := inputs on tie nets
SPARE_BAD_EXPECT_input_layout := inputs on tie nets
SPARE_BAD_EXPECT_others_database := cells|masters|inputs on tie nets|tie nets|outputs unloaded|fixed|dont_touch|clock nets|unclocked registers|area share|coverage centre|coverage DFF
SPARE_BAD_EXPECT_others_layout := groups|fixed|inputs on tie nets|outputs unloaded|tie layers|scan chains

# Writes the bad copy of case $(1) and runs the check on it.
define spare_bad_case
	SPARE_BAD_IN_ODB=$(SPARE_BAD_RESULTS)/6_final.odb SPARE_BAD_CASE=$(1) SPARE_BAD_GROUP=$(SPARE_BAD_GROUP) \
	SPARE_BAD_OUT=$(abspath $(SPARE_BAD)/$(1)) \
		$(SPARE_BAD_ORFS) NUM_CORES=$(SPARE_CHECK_THREADS) run RUN_SCRIPT=$(abspath flow/common/spare_bad.tcl) \
		RUN_LOG_NAME_STEM=spare_bad_$(1) > $(SPARE_BAD)/$(1).log 2>&1 || { tail -5 $(SPARE_BAD)/$(1).log; exit 1; }
	cp $(SPARE_BAD_SPARED)/scan_chains.rpt $(SPARE_BAD)/$(1)/scan_chains.rpt
	$(if $(filter others,$(1)), \
		echo "0 spare_g$(SPARE_BAD_GROUP)_DFF1" >> $(SPARE_BAD)/$(1)/scan_chains.rpt && \
		awk '/^    - spare_g$(SPARE_BAD_GROUP)_lo / { net = 1 } net && !done && / M2 / { sub(/ M2 /, " M5 "); done = 1 } \
			/;$$/ { net = 0 } { print }' $(SPARE_BAD)/$(1)/bad.def > $(SPARE_BAD)/$(1)/bad_m5.def && \
		mv $(SPARE_BAD)/$(1)/bad_m5.def $(SPARE_BAD)/$(1)/bad.def)
	$(call spare_check_run,$(SPARE_BAD)/$(1)/check,$(SPARE_BAD_ORFS),$(SPARE_BAD)/$(1)/bad.odb,\
		$(SPARE_BAD_RESULTS)/6_final.sdc,$(SPARE_BAD)/$(1)/bad.def,$(SPARE_BAD)/$(1)/bad.v,\
		$(SPARE_BAD)/$(1)/scan_chains.rpt,$(SPARE_BAD_GRID),$(if $(filter others,$(1)),5,$(SPARE_BAD_RADIUS_UM)),\
		$(if $(filter others,$(1)),0.1,$(SPARE_BAD_SHARE_MAX)))
endef

# Passes when both parts of case $(1) failed, each with every check expected of it.
define spare_bad_verdict
	@grep -h '^FAIL ' $(SPARE_BAD)/$(1)/check/database.log $(SPARE_BAD)/$(1)/check/layout.log | cut -c1-160 || true
	@missed=""; \
	for part in database layout; do \
		expected="$(SPARE_BAD_EXPECT_$(1)_database)"; \
		test $$part = layout && expected="$(SPARE_BAD_EXPECT_$(1)_layout)"; \
		test "$$(cat $(SPARE_BAD)/$(1)/check/$$part.exit)" != 0 || missed="$$missed $$part:exit"; \
		for name in $$(echo "$$expected" | tr ' |' '~ '); do \
			grep -q "^FAIL  $$(echo $$name | tr '~' ' '):" $(SPARE_BAD)/$(1)/check/$$part.log || \
				missed="$$missed $$part:$$name"; \
		done; \
	done; \
	if [ -z "$$missed" ]; then \
		echo "SPARE CHECK BAD INPUT $(1) PASS: caught in both parts"; \
	else \
		echo "SPARE CHECK BAD INPUT $(1) FAIL: not caught$$missed"; exit 1; \
	fi
endef

spare-check-bad-%: | $(SPARE_BAD_STAMP)
	mkdir -p $(SPARE_BAD)
	$(call spare_bad_case,$*)
	$(call spare_bad_verdict,$*)

spare-check-bad:
	$(MAKE) --no-print-directory --keep-going spare-check-bad-group spare-check-bad-input spare-check-bad-others \
		GRADE=$(GRADE) SPARE_BAD_LEVEL=$(SPARE_BAD_LEVEL)

.PHONY: tile-spare-check top-spare-check spare-check spare-check-bad
