# Run from the repository root: make -f tests/control/Makefile
BUILD := build/control
VERILATOR := verilator
SEEDS := 1 2 3 4 11 12
CLK_PS := 1250 1111
HCLK_PS := 2500 2503 2497
CONTROL_FILES := $(shell cat tests/control/files.f)
VERILATOR_BENCH := $(VERILATOR) --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--top-module csc_control_tb tests/control/lint.vlt

# IDLE one clk cycle early: its synchronizer takes the count's next value, which the idle flip-flop loads at the
# next edge, in place of the flip-flop
IDLE_EARLY := s/\.d(idle),/.d(in_flight_next == 8'"'"'d0),/

# The crossing build takes the synchronizer model with crossing delays in place of the RTL's
CROSSING_FILES := $(filter-out rtl/csc_sync.sv,$(CONTROL_FILES)) tests/control/csc_sync_delayed.sv

# The cell model's latch makes a gate enable look like an asynchronous control to the linter
lint:
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps --top-module csc_control tests/control/lint.vlt \
		$(filter-out tests/tile/%,$(CONTROL_FILES)) tests/tile/icg_model.sv -Wno-DECLFILENAME \
		-Wno-SYNCASYNCNET

# The bench takes the TILE_EN rule from the top bench's reference model
MODEL := tb/csc_model_pkg.sv

$(BUILD)/obj/Vcsc_control_tb: tests/control/files.f tests/control/csc_control_tb.sv $(MODEL) $(CONTROL_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR_BENCH) -Mdir $(BUILD)/obj -f tests/control/files.f $(MODEL) tests/control/csc_control_tb.sv

$(BUILD)/crossing/Vcsc_control_tb: tests/control/files.f tests/control/csc_control_tb.sv $(MODEL) $(CROSSING_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR_BENCH) -Mdir $(BUILD)/crossing $(CROSSING_FILES) $(MODEL) tests/control/csc_control_tb.sv

$(BUILD)/counter/Vcsc_event_counter_tb: rtl/csc_event_counter.sv tests/control/csc_event_counter_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module csc_event_counter_tb -Mdir $(BUILD)/counter $^

# Every run must print BENCH PASS, with the RTL's synchronizers and with the crossing model, at the clk
# period of each grade
bench: $(BUILD)/obj/Vcsc_control_tb $(BUILD)/crossing/Vcsc_control_tb $(BUILD)/counter/Vcsc_event_counter_tb
	$(BUILD)/counter/Vcsc_event_counter_tb | grep -qx "BENCH PASS"
	for build in obj crossing; do \
		for clk in $(CLK_PS); do \
			for seed in $(SEEDS); do \
				for period in $(HCLK_PS); do \
					$(BUILD)/$$build/Vcsc_control_tb +seed=$$seed +clk_ps=$$clk +hclk_ps=$$period | grep -qx "BENCH PASS" || \
						{ echo "$$build clk $$clk seed $$seed hclk $$period failed"; exit 1; }; \
				done; \
			done; \
		done; \
	done

# BAD INPUTS
# Copies of the RTL with one line changed, each of which the bench must fail at the clk period of each grade:
# STATUS[1] without its tail after a round or with one cycle of it, IDLE tied to 1, IDLE one clk cycle early,
# JOB_EN reset to 1, and a clear of TILE_EN taken without each of the three terms of the drained state.
define control_bad
	rm -rf $(BUILD)/bad/$(1)
	mkdir -p $(BUILD)/bad/$(1)/rtl
	sed -e '$(3)' $(2) > $(BUILD)/bad/$(1)/$(2)
	@test "$$(diff $(2) $(BUILD)/bad/$(1)/$(2) | grep -c '^<')" = 1 || \
		{ echo "the bad copy $(1) does not change exactly one line of $(2)"; exit 1; }
	$(VERILATOR_BENCH) -Mdir $(BUILD)/bad/$(1)/obj $(patsubst $(2),$(BUILD)/bad/$(1)/$(2),$(CONTROL_FILES)) \
		$(MODEL) tests/control/csc_control_tb.sv > $(BUILD)/bad/$(1)/build.log 2>&1
	@for clk in $(CLK_PS); do \
		$(BUILD)/bad/$(1)/obj/Vcsc_control_tb +seed=1 +clk_ps=$$clk +hclk_ps=2500 > $(BUILD)/bad/$(1)/run_$$clk.log 2>&1; \
		grep -m 2 "^ERROR" $(BUILD)/bad/$(1)/run_$$clk.log | cut -c1-200; \
		grep -qx "BENCH FAIL" $(BUILD)/bad/$(1)/run_$$clk.log || \
			{ echo "CONTROL BENCH BAD-INPUT FAIL: $(1) was not caught at clk $$clk ps"; exit 1; }; \
		echo "CONTROL BENCH BAD-INPUT PASS: $(1) caught at clk $$clk ps"; \
	done
endef

# The drained state of the TILE_EN rule, which each guard copy replaces by one that lacks a term
GUARD_DRAINED := = ~job_enable & ~config_busy & compute_idle;

bench-bad:
	$(call control_bad,no-status-tail,rtl/csc_control.sv,s/config_busy | config_tail\[0\] | config_tail\[1\];/config_busy;/)
	$(call control_bad,short-status-tail,rtl/csc_control.sv,s/config_busy | config_tail\[0\] | config_tail\[1\];/config_busy | config_tail[0];/)
	$(call control_bad,idle-always,rtl/csc_control.sv,s/\.compute_idle(idle_seen)/.compute_idle(1'"'"'b1)/)
	$(call control_bad,idle-early,rtl/csc_control.sv,$(IDLE_EARLY))
	$(call control_bad,job-enable-reset-one,rtl/csc_ahb_slave.sv,s/job_enable <= 1'"'"'b0;/job_enable <= 1'"'"'b1;/)
	$(call control_bad,guard-no-job-enable,rtl/csc_ahb_slave.sv,s/$(GUARD_DRAINED)/= ~config_busy \& compute_idle;/)
	$(call control_bad,guard-no-round,rtl/csc_ahb_slave.sv,s/$(GUARD_DRAINED)/= ~job_enable \& compute_idle;/)
	$(call control_bad,guard-no-idle,rtl/csc_ahb_slave.sv,s/$(GUARD_DRAINED)/= ~job_enable \& ~config_busy;/)

# TOP BENCH ON A BAD COPY
# The top bench, built on a copy of the RTL whose IDLE moves one clk cycle early, must fail two of its drain runs
# on its IDLE check at the clk period of each grade. The clock gate takes the tile bench's model.
TOP_DESIGN := designs/begonia_csc.json
TOP_BAD := $(BUILD)/top-bad
TOP_BAD_PERIODS := 1.25 1.111
TOP_BAD_RUNS := "+test=edges,drain +seed=10 +hclk_ns=2.5" "+test=counters,drain +seed=9"

top-bench-bad:
	rm -rf $(TOP_BAD)
	mkdir -p $(TOP_BAD)/rtl
	sed -e '$(IDLE_EARLY)' rtl/csc_control.sv > $(TOP_BAD)/rtl/csc_control.sv
	@test "$$(diff rtl/csc_control.sv $(TOP_BAD)/rtl/csc_control.sv | grep -c '^<')" = 1 || \
		{ echo "the bad copy idle-early does not change exactly one line of rtl/csc_control.sv"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(TOP_DESIGN) | sed 's#^rtl/csc_control.sv$$#$(TOP_BAD)/rtl/csc_control.sv#' > $(TOP_BAD)/files.f
	@grep -qx "$(TOP_BAD)/rtl/csc_control.sv" $(TOP_BAD)/files.f || \
		{ echo "rtl/csc_control.sv is not among the files of $(TOP_DESIGN)"; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module csc_tb -Mdir $(TOP_BAD)/obj \
		tests/tile/icg_model.sv -f $(TOP_BAD)/files.f > $(TOP_BAD)/build.log 2>&1
	@failed=0; \
	for period in $(TOP_BAD_PERIODS); do \
		for run in $(TOP_BAD_RUNS); do \
			log=$(TOP_BAD)/run_$$(echo "$$run" | tr -d '+' | tr ' =,' '_-_')_$$period.log; \
			$(TOP_BAD)/obj/Vcsc_tb +verilator+seed+1 $$run +period_ns=$$period > $$log 2>&1; \
			grep -m 1 "^ERROR" $$log | cut -c1-200; \
			if grep -qx "BENCH FAIL" $$log && grep -Eq "^ERROR.*(reads IDLE with|does not read IDLE with)" $$log; then \
				echo "TOP BENCH BAD-INPUT PASS: idle-early caught by the IDLE check, $$run at $$period ns"; \
			else \
				echo "TOP BENCH BAD-INPUT FAIL: idle-early not caught by the IDLE check, $$run at $$period ns"; \
				failed=1; \
			fi; \
		done; \
	done; \
	test $$failed = 0

.PHONY: lint bench bench-bad top-bench-bad
