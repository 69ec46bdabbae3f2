# CLOCK GATE RUNS
# Every run of the bench, with a monitor bound to each clock gate cell, checks that a gate opens
# exactly when its registers load (the specification, section Clock gating). Sign-off's bench may
# not reach inside the design, so these runs stand beside it. poppy runs them four-state with the
# project's gate model, about a second each.
BUILD ?= build
SIM_TOOL ?= poppy
GATES := $(BUILD)/gates
GATES_THREADS := 2
GATES_TIMEOUT_S := 300
GATES_EXTRA := tests/tile/icg_model.sv tb/csc_gate_monitor.sv

# A grade other than 800 MHz names its design description, whose bench runs carry its compute
# period, a bad-input run at that period, and the period that every run's log must show.
GATES_DESIGN ?= designs/begonia_csc.json
GATES_BAD_RUN ?= +test=ahb +seed=4
GATES_PERIOD_NS ?=

# Runs the bench in $(1) with the files after the bench's in $(2) and the plusargs $(3), and leaves
# the simulator's exit code in $(1)/exit_code.
define gates_run
	mkdir -p $(1)
	python3 tests/latency/latency_inputs.py --design $(GATES_DESIGN) --extra $(2) --out $(1)
	timeout $(GATES_TIMEOUT_S) $(SIM_TOOL) sim --threads $(GATES_THREADS) --build-threads $(GATES_THREADS) \
		--top csc_tb -f $(1)/files.f $(3) +gate_check > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
endef

gate-check:
	rm -rf $(GATES)/runs
	mkdir -p $(GATES)
	python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(GATES_DESIGN) > $(GATES)/plusargs.txt
	@test -s $(GATES)/plusargs.txt || { echo "no bench runs in $(GATES_DESIGN)"; exit 1; }
	@failed=0; count=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		count=$$((count + 1)); \
		$(MAKE) --no-print-directory -f tools/gates.mk gate-run GATE_RUN_DIR=$(GATES)/runs/$$name \
			GATE_RUN_ARGS="$$plusargs" GATES_DESIGN=$(GATES_DESIGN) > /dev/null 2>&1; \
		verdict=$$(grep -o '^BENCH [A-Z]*' $(GATES)/runs/$$name/sim.log | tail -1); \
		gates=$$(grep -m 1 '^clock gates' $(GATES)/runs/$$name/sim.log | cut -c1-100); \
		fault=""; \
		if [ -n "$(GATES_PERIOD_NS)" ] && \
			! grep -q '^csc_tb: test .* clk $(GATES_PERIOD_NS) ns ' $(GATES)/runs/$$name/sim.log; then \
			fault=", clk period not $(GATES_PERIOD_NS) ns"; \
		fi; \
		if [ "$$(cat $(GATES)/runs/$$name/exit_code 2>/dev/null)" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && \
			[ -z "$$fault" ]; then \
			echo "pass  $$plusargs: $$gates"; \
		else \
			echo "FAIL  $$plusargs: $${verdict:-no verdict}, exit $$(cat $(GATES)/runs/$$name/exit_code 2>/dev/null)$$fault"; \
			grep -m 3 '^ERROR' $(GATES)/runs/$$name/sim.log | sed 's/^/      /'; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(GATES)/plusargs.txt; \
	echo "clock gate runs: $$count, failed $$failed"; \
	test $$failed -eq 0 -a $$count -gt 0

gate-run:
	$(call gates_run,$(GATE_RUN_DIR),$(GATES_EXTRA),$(GATE_RUN_ARGS))

# Bad inputs: one gate forced open at every edge (the crossbar's high half), and one open only while
# a job is in flight (a halving gate of tile 3), which only the counts can see. Both must fail, and
# the same bench with nothing forced must pass. The bench ends on its verdict line, with the
# simulator's exit code 0 either way.
gate-check-bad:
	rm -rf $(GATES)/bad
	$(call gates_run,$(GATES)/bad/none,$(GATES_EXTRA) tb/csc_gate_bad_input.sv,$(GATES_BAD_RUN) +gate_forced=0)
	$(call gates_run,$(GATES)/bad/open,$(GATES_EXTRA) tb/csc_gate_bad_input.sv,$(GATES_BAD_RUN) +gate_forced=1)
	$(call gates_run,$(GATES)/bad/counted,$(GATES_EXTRA) tb/csc_gate_bad_input.sv,$(GATES_BAD_RUN) +gate_forced=2)
	@failed=0; \
	if [ "$$(cat $(GATES)/bad/none/exit_code)" = 0 ] && grep -q '^BENCH PASS' $(GATES)/bad/none/sim.log; then \
		echo "pass  nothing forced: the bench passes"; \
	else \
		echo "FAIL  nothing forced: the bench did not pass"; failed=1; \
	fi; \
	if grep -q '^BENCH FAIL' $(GATES)/bad/open/sim.log && \
		grep -q 'gate opened with no job in flight' $(GATES)/bad/open/sim.log; then \
		echo "pass  forced open: $$(grep -m 1 '^ERROR' $(GATES)/bad/open/sim.log)"; \
	else \
		echo "FAIL  forced open: the check did not fail"; failed=1; \
	fi; \
	if grep -q '^BENCH FAIL' $(GATES)/bad/counted/sim.log && \
		grep -q 'halving register gates opened' $(GATES)/bad/counted/sim.log; then \
		echo "pass  open in flight: $$(grep -m 1 'halving register gates opened' $(GATES)/bad/counted/sim.log)"; \
	else \
		echo "FAIL  open in flight: the check did not fail"; failed=1; \
	fi; \
	for run in none open counted; do \
		if [ -n "$(GATES_PERIOD_NS)" ] && \
			! grep -q '^csc_tb: test .* clk $(GATES_PERIOD_NS) ns ' $(GATES)/bad/$$run/sim.log; then \
			echo "FAIL  $$run: clk period not $(GATES_PERIOD_NS) ns"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

.PHONY: gate-check gate-run gate-check-bad
