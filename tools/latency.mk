# LATENCY MONITOR RUN
# The bench's workload run with monitors bound into the band and into the loop of every tile.
# poppy builds and runs it four-state in about a second on two threads, so the run is always
# redone. A Verilator build of the same bench takes about a minute on two threads, and the tile
# bench's clock gate model does not converge there (the kit's model does).
BUILD ?= build
SIM_TOOL ?= poppy
LATENCY := $(BUILD)/latency
LATENCY_THREADS := 2
LATENCY_TIMEOUT_S := 600
LATENCY_TOP := csc_tb

# A grade other than 800 MHz names its design description and workload run, and its compute period,
# which the bench must report having run at.
LATENCY_DESIGN ?= designs/begonia_csc.json
LATENCY_PLUSARGS ?= +test=workload +seed=1
LATENCY_PERIOD_NS ?=
LATENCY_MONITOR := tests/latency/csc_latency_pkg.sv tests/latency/csc_step_monitor.sv \
	tests/latency/csc_latency_monitor.sv tests/latency/csc_latency_bind.sv
LATENCY_EXTRA := tests/tile/icg_model.sv $(LATENCY_MONITOR)

# Runs the workload in $(1), on a copy of the RTL with change $(2) if one is given, and checks it
# into $(1)/check.txt. The exit code of the check is left in $(1)/check_code.
define latency_run
	rm -rf $(1)
	python3 tests/latency/latency_inputs.py --design $(LATENCY_DESIGN) --extra $(LATENCY_EXTRA) \
		--out $(1) $(if $(2),--change $(2))
	/usr/bin/time -f "%e s wall, %M kB" -o $(1)/time.txt timeout $(LATENCY_TIMEOUT_S) \
		$(SIM_TOOL) sim --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) --top $(LATENCY_TOP) \
		-f $(1)/files.f $(LATENCY_PLUSARGS) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	python3 tests/latency/check_latency.py $(1)/sim.log --exit-code $(1)/exit_code \
		$(if $(LATENCY_PERIOD_NS),--period-ns $(LATENCY_PERIOD_NS)) > $(1)/check.txt; \
		echo $$? > $(1)/check_code
	@echo "$(1): simulator exit $$(cat $(1)/exit_code), $$(tail -1 $(1)/time.txt)"
endef

latency:
	$(call latency_run,$(LATENCY)/workload,)
	@cat $(LATENCY)/workload/check.txt
	@test "$$(cat $(LATENCY)/workload/check_code)" = 0

# Bad inputs, on changed copies of the RTL under $(LATENCY). A register after the port selects
# must read exactly one edge more and still pass. A second test register in the loop and a queue
# that loses the slot after each dispatch must fail the check on their own bound.
latency-bad:
	$(call latency_run,$(LATENCY)/crossbar_stage,crossbar_stage)
	$(call latency_run,$(LATENCY)/loop_stage,loop_stage)
	$(call latency_run,$(LATENCY)/lost_slot,lost_slot)
	@failed=0; \
	for run in crossbar_stage loop_stage lost_slot; do \
		echo "$$run:"; grep -v '^[a-z_]* *[-0-9]*$$' $(LATENCY)/$$run/check.txt | sed 's/^/  /'; \
	done; \
	if [ "$$(cat $(LATENCY)/crossbar_stage/check_code)" = 0 ] && \
		grep -q '^delivery_latency_max *5$$' $(LATENCY)/crossbar_stage/check.txt; then \
		echo "pass  crossbar_stage: one edge more, within the bound"; \
	else \
		echo "FAIL  crossbar_stage: 5 cycles and a passing check expected"; failed=1; \
	fi; \
	if [ "$$(cat $(LATENCY)/loop_stage/check_code)" != 0 ] && \
		grep -q '^LATENCY CHECK FAIL: subdivision step 5 cycles, bound 4$$' $(LATENCY)/loop_stage/check.txt; then \
		echo "pass  loop_stage: the check failed on the subdivision step"; \
	else \
		echo "FAIL  loop_stage: the check did not fail on the subdivision step"; failed=1; \
	fi; \
	if [ "$$(cat $(LATENCY)/lost_slot/check_code)" != 0 ] && \
		grep -q '^LATENCY CHECK FAIL: delivery latency [0-9]* cycles, bound 7$$' $(LATENCY)/lost_slot/check.txt; then \
		echo "pass  lost_slot: the check failed on the delivery latency"; \
	else \
		echo "FAIL  lost_slot: the check did not fail on the delivery latency"; failed=1; \
	fi; \
	test $$failed = 0 || { echo "LATENCY BAD-INPUT FAIL"; exit 1; }
	@echo "LATENCY BAD-INPUT PASS"

.PHONY: latency latency-bad
