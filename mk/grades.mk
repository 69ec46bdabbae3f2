# RELEASE RECORD
# A build of either grade must equal the release's record: both levels' netlists, DEFs and parasitics
# by their checksums, the GDS streams by theirs with the dates zeroed, and their figures, then the
# stuck-at patterns: the STIL's checksum and the coverage report's figures (mk/atpg.mk). The record
# keys each level by its sign-off name, so it holds both grades. Release 1.7's levels are the spared
# tile, release 1.4's, and the spared top, a full layout of its own. release-check-previous compares
# the tile alone with release 1.6's record.
RELEASE_RECORD ?= eco/release-1.7/record.txt
PREVIOUS_RECORD ?= eco/release-1.6/record.txt
RELEASE_SOURCE ?= a clean build of commit $(shell git rev-parse --short HEAD)
ifeq ($(GRADE),800)
RELEASE_TOP_NAME := $(TOP)
else
RELEASE_TOP_NAME := $(TOP)_$(GRADE)
endif

tile_release_level = --level $(SPARE_TILE_NAME) $(TILE_SPARED)/$(TILE).v $(TILE_SPARED)/$(TILE).def \
		$(TILE_SPARE_RESULTS)/6_final.spef $(TILE_SPARED)/$(TILE).gds $(TILE_BUILD)/reports/spare_final_summary.rpt
release_levels = $(tile_release_level) \
	--level $(RELEASE_TOP_NAME) $(TOP_SPARED)/$(TOP).v $(TOP_SPARED)/$(TOP).def \
		$(TOP_SPARE_RESULTS)/6_final.spef $(TOP_SPARED)/$(TOP).gds $(TOP_BUILD)/reports/spare_final_summary.rpt
release_patterns = python3 scripts/release_patterns.py --record $(RELEASE_RECORD) --name $(RELEASE_TOP_NAME) \
	--stil $(1) --report $(ATPG_DIR)/report.txt

release-check: $(TILE_SPARE_STAMP) $(TOP_SPARE_STAMP)
	python3 scripts/release_check.py --record $(RELEASE_RECORD) $(release_levels)
	$(call release_patterns,$(ATPG_DIR)/$(ATPG_NAME).stil)

release-check-previous: $(TILE_SPARE_STAMP)
	python3 scripts/release_check.py --record $(PREVIOUS_RECORD) $(tile_release_level)

# Writes the grade's levels into the record, keeping the other grade's.
release-record: $(TILE_SPARE_STAMP) $(TOP_SPARE_STAMP)
	mkdir -p $(dir $(RELEASE_RECORD))
	python3 scripts/release_check.py --record $(RELEASE_RECORD) --write "$(RELEASE_SOURCE)" $(release_levels)
	$(call release_patterns,$(ATPG_DIR)/$(ATPG_NAME).stil) --write "$(RELEASE_SOURCE)"

# The check must fail on a build that differs: here the top's DEF with one cell moved by a site.
release-check-bad: $(TILE_SPARE_STAMP) $(TOP_SPARE_STAMP)
	mkdir -p $(BUILD)/release-bad
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; done = 1 } 1' \
		$(TOP_SPARED)/$(TOP).def > $(BUILD)/release-bad/$(TOP).def
	@if python3 scripts/release_check.py --record $(RELEASE_RECORD) \
		$(subst $(TOP_SPARED)/$(TOP).def,$(BUILD)/release-bad/$(TOP).def,$(release_levels)) \
		> $(BUILD)/release-bad/release_check.log 2>&1 || ! grep -q DIFFERS $(BUILD)/release-bad/release_check.log; then \
		echo "release check: the moved cell was not caught as a difference"; exit 1; \
	else \
		grep -E 'DIFFERS|FAIL' $(BUILD)/release-bad/release_check.log; \
		echo "release check: the moved cell fails as it must"; \
	fi

# The check must fail on patterns that differ: here the STIL with one expected bit of the first
# unload turned over.
release-check-bad-patterns: $(TILE_SPARE_STAMP) $(TOP_SPARE_STAMP)
	mkdir -p $(BUILD)/release-bad
	awk '!done && /"scan_out\[0\]" = [LHX]*[LH]/ { sub(/H/, "x"); sub(/L/, "H"); sub(/x/, "L"); done = 1 } 1' \
		$(ATPG_DIR)/$(ATPG_NAME).stil > $(BUILD)/release-bad/$(ATPG_NAME).stil
	@! cmp -s $(ATPG_DIR)/$(ATPG_NAME).stil $(BUILD)/release-bad/$(ATPG_NAME).stil || { echo "the copy did not change"; exit 1; }
	@if $(call release_patterns,$(BUILD)/release-bad/$(ATPG_NAME).stil) \
		> $(BUILD)/release-bad/release_check_patterns.log 2>&1 || ! grep -q 'stil_sha256.*DIFFERS' $(BUILD)/release-bad/release_check_patterns.log; then \
		echo "release check: the changed STIL was not caught as a difference"; exit 1; \
	else \
		grep -E 'DIFFERS|FAIL' $(BUILD)/release-bad/release_check_patterns.log; \
		echo "release check: the changed STIL fails as it must"; \
	fi

# Both levels' GDS streams XORed with those of another build of the same grade:
# make release-xor RELEASE_REFERENCE=BUILD_FOLDER.
release-xor: $(TILE_SPARE_STAMP) $(TOP_SPARE_STAMP)
	@test -n "$(RELEASE_REFERENCE)" || { echo "RELEASE_REFERENCE names no build folder"; exit 1; }
	$(PYTHON_EXE) scripts/gds_xor.py --built $(TILE_SPARED)/$(TILE).gds \
		--reference $(RELEASE_REFERENCE)/$(TILE)/spared/$(TILE).gds --top $(TILE)
	$(PYTHON_EXE) scripts/gds_xor.py --built $(TOP_SPARED)/$(TOP).gds \
		--reference $(RELEASE_REFERENCE)/$(TOP)/spared/$(TOP).gds --top $(TOP)

# CONSTRAINTS AT 800 MHZ
# The 800 MHz mode files must constrain each level's synthesized design exactly as release 1.2's own
# constraint files did. Each file's constraints, as the timer writes them back, are compared with the
# checksums in the record, which make constraints-record wrote from release 1.2's files.
# CONSTRAINTS_GRADE replaces the 800 MHz grade file, for the bad input.
CONSTRAINTS_RECORD := eco/release-1.2/constraints.txt
CONSTRAINTS_CHECK ?= $(BUILD)/constraints
CONSTRAINTS_GRADE ?= constraints/grade_800.sdc
TILE_MODE_FILES := csc_tile csc_tile_func csc_tile_shift csc_tile_views
TOP_MODE_FILES := begonia_csc begonia_csc_func begonia_csc_shift

# Writes file $(2)'s constraints on level $(1) and appends its checksum and line count to the listing.
define constraints_write
	sed 's|constraints/grade_800.sdc|$(CONSTRAINTS_GRADE)|' constraints/$(2).sdc > $(CONSTRAINTS_CHECK)/$(2).sdc
	$($(1)_ORFS) run RUN_SCRIPT=$(abspath scripts/write_constraints.tcl) RUN_LOG_NAME_STEM=constraints_$(2) \
		CONSTRAINTS_SDC=$(abspath $(CONSTRAINTS_CHECK)/$(2).sdc) \
		CONSTRAINTS_OUT=$(abspath $(CONSTRAINTS_CHECK)/$(2)_out.sdc) > $(CONSTRAINTS_CHECK)/$(2).log 2>&1
	@test -s $(CONSTRAINTS_CHECK)/$(2)_out.sdc || { tail -5 $(CONSTRAINTS_CHECK)/$(2).log; exit 1; }
	echo "constraints/$(2).sdc $$(sha256sum < $(CONSTRAINTS_CHECK)/$(2)_out.sdc | cut -c1-64) \
		$$(grep -c . $(CONSTRAINTS_CHECK)/$(2)_out.sdc)" >> $(CONSTRAINTS_CHECK)/listing.txt

endef

constraints-listing: $(TILE_SYNTH_STAMP) $(TOP_SYNTH_STAMP)
	@test "$(GRADE)" = 800 || { echo "the constraints record holds the 800 MHz grade only"; exit 1; }
	rm -rf $(CONSTRAINTS_CHECK)
	mkdir -p $(CONSTRAINTS_CHECK)
	$(foreach file,$(TILE_MODE_FILES),$(call constraints_write,TILE,$(file)))
	$(foreach file,$(TOP_MODE_FILES),$(call constraints_write,TOP,$(file)))

constraints-record: constraints-listing
	{ echo "# Written by make constraints-record at commit $$(git rev-parse --short HEAD): each 800 MHz mode file's"; \
	  echo "# constraints on the synthesized design as the timer writes them back (sha256, lines)."; \
	  cat $(CONSTRAINTS_CHECK)/listing.txt; } > $(CONSTRAINTS_RECORD)

constraints-check: constraints-listing
	grep -v '^#' $(CONSTRAINTS_RECORD) > $(CONSTRAINTS_CHECK)/record.txt
	@if diff $(CONSTRAINTS_CHECK)/record.txt $(CONSTRAINTS_CHECK)/listing.txt > $(CONSTRAINTS_CHECK)/listing.diff; then \
		sed 's/^/constraints equal: /' $(CONSTRAINTS_CHECK)/listing.txt; \
	else \
		cat $(CONSTRAINTS_CHECK)/listing.diff; echo "constraints check: DIFFER from $(CONSTRAINTS_RECORD)"; exit 1; \
	fi

# The check must fail on grade values that differ: here a compute period of 1,251 ps.
constraints-check-bad:
	mkdir -p $(BUILD)/constraints-bad
	sed 's/^set clk_period 1250$$/set clk_period 1251/' constraints/grade_800.sdc > $(BUILD)/constraints-bad/grade_800.sdc
	@if $(MAKE) --no-print-directory constraints-check CONSTRAINTS_GRADE=$(BUILD)/constraints-bad/grade_800.sdc \
		CONSTRAINTS_CHECK=$(BUILD)/constraints-bad/check > $(BUILD)/constraints-bad/check.log 2>&1; then \
		echo "constraints check: a period of 1,251 ps was not caught"; exit 1; \
	else \
		grep -E 'DIFFER' $(BUILD)/constraints-bad/check.log; \
		echo "constraints check: a period of 1,251 ps fails as it must"; \
	fi

.PHONY: release-check release-check-previous release-check-bad-patterns release-record release-check-bad release-xor constraints-listing constraints-record constraints-check \
	constraints-check-bad
