# HAND-OFF VIEWS
# One folder a level under $(HANDOFF), in the grade's build folder, for chip integration. Layout,
# abstract and Liberty are copied from the flow's stages. Netlists, SPEF and SDC are written from
# the final database in sessions of the router, one corner or one mode a session. The stages are
# order-only prerequisites, so a hand-off never redoes a stage that is up to date. An input that
# its stage should have left and did not fails the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_CLOCK_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_FLAT_RUNS := func.SS shift.SS func.FF shift.FF
HANDOFF_FLAT := $(TARGETS)/flat

# Each session takes one thread, and make -j runs them side by side. The stages' thread count is
# part of their hashes and stays as it is.
HANDOFF_THREADS := 1

# Liberty of each corner at the top: the kit's cells, the memories' typical view and the tile's view
# of that corner. The tile's config gives its own lists. The kit's and memories' lists are left to the
# flow's make to expand.
TILE_HANDOFF_SETTINGS := NUM_CORES=$(HANDOFF_THREADS)
TOP_HANDOFF_SETTINGS := NUM_CORES=$(HANDOFF_THREADS) \
	SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TOP_TILE_VIEWS))/$(TILE)_SS.lib' \
	TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TOP_TILE_VIEWS))/$(TILE)_TT.lib' \
	FF_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TOP_TILE_VIEWS))/$(TILE)_FF.lib'

# Each level's mode constraints, as the grade names them
TILE_HANDOFF_SDC_STEM := $(patsubst %_func.sdc,%,$(TILE_FUNC_SDC))
TOP_HANDOFF_SDC_STEM := $(patsubst %_func.sdc,%,$(TOP_FUNC_SDC))

# The stages whose final layout is the top's hand-off: PATCH, release 1.2's ECO, at 800 MHz, and TOP,
# the stages' own full layout, for a grade that builds the top afresh.
HANDOFF_TOP_STAGES ?= PATCH

# A flat timing log counts only if it is there and passed.
handoff_flat_check = @grep -q '^FLAT .* PASS$$' $(1) || { echo "$(1): missing, or flat timing did not pass"; exit 1; }

# LEVEL TEMPLATE
# $(1) the level's design name, $(2) the prefix of its stages' make variables (TILE, TOP or PATCH),
# $(3) that of its constraints (TILE or TOP).
define handoff_level
$(1)_HANDOFF := $$(HANDOFF)/$(1)
$(1)_HANDOFF_SPEF := $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef)
$(1)_HANDOFF_SDC := $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1)_$$(mode).sdc)
$(1)_HANDOFF_CLOCKS := $$(foreach corner,$$(HANDOFF_CLOCK_CORNERS),$$($(1)_HANDOFF)/$(1)_clocks_$$(corner).rpt)
$(1)_HANDOFF_FLAT := $$(foreach run,$$(HANDOFF_FLAT_RUNS),$$($(1)_HANDOFF)/flat/$$(run).log)
$(1)_HANDOFF_FILES = $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).lef \
	$$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).pg.v \
	$$($(1)_HANDOFF_SPEF) $$($(1)_HANDOFF_SDC) $$($(1)_HANDOFF_CLOCKS) $$($(1)_HANDOFF_FLAT) \
	$$($(2)_HANDOFF_EXTRA)

$$($(2)_FINAL)/$(1).gds $$($(2)_RESULTS)/6_final.odb: | $$($(2)_FINAL_STAMP)
	test -s $$@

$$($(1)_HANDOFF)/$(1).gds: $$($(2)_FINAL)/$(1).gds | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1)_%.spef: $$($(2)_RESULTS)/6_final.odb scripts/handoff_parasitics.tcl | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)/logs
	rm -f $$@
	$$($(2)_ORFS) run RUN_SCRIPT=$$(abspath scripts/handoff_parasitics.tcl) RUN_LOG_NAME_STEM=8_handoff_spef_$$* \
		CORNERS=$$* HANDOFF_DIR=$$(abspath $$(@D)) $$($(2)_HANDOFF_SETTINGS) > $$(@D)/logs/spef_$$*.log 2>&1 || \
		{ tail -20 $$(@D)/logs/spef_$$*.log; exit 1; }
	test -s $$@

# The func session also writes both netlists.
$$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_HANDOFF)/$(1)_SS.spef $$($(2)_RESULTS)/6_final.odb scripts/handoff_constraints.tcl \
		$$($(3)_HANDOFF_SDC_STEM)_%.sdc | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)/logs
	rm -f $$@ $$(if $$(filter func,$$*),$$(@D)/$(1).v $$(@D)/$(1).pg.v)
	$$($(2)_ORFS) run RUN_SCRIPT=$$(abspath scripts/handoff_constraints.tcl) RUN_LOG_NAME_STEM=8_handoff_sdc_$$* \
		CORNERS=SS HANDOFF_DIR=$$(abspath $$(@D)) HANDOFF_MODE=$$* HANDOFF_SDC=$$($(3)_HANDOFF_SDC_STEM)_$$*.sdc \
		HANDOFF_SPEF=$$(abspath $$<) HANDOFF_NETLISTS=$$(if $$(filter func,$$*),1,0) $$($(2)_HANDOFF_SETTINGS) \
		> $$(@D)/logs/sdc_$$*.log 2>&1 || { tail -20 $$(@D)/logs/sdc_$$*.log; exit 1; }
	grep '^handoff ' $$(@D)/logs/sdc_$$*.log
	test -s $$@

$$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).pg.v: $$($(1)_HANDOFF)/$(1)_func.sdc
	test -s $$@

# INSERTION DELAY AND SKEW
$$($(1)_HANDOFF)/$(1)_clocks_%.rpt: $$($(1)_HANDOFF)/$(1)_%.spef $$($(2)_RESULTS)/6_final.odb scripts/clock_report.tcl \
		$$($(3)_HANDOFF_SDC_STEM)_func.sdc | $$($(2)_FINAL_STAMP)
	mkdir -p $$(@D)/logs
	rm -f $$@
	$$($(2)_ORFS) run RUN_SCRIPT=$$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=8_handoff_clocks_$$* \
		CORNERS=$$* CLOCK_SPEF=$$(abspath $$<) CLOCK_SDC=$$($(3)_HANDOFF_SDC_STEM)_func.sdc \
		CLOCK_REPORT=$$(abspath $$@) $$($(2)_HANDOFF_SETTINGS) > $$(@D)/logs/clocks_$$*.log 2>&1 || \
		{ tail -20 $$(@D)/logs/clocks_$$*.log; exit 1; }
	cat $$@

# FLAT TIMING ACROSS THE TILE EDGE
# Copied on every call from the own targets' run (make flat-timing), which reads the sign-off runs'
# netlists and parasitics. Its rule is always redone, so it is no prerequisite here.
$$($(1)_HANDOFF)/flat/%.log: FORCE
	$$(call handoff_flat_check,$$(HANDOFF_FLAT)/$$*.log)
	mkdir -p $$(@D)
	cp $$(HANDOFF_FLAT)/$$*.log $$@

# MANIFEST
# The commit and state of the work tree, the stamps of the stages read, and each file's size and hash.
$$($(1)_HANDOFF)/MANIFEST.txt: $$($(1)_HANDOFF_FILES)
	{ echo "level $(1)"; \
	  echo "grade $$(GRADE)"; \
	  echo "commit $$$$(git rev-parse HEAD)"; \
	  if [ -z "$$$$(git status --porcelain)" ]; then echo "work tree clean"; \
	  else echo "work tree changed:"; git status --porcelain | sed 's/^/  /'; fi; \
	  echo "stages $$(notdir $$($(2)_HANDOFF_STAGES))"; \
	  echo "written $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; \
	  cd $$(@D) && find . -type f ! -name 'MANIFEST.txt*' ! -path './logs/*' | sort | \
	    while read file; do echo "$$$$(sha256sum $$$$file | cut -d' ' -f1) $$$$(stat -c %s $$$$file) $$$${file#./}"; done; \
	} > $$@.tmp
	mv $$@.tmp $$@
	cat $$@
endef

# TILE
# The tile adds its Liberty views.
TILE_HANDOFF_EXTRA := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE)/$(TILE)_$(corner).lib)
TILE_HANDOFF_STAGES := $(TILE_FINAL_STAMP) $(TILE_VIEWS_STAMP)
$(eval $(call handoff_level,$(TILE),TILE,TILE))

$(TILE_VIEWS)/$(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib): \
		| $(TILE_VIEWS_STAMP)
	test -s $@

$($(TILE)_HANDOFF)/$(TILE).lef: $(TILE_VIEWS)/$(TILE).lef | $(TILE_VIEWS_STAMP)
	mkdir -p $(@D)
	cp $< $@

$($(TILE)_HANDOFF)/$(TILE)_%.lib: $(TILE_VIEWS)/$(TILE)_%.lib | $(TILE_VIEWS_STAMP)
	mkdir -p $(@D)
	cp $< $@

# TOP
# At 800 MHz the top's hand-off is the layout of its release 1.2 ECO, whose stages and flow variant
# the level template reads under the prefix PATCH; another grade's is the stages' own final layout.
# The top adds the bump list and the feed points, which the ECO leaves as they are. Its abstract
# comes from the script of top-views, written straight into the hand-off folder.
PATCH_ORFS = $(TOP_PATCH_ORFS)
PATCH_HANDOFF_SETTINGS = $(TOP_HANDOFF_SETTINGS)
TOP_HANDOFF_EXTRA := $(HANDOFF)/$(TOP)/$(TOP).bumps.txt $(HANDOFF)/$(TOP)/$(TOP).power_sources.toml
PATCH_HANDOFF_EXTRA := $(TOP_HANDOFF_EXTRA)
TOP_HANDOFF_STAGES := $(TOP_FINAL_STAMP)
PATCH_HANDOFF_STAGES := $(PATCH_FINAL_STAMP)
HANDOFF_TOP_RESULTS := $($(HANDOFF_TOP_STAGES)_RESULTS)
HANDOFF_TOP_FINAL := $($(HANDOFF_TOP_STAGES)_FINAL)
HANDOFF_TOP_FINAL_STAMP := $($(HANDOFF_TOP_STAGES)_FINAL_STAMP)
$(eval $(call handoff_level,$(TOP),$(HANDOFF_TOP_STAGES),TOP))

$($(TOP)_HANDOFF)/$(TOP).lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TOP_FLOW)/views.tcl | $(HANDOFF_TOP_FINAL_STAMP)
	mkdir -p $(@D)/logs
	rm -f $@
	$($(HANDOFF_TOP_STAGES)_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=8_handoff_lef \
		TOP_VIEWS=$(abspath $(@D)) $(TOP_HANDOFF_SETTINGS) > $(@D)/logs/lef.log 2>&1 || \
		{ tail -20 $(@D)/logs/lef.log; exit 1; }
	test -s $@

$(TOP_BUILD)/power/$(TOP).bumps.txt $(TOP_BUILD)/power/$(TOP).power_sources.toml: | $(TOP_FINAL_STAMP)
	test -s $@

$($(TOP)_HANDOFF)/$(TOP).bumps.txt: $(TOP_BUILD)/power/$(TOP).bumps.txt | $(TOP_FINAL_STAMP)
	mkdir -p $(@D)
	cp $< $@

$($(TOP)_HANDOFF)/$(TOP).power_sources.toml: $(TOP_BUILD)/power/$(TOP).power_sources.toml | $(TOP_FINAL_STAMP)
	mkdir -p $(@D)
	cp $< $@

handoff-tile: $($(TILE)_HANDOFF)/MANIFEST.txt
handoff-top: $($(TOP)_HANDOFF)/MANIFEST.txt
handoff: handoff-tile handoff-top
	@find $(HANDOFF)/$(TILE) $(HANDOFF)/$(TOP) -type f ! -path '*/logs/*' -printf '%12s  %p\n' | sort -k2

# BAD INPUT
# The clock report on the tile with the parasitics missing must fail.
HANDOFF_BAD := $(HANDOFF)/bad

clock-report-bad: | $(TILE_FINAL_STAMP)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=8_handoff_clocks_bad \
		$(TILE_HANDOFF_SETTINGS) CORNERS=SS CLOCK_SPEF=$(abspath $(HANDOFF_BAD))/missing.spef \
		CLOCK_SDC=$(TILE_HANDOFF_SDC_STEM)_func.sdc \
		CLOCK_REPORT=$(abspath $(HANDOFF_BAD))/clocks.rpt > $(HANDOFF_BAD)/clocks.log 2>&1; status=$$?; \
	grep 'no parasitics' $(HANDOFF_BAD)/clocks.log | head -1; \
	if [ $$status -ne 0 ] && [ ! -e $(HANDOFF_BAD)/clocks.rpt ]; then \
		echo "clock report: the missing parasitics fail as they must"; \
	else \
		echo "clock report: the missing parasitics were not caught"; exit 1; \
	fi

.PHONY: handoff handoff-tile handoff-top clock-report-bad
