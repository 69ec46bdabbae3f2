# SETTINGS
# The targets read the variables of the Makefile's tile section, so this file comes after it.
EQUIV_THREADS := 4
EQUIV_WALL_S := 600

# TILE EQUIVALENCE
# The tile's last netlist in CI is written from the placed database and proved equal to the RTL
# in functional mode (scan_en and test_mode at 0). The scan outputs are left out on both sides,
# since the chains exist only in the layout.
TILE_EQUIV := $(TILE_BUILD)/equiv
TILE_EQUIV_SCAN_OUTPUTS := scan_out
TILE_EQUIV_LIBS = $(call tile_flow_value,SLOW_LIB_FILES)

tile-equiv-inputs: | $(TILE_PLACE_STAMP)
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/in $(TILE_EQUIV)/synth

	@echo "inner stages of synthesis"
	$(SYNTH_TOOL) --run-record $(TILE_EQUIV)/synth/run.json tools/equiv/stages.tcl \
		-top $(TILE) -files $(TILE_RTL_LIST) \
		-sdc $(TILE_SDC) -sdc_dir $(SYNTH_SDC_DIR) \
		-libs "$(TILE_EQUIV_LIBS)" \
		-dont_use "$(call tile_flow_value,DONT_USE_CELLS) $(call tile_flow_value,SYNTH_DONT_USE)" \
		-threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
		-netlist $(TILE_EQUIV)/synth/$(TILE).v -reports $(TILE_EQUIV)/synth \
		-stages $(TILE_EQUIV)/in/stages \
		> $(TILE_EQUIV)/synth/synth.log 2>&1 || (tail -20 $(TILE_EQUIV)/synth/synth.log; exit 1)
	@cmp -s $(TILE_EQUIV)/synth/$(TILE).v $(TILE_NETLIST) || \
		{ echo "the stages come from another netlist than the flow's $(TILE_NETLIST)"; exit 1; }

	@echo "reference from the RTL"
	$(SYNTH_TOOL) ref --top $(TILE) $$(printf -- '--lib %s ' $(TILE_EQUIV_LIBS)) \
		$(foreach port,$(TILE_EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
		-o $(TILE_EQUIV)/in/ref.v --findings $(TILE_EQUIV)/ref_findings.txt $(TILE_RTL) \
		> $(TILE_EQUIV)/ref.log 2>&1 || (cat $(TILE_EQUIV)/ref.log; exit 1)
	@grep -v "^\(wire\|memory\|module\|file\|box\) " $(TILE_EQUIV)/ref_findings.txt || true

	@echo "netlists from the placed database"
	EQUIV_DB=$(TILE_RESULTS)/3_place.odb \
	EQUIV_NETLIST=$(TILE_EQUIV)/$(TILE)_placed.v \
	EQUIV_CANDIDATE=$(TILE_EQUIV)/in/candidate.v \
	EQUIV_BAD=$(TILE_EQUIV)/bad.v \
	EQUIV_SCAN_OUTPUTS="$(TILE_EQUIV_SCAN_OUTPUTS)" \
		$(PNR_EXE) -exit -no_init tools/equiv/write_netlist.tcl > $(TILE_EQUIV)/netlist.log 2>&1 || \
		(cat $(TILE_EQUIV)/netlist.log; exit 1)
	@grep "^write_netlist.tcl" $(TILE_EQUIV)/netlist.log

# Runs one job in $(1), a real folder with its inputs in $(1)/in, on the candidate $(2). The
# checker refuses paths through symbolic links, and build is one.
define equiv_job
	sed -e 's|@TOP@|$(TILE)|' -e 's|@CANDIDATE@|$(2)|' \
		-e "s|@LIBERTY@|$$(echo $(TILE_EQUIV_LIBS) | sed 's/ /, /g')|" \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
		tools/equiv/job.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && { /usr/bin/time -f "%e s wall, %M kB" $(EQUIV_TOOL) --config job.yaml \
		> run.log 2>&1; echo $$? > exit_code; tail -3 run.log | cut -c1-400; }
endef

# Only exit 0 passes. 1 is a difference, 2 no answer within the budget.
tile-equiv: tile-equiv-inputs
	$(call equiv_job,$(TILE_EQUIV),candidate.v)
	@test "$$(cat $(TILE_EQUIV)/exit_code)" = 0 || \
		{ echo "TILE EQUIV FAIL (exit $$(cat $(TILE_EQUIV)/exit_code))"; exit 1; }
	@echo "TILE EQUIV PASS"

# The same check on a copy with one gate changed must find a difference (exit 1).
tile-equiv-bad: tile-equiv-inputs
	mkdir -p $(TILE_EQUIV)/bad/in
	cp -r $(TILE_EQUIV)/in/ref.v $(TILE_EQUIV)/in/ref.v.boxes $(TILE_EQUIV)/in/stages $(TILE_EQUIV)/bad/in/
	cp $(TILE_EQUIV)/bad.v $(TILE_EQUIV)/bad/in/bad.v
	$(call equiv_job,$(TILE_EQUIV)/bad,bad.v)
	@test "$$(cat $(TILE_EQUIV)/bad/exit_code)" = 1 || \
		{ echo "TILE EQUIV BAD-INPUT FAIL: exit $$(cat $(TILE_EQUIV)/bad/exit_code) on a changed gate"; exit 1; }
	@echo "TILE EQUIV BAD-INPUT PASS: the changed gate was found"

.PHONY: tile-equiv-inputs tile-equiv tile-equiv-bad

# FOUR-STATE RESET CHECK
# The whole block from an unknown start state, with both resets held for their minimum lengths.
# A grade gives its compute period as a plusarg (RESET_XCHECK_PLUSARGS) and the period that every
# run must print (RESET_XCHECK_PERIOD_NS); without them the bench runs at 1.25 ns.
RESET_XCHECK := $(BUILD)/reset-xcheck
RESET_XCHECK_PLUSARGS ?=
RESET_XCHECK_PERIOD_NS ?= 1.25
RESET_XCHECK_SIM = $(SIM_TOOL) sim --timescale 1ps/1ps --top csc_reset_xcheck_tb \
	-f tests/reset/csc_reset_xcheck_tb.f --seed 1

# Both resets released together, then the compute reset held 100 cycles longer, then the fabric
# reset 50 hclk cycles longer.
RESET_XCHECK_RUNS := compute_extra=0 compute_extra=100 fabric_extra=50

# Runs every reset order with the plusargs $(2), leaving the logs in $(1) and a line a run in
# $(1)/summary.txt. A run passes with exit 0, BENCH PASS and the clk period $(3) ns as the bench
# prints it, in whole picoseconds.
define reset_xcheck_runs
	mkdir -p $(1)
	rm -f $(1)/summary.txt
	@expected=$$(awk 'BEGIN { printf "%.0f", $(3) * 1000 }'); \
	for run in $(RESET_XCHECK_RUNS); do \
		$(RESET_XCHECK_SIM) $(2) +$$run > $(1)/$$run.log 2>&1; \
		code=$$?; \
		period=$$(sed -n 's/^clk period \([0-9]*\) ps .*/\1/p' $(1)/$$run.log | head -1); \
		if [ $$code = 0 ] && grep -qx "BENCH PASS" $(1)/$$run.log && [ -n "$$period" ] && \
			[ "$$period" = "$$expected" ]; then \
			echo "pass  +$$run: clk period $$period ps"; \
		else \
			echo "FAIL  +$$run (exit $$code, $$(grep -m 1 '^BENCH' $(1)/$$run.log || echo 'no verdict'),"\
				"clk period $${period:-not printed}$${period:+ ps}, expected $${expected:-none}$${expected:+ ps})"; \
		fi >> $(1)/summary.txt; \
	done; \
	cat $(1)/summary.txt
endef

reset-xcheck:
	$(call reset_xcheck_runs,$(RESET_XCHECK),$(RESET_XCHECK_PLUSARGS),$(RESET_XCHECK_PERIOD_NS))
	@if grep -q '^FAIL' $(RESET_XCHECK)/summary.txt || \
		[ "$$(grep -c '^pass' $(RESET_XCHECK)/summary.txt)" != $(words $(RESET_XCHECK_RUNS)) ]; then \
		for run in $(RESET_XCHECK_RUNS); do \
			grep -q "^pass  +$$run:" $(RESET_XCHECK)/summary.txt || { echo "+$$run:"; tail -12 $(RESET_XCHECK)/$$run.log; }; \
		done; \
		echo "RESET XCHECK FAIL"; exit 1; \
	fi
	@echo "RESET XCHECK PASS"

# Runs the bench in $(RESET_XCHECK)/$(1) on a copy of the sources without the line $(3) of $(2),
# which must be exactly one line, and expects the bench to fail.
define reset_xcheck_bad
	rm -rf $(RESET_XCHECK)/$(1)
	mkdir -p $(RESET_XCHECK)/$(1)/tests
	cp -r rtl models $(RESET_XCHECK)/$(1)/
	cp -r tests/tile tests/reset $(RESET_XCHECK)/$(1)/tests/
	grep -vx "$(3)" $(2) > $(RESET_XCHECK)/$(1)/$(2) || true
	@test "$$(diff $(2) $(RESET_XCHECK)/$(1)/$(2) | grep -c '^<')" = 1 || \
		{ echo "the bad copy $(1) does not lose exactly one line of $(2)"; exit 1; }
	cd $(RESET_XCHECK)/$(1) && { $(RESET_XCHECK_SIM) $(RESET_XCHECK_PLUSARGS) > run.log 2>&1; echo $$? > exit_code; }
	@grep -m 3 "ERROR\|BENCH" $(RESET_XCHECK)/$(1)/run.log | cut -c1-200
	@test "$$(cat $(RESET_XCHECK)/$(1)/exit_code)" != 0 && grep -q "^BENCH FAIL" $(RESET_XCHECK)/$(1)/run.log || \
		{ echo "RESET XCHECK BAD-INPUT FAIL: $(1) was not caught"; exit 1; }
	@echo "RESET XCHECK BAD-INPUT PASS: $(1) caught"
endef

# One reset seen while idle (the queue's count of stored jobs) and one only under traffic (a tile's result
# credits). Then every reset order at a clk period 1 ps longer than the grade's, which the benches pass,
# must fail on the printed period alone.
RESET_XCHECK_BAD_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(RESET_XCHECK_PERIOD_NS) + 0.001 }')
RESET_XCHECK_BAD_PLUSARGS = $(filter-out +period_ns=%,$(RESET_XCHECK_PLUSARGS)) +period_ns=$(RESET_XCHECK_BAD_PERIOD_NS)

reset-xcheck-bad:
	$(call reset_xcheck_bad,no-queue-count-reset,rtl/csc_job_queue.sv, *stored <= 7'd0;)
	$(call reset_xcheck_bad,no-result-credit-reset,rtl/csc_tile_result.sv, *credits <= CREDIT_W'(RESULT_CREDITS);)
	$(call reset_xcheck_runs,$(RESET_XCHECK)/period-bad,$(RESET_XCHECK_BAD_PLUSARGS),$(RESET_XCHECK_PERIOD_NS))
	@test "$$(grep -c '^FAIL  .*(exit 0, BENCH PASS, clk period [0-9]* ps, expected [0-9]* ps)$$' \
		$(RESET_XCHECK)/period-bad/summary.txt)" = $(words $(RESET_XCHECK_RUNS)) || \
		{ echo "RESET XCHECK BAD-INPUT FAIL: the runs at $(RESET_XCHECK_BAD_PERIOD_NS) ns were not caught on their period"; exit 1; }
	@echo "RESET XCHECK BAD-INPUT PASS: the runs at $(RESET_XCHECK_BAD_PERIOD_NS) ns caught on their period"

# MODEL CROSS-CHECK
# The vector program runs in the simulator. The flipped result must be seen as a mismatch.
MODEL_CHECK_SIM = $(SIM_TOOL) sim --seed 1

model-check:
	python3 tests/model_check.py --sim "$(MODEL_CHECK_SIM)"

model-check-bad:
	mkdir -p $(BUILD)/model-check
	python3 tests/model_check.py --sim "$(MODEL_CHECK_SIM)" --flip 0 > $(BUILD)/model-check/flip.log 2>&1; \
		echo $$? > $(BUILD)/model-check/flip_exit_code
	@tail -3 $(BUILD)/model-check/flip.log
	@test "$$(cat $(BUILD)/model-check/flip_exit_code)" = 1 || \
		{ echo "MODEL CHECK BAD-INPUT FAIL: the flipped result passed"; exit 1; }
	@echo "MODEL CHECK BAD-INPUT PASS: the flipped result was found"

.PHONY: reset-xcheck reset-xcheck-bad model-check model-check-bad
