# RELEASE RECORD
# An 800 MHz build must equal release 1.2's record: both levels' netlists, DEFs and parasitics by
# their checksums, the GDS streams by theirs with the dates zeroed, and their figures.
RELEASE_RECORD := eco/release-1.2/record.txt

release_levels = --level $(TILE) $(TILE_FINAL)/$(TILE).v $(TILE_FINAL)/$(TILE).def \
		$(TILE_RESULTS)/6_final.spef $(TILE_FINAL)/$(TILE).gds $(TILE_BUILD)/reports/final_summary.rpt \
	--level $(TOP) $(PATCH_FINAL)/$(TOP).v $(PATCH_FINAL)/$(TOP).def \
		$(PATCH_RESULTS)/6_final.spef $(PATCH_FINAL)/$(TOP).gds $(TOP_BUILD)/reports/patch_final_summary.rpt

release-check: $(TILE_FINAL_STAMP) $(PATCH_FINAL_STAMP)
	@test "$(GRADE)" = 800 || { echo "release 1.2's record holds the 800 MHz grade only"; exit 1; }
	python3 scripts/release_check.py --record $(RELEASE_RECORD) $(release_levels)

# The check must fail on a build that differs: here the top's DEF with one cell moved by a site.
release-check-bad: $(TILE_FINAL_STAMP) $(PATCH_FINAL_STAMP)
	mkdir -p $(BUILD)/release-bad
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; done = 1 } 1' \
		$(PATCH_FINAL)/$(TOP).def > $(BUILD)/release-bad/$(TOP).def
	@if python3 scripts/release_check.py --record $(RELEASE_RECORD) \
		$(subst $(PATCH_FINAL)/$(TOP).def,$(BUILD)/release-bad/$(TOP).def,$(release_levels)) \
		> $(BUILD)/release-bad/release_check.log 2>&1; then \
		echo "release check: the moved cell was not caught"; exit 1; \
	else \
		grep -E 'DIFFERS|FAIL' $(BUILD)/release-bad/release_check.log; \
		echo "release check: the moved cell fails as it must"; \
	fi

# Both levels' GDS streams XORed with release 1.2's own, where a build of it is at hand:
# make release-xor RELEASE_REFERENCE=BUILD_FOLDER_OF_RELEASE_1.2.
release-xor: $(TILE_FINAL_STAMP) $(PATCH_FINAL_STAMP)
	@test -n "$(RELEASE_REFERENCE)" || { echo "RELEASE_REFERENCE names no build of release 1.2"; exit 1; }
	$(PYTHON_EXE) scripts/gds_xor.py --built $(TILE_FINAL)/$(TILE).gds \
		--reference $(RELEASE_REFERENCE)/$(TILE)/final/$(TILE).gds --top $(TILE)
	$(PYTHON_EXE) scripts/gds_xor.py --built $(PATCH_FINAL)/$(TOP).gds \
		--reference $(RELEASE_REFERENCE)/$(TOP)/patched/$(TOP).gds --top $(TOP)

.PHONY: release-check release-check-bad release-xor
