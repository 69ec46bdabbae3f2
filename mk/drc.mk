# DRC WINDOWS
# Sign-off's DRC check runs the deck on a draw of each die's 10 um windows, and --seed draws
# others. make drc-windows runs the check once for each seed of the level's list, each run in a
# folder of its own, and make drc-coverage counts the windows that those runs and the level's
# sign-off run checked together (scripts/drc_coverage.py), with each run's result. The tile's
# seeds with the sign-off run's own draw cover all of its windows. The top's cover a part, which
# the report and the README give.
DRC_TILE_SEEDS ?= 16 14 17 7
DRC_TOP_SEEDS ?= 6 3
DRC_THREADS ?= 2
DRC_WINDOWS := $(BUILD)/drc-windows
PYTHON_EXE ?= python3

DRC_TILE_NAME := $(firstword $(SIGNOFF_NAMES))
DRC_TOP_NAME := $(lastword $(SIGNOFF_NAMES))

# $(1) sign-off name, $(2) seed
define drc_seed_run
$(DRC_WINDOWS)/$(1)/seed-$(2)/report.json:
	mkdir -p $(DRC_WINDOWS)/$(1)
	signoff run signoff/$(1).toml --only drc --seed $(2) -j $(DRC_THREADS) \
		--out $(DRC_WINDOWS)/$(1)/seed-$(2) > $(DRC_WINDOWS)/$(1)/seed-$(2).log 2>&1 || \
		{ tail -5 $(DRC_WINDOWS)/$(1)/seed-$(2).log; exit 1; }
	tail -3 $(DRC_WINDOWS)/$(1)/seed-$(2).log

endef
$(foreach seed,$(DRC_TILE_SEEDS),$(eval $(call drc_seed_run,$(DRC_TILE_NAME),$(seed))))
$(foreach seed,$(DRC_TOP_SEEDS),$(eval $(call drc_seed_run,$(DRC_TOP_NAME),$(seed))))

drc_seed_reports = $(foreach seed,$(2),$(DRC_WINDOWS)/$(1)/seed-$(seed)/report.json)
drc_coverage_runs = --run sign-off=$(3) $(foreach seed,$(2),--run seed-$(seed)=$(DRC_WINDOWS)/$(1)/seed-$(seed))

drc-windows: $(call drc_seed_reports,$(DRC_TILE_NAME),$(DRC_TILE_SEEDS)) \
	$(call drc_seed_reports,$(DRC_TOP_NAME),$(DRC_TOP_SEEDS))

# The tile must have every window checked; the top reports its share.
drc-coverage: drc-windows
	$(PYTHON_EXE) scripts/drc_coverage.py --def $(TILE_SPARED)/$(TILE).def --top $(TILE) --require-all \
		$(call drc_coverage_runs,$(DRC_TILE_NAME),$(DRC_TILE_SEEDS),$(TILE_SIGNOFF)) \
		--report $(DRC_WINDOWS)/$(DRC_TILE_NAME).rpt
	$(PYTHON_EXE) scripts/drc_coverage.py --def $(TOP_SPARED)/$(TOP).def --top $(TOP) \
		$(call drc_coverage_runs,$(DRC_TOP_NAME),$(DRC_TOP_SEEDS),$(TOP_SIGNOFF)) \
		--report $(DRC_WINDOWS)/$(DRC_TOP_NAME).rpt

# A run whose DRC check failed must fail the count: here a copy of the tile's sign-off run with
# its DRC status and violation count changed.
drc-coverage-bad:
	rm -rf $(DRC_WINDOWS)/bad
	mkdir -p $(DRC_WINDOWS)/bad
	cp -r $(TILE_SIGNOFF)/drc $(DRC_WINDOWS)/bad/drc
	$(PYTHON_EXE) -c "import json, sys; report = json.load(open(sys.argv[1])); \
		drc = report['checks']['drc']; drc['status'] = 'fail'; drc['figures']['drc_violations']['value'] = 1; \
		json.dump(report, open(sys.argv[2], 'w'))" $(TILE_SIGNOFF)/report.json \
		$(DRC_WINDOWS)/bad/report.json
	@if $(PYTHON_EXE) scripts/drc_coverage.py --def $(TILE_SPARED)/$(TILE).def --top $(TILE) \
		--run bad=$(DRC_WINDOWS)/bad --report $(DRC_WINDOWS)/bad.rpt > $(DRC_WINDOWS)/bad.log 2>&1; then \
		cat $(DRC_WINDOWS)/bad.log; echo "DRC COVERAGE BAD-INPUT FAIL: the failed run was counted as clean"; exit 1; \
	else \
		tail -1 $(DRC_WINDOWS)/bad.log; echo "DRC COVERAGE BAD-INPUT PASS: the failed run fails the count"; \
	fi

.PHONY: drc-windows drc-coverage drc-coverage-bad
