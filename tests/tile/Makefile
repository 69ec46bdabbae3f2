# Run from the repository root: make -f tests/tile/Makefile
BUILD ?= build
TILE_BENCH := $(BUILD)/tile-bench
VERILATOR := verilator
# An unoptimized build takes half the time of the default one, and the runs take under a second each.
VERILATOR_BENCH := $(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j 2 -MAKEFLAGS OPT_FAST=-O0 \
	-MAKEFLAGS OPT_SLOW=-O0 -Wno-fatal -Wno-lint -Wno-style --top-module csc_tile_tb tests/tile/lint.vlt
BENCH_FILES := $(shell cat tests/tile/csc_tile_tb.f)
RUN_TIMEOUT_S := 120

# RUNS
# Every run at the compute period of each grade. CI makes the short run at both.
PERIODS := 1.25 1.111
RUNS := "+test=directed" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3 +jobs=1000" \
	"+test=credits +seed=4" "+test=throughput +seed=5" "+test=reset +seed=6"
SHORT_RUN := +test=random +seed=1 +jobs=1000

# The bad copy rounds both half periods up to whole picoseconds, as one half-period delay does, so 1.111 ns runs
# at 1.112 ns.
BAD_PERIOD := 1.111
BAD_CLOCK := s|(period_ps / 2) / 1000|(period_ps - period_ps / 2) / 1000|
BAD_MESSAGE := clock period 1\.1120 to 1\.1120 ns, requested 1\.1110 ns

$(TILE_BENCH)/obj/Vcsc_tile_tb: tests/tile/Makefile tests/tile/csc_tile_tb.f tests/tile/lint.vlt $(BENCH_FILES)
	mkdir -p $(TILE_BENCH)
	$(VERILATOR_BENCH) -Mdir $(TILE_BENCH)/obj -f tests/tile/csc_tile_tb.f > $(TILE_BENCH)/build.log 2>&1 || \
		{ tail -20 $(TILE_BENCH)/build.log; exit 1; }

# Runs the bench $(1) with plusargs $(2) at period $(3) into log $(4). A run passes only with exit 0, BENCH PASS as
# its verdict, no BENCH FAIL and the measured clock period printed.
define bench_run
	log=$(4); \
	timeout $(RUN_TIMEOUT_S) $(1) $(2) +period_ns=$(3) > $$log 2>&1; code=$$?; \
	measured=$$(grep -m 1 '^clock period ran' $$log); \
	figures=$$(grep -m 1 '^jobs [0-9]*, results' $$log); \
	if [ $$code = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && [ -n "$$measured" ]; then \
		echo "pass  $(2) at $(3) ns: $$figures; $$measured"; \
	else \
		echo "FAIL  $(2) at $(3) ns: exit $$code, $${measured:-no clock period measured}"; \
		grep -m 3 -E "Error|ERROR" $$log | cut -c1-200 | sed 's/^/      /'; \
		failed=$$((failed + 1)); \
	fi
endef

log_name = $(TILE_BENCH)/run_$$(echo "$(1)" | tr -d '+' | tr ' =' '_-')_$(2).log

bench: $(TILE_BENCH)/obj/Vcsc_tile_tb
	@failed=0; \
	for period in $(PERIODS); do \
		for run in $(RUNS); do \
			$(call bench_run,$<,$$run,$$period,$(call log_name,$$run,$$period)); \
		done; \
	done; \
	test $$failed = 0 || { echo "TILE BENCH FAIL: $$failed runs failed"; exit 1; }
	@echo "TILE BENCH PASS"

bench-short: $(TILE_BENCH)/obj/Vcsc_tile_tb
	@failed=0; \
	for period in $(PERIODS); do \
		$(call bench_run,$<,$(SHORT_RUN),$$period,$(call log_name,$(SHORT_RUN),$$period)); \
	done; \
	test $$failed = 0 || { echo "TILE BENCH FAIL: $$failed runs failed"; exit 1; }
	@echo "TILE BENCH PASS"

# BAD INPUT
# The bench on a copy whose clock runs 1 ps long at 1.111 ns must fail on its clock period check.
bench-bad:
	rm -rf $(TILE_BENCH)/bad
	mkdir -p $(TILE_BENCH)/bad
	sed -e '$(BAD_CLOCK)' tests/tile/csc_tile_tb.sv > $(TILE_BENCH)/bad/csc_tile_tb.sv
	@test "$$(diff tests/tile/csc_tile_tb.sv $(TILE_BENCH)/bad/csc_tile_tb.sv | grep -c '^<')" = 1 || \
		{ echo "the bad copy does not change exactly one line of tests/tile/csc_tile_tb.sv"; exit 1; }
	sed 's#^tests/tile/csc_tile_tb.sv$$#$(TILE_BENCH)/bad/csc_tile_tb.sv#' tests/tile/csc_tile_tb.f > $(TILE_BENCH)/bad/files.f
	@grep -qx "$(TILE_BENCH)/bad/csc_tile_tb.sv" $(TILE_BENCH)/bad/files.f || \
		{ echo "tests/tile/csc_tile_tb.sv is not in tests/tile/csc_tile_tb.f"; exit 1; }
	$(VERILATOR_BENCH) -Mdir $(TILE_BENCH)/bad/obj -f $(TILE_BENCH)/bad/files.f > $(TILE_BENCH)/bad/build.log 2>&1 || \
		{ tail -20 $(TILE_BENCH)/bad/build.log; exit 1; }
	@log=$(TILE_BENCH)/bad/run.log; \
	timeout $(RUN_TIMEOUT_S) $(TILE_BENCH)/bad/obj/Vcsc_tile_tb $(SHORT_RUN) +period_ns=$(BAD_PERIOD) > $$log 2>&1; \
	grep -m 1 '^clock period ran' $$log; \
	if ! grep -qx "BENCH PASS" $$log && grep -Eq "$(BAD_MESSAGE)" $$log; then \
		echo "TILE BENCH BAD-INPUT PASS: the clock at 1.112 ns caught by the period check at $(BAD_PERIOD) ns"; \
	else \
		echo "TILE BENCH BAD-INPUT FAIL: the clock at 1.112 ns not caught at $(BAD_PERIOD) ns"; \
		exit 1; \
	fi

.PHONY: bench bench-short bench-bad
