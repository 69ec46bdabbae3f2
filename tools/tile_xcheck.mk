# FOUR-STATE TILE BENCH
# The tile bench checks at every falling edge after reset that no control output is unknown,
# which a two-state build never sees. poppy runs each of the bench's runs (tests/tile/Makefile)
# four-state from an unknown start, at both grades' periods, and judges each as the Verilator
# runs are judged: exit 0, BENCH PASS, no BENCH FAIL and the measured clock period printed. Run
# with make -f; the runs take about a tenth of a second each.
include tests/tile/Makefile
.DEFAULT_GOAL := tile-xcheck

SIM_TOOL ?= poppy
TILE_XCHECK := $(BUILD)/tile-xcheck
TILE_XCHECK_THREADS := 2
TILE_XCHECK_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(TILE_XCHECK_THREADS) \
	--build-threads $(TILE_XCHECK_THREADS) --top csc_tile_tb -f tests/tile/csc_tile_tb.f

xcheck_log_name = $(TILE_XCHECK)/run_$$(echo "$(1)" | tr -d '+' | tr ' =' '_-')_$(2).log

tile-xcheck:
	rm -rf $(TILE_XCHECK)
	mkdir -p $(TILE_XCHECK)
	@failed=0; \
	for period in $(PERIODS); do \
		for run in $(RUNS); do \
			$(call bench_run,$(TILE_XCHECK_SIM),$$run,$$period,$(call xcheck_log_name,$$run,$$period)); \
		done; \
	done; \
	test $$failed = 0 || { echo "TILE XCHECK FAIL: $$failed runs failed"; exit 1; }
	@echo "TILE XCHECK PASS"

# BAD INPUTS
# Copies of the sources that each lose one reset line, so that an unknown reaches a control output:
# the input buffers' credit pulse, unknown in the first cycle after reset, and the result credits,
# which leave result_valid unknown once a result waits for a credit. The short run must fail on the
# bench's check of unknown outputs, with exit 1 from the simulator.
define tile_xcheck_bad
	rm -rf $(TILE_XCHECK)/bad/$(1)
	mkdir -p $(TILE_XCHECK)/bad/$(1)/tests
	cp -r rtl tb $(TILE_XCHECK)/bad/$(1)/
	cp -r tests/tile $(TILE_XCHECK)/bad/$(1)/tests/
	grep -vx "$(3)" $(2) > $(TILE_XCHECK)/bad/$(1)/$(2) || true
	@test "$$(diff $(2) $(TILE_XCHECK)/bad/$(1)/$(2) | grep -c '^<')" = 1 || \
		{ echo "the bad copy $(1) does not lose exactly one line of $(2)"; exit 1; }
	cd $(TILE_XCHECK)/bad/$(1) && { timeout $(RUN_TIMEOUT_S) $(TILE_XCHECK_SIM) $(SHORT_RUN) \
		+period_ns=$(firstword $(PERIODS)) > run.log 2>&1; echo $$? > exit_code; }
	@grep -m 2 "ERROR\|^BENCH" $(TILE_XCHECK)/bad/$(1)/run.log | cut -c1-200
	@test "$$(cat $(TILE_XCHECK)/bad/$(1)/exit_code)" = 1 && grep -qx "BENCH FAIL" $(TILE_XCHECK)/bad/$(1)/run.log && \
		grep -q "control output unknown after reset" $(TILE_XCHECK)/bad/$(1)/run.log || \
		{ echo "TILE XCHECK BAD-INPUT FAIL: $(1) was not caught"; exit 1; }
	@echo "TILE XCHECK BAD-INPUT PASS: $(1) caught"
endef

tile-xcheck-bad:
	rm -rf $(TILE_XCHECK)/bad
	$(call tile_xcheck_bad,no-beat-credit-reset,rtl/csc_tile_input.sv, *beat_credit <= 1'b0;)
	$(call tile_xcheck_bad,no-result-credit-reset,rtl/csc_tile_result.sv, *credits <= CREDIT_W'(RESULT_CREDITS);)

.PHONY: tile-xcheck tile-xcheck-bad
