# GUARD ASSERTION ON BAD COPIES
# The top bench's guard assertion holds every clear of a TILE_EN bit that a CTRL read shows to a block
# with no accepted job without its result and with the compute side's JOB_EN at 0. Each copy of the
# AHB-Lite slave below drops one term of the drained state: without IDLE a clear is taken while a result
# is held back, which the assertion must report as a clear with jobs in flight, and without JOB_EN one is
# taken while the compute side still takes jobs, which it must report as a job accepted after the clear.
# Each copy runs the bench's run with tile_guard at the clk period of each grade, and passes only where
# that run ends in BENCH FAIL with the assertion's message.
BUILD ?= build
GUARD_BAD := $(BUILD)/guard-bad
GUARD_DESIGN := designs/begonia_csc.json
GUARD_SLAVE := rtl/csc_ahb_slave.sv
GUARD_DRAINED := = ~job_enable & ~config_busy & compute_idle;
GUARD_BAD_RUN := +test=ahb,tile_guard +seed=4
GUARD_BAD_PERIODS := 1.25 1.111
GUARD_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS OPT_FAST=-O0 \
	-MAKEFLAGS OPT_SLOW=-O0 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module csc_tb

# Builds the copy $(1), whose drained state is $(2), and runs it until the assertion's message $(3)
define guard_bad_copy
	rm -rf $(GUARD_BAD)/$(1)
	mkdir -p $(GUARD_BAD)/$(1)/rtl
	sed -e 's/$(GUARD_DRAINED)/$(2)/' $(GUARD_SLAVE) > $(GUARD_BAD)/$(1)/$(GUARD_SLAVE)
	@test "$$(diff $(GUARD_SLAVE) $(GUARD_BAD)/$(1)/$(GUARD_SLAVE) | grep -c '^<')" = 1 || \
		{ echo "the bad copy $(1) does not change exactly one line of $(GUARD_SLAVE)"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(GUARD_DESIGN) | sed 's#^$(GUARD_SLAVE)$$#$(GUARD_BAD)/$(1)/$(GUARD_SLAVE)#' > $(GUARD_BAD)/$(1)/files.f
	@grep -qx "$(GUARD_BAD)/$(1)/$(GUARD_SLAVE)" $(GUARD_BAD)/$(1)/files.f || \
		{ echo "$(GUARD_SLAVE) is not among the files of $(GUARD_DESIGN)"; exit 1; }
	$(GUARD_VERILATOR) -Mdir $(GUARD_BAD)/$(1)/obj tests/tile/icg_model.sv -f $(GUARD_BAD)/$(1)/files.f \
		> $(GUARD_BAD)/$(1)/build.log 2>&1
	@for period in $(GUARD_BAD_PERIODS); do \
		log=$(GUARD_BAD)/$(1)/run_$$period.log; \
		$(GUARD_BAD)/$(1)/obj/Vcsc_tb +verilator+seed+1 $(GUARD_BAD_RUN) +period_ns=$$period > $$log 2>&1; \
		grep -m 1 "^ERROR.*guard assertion" $$log | cut -c1-200; \
		if grep -qx "BENCH FAIL" $$log && grep -Eq "^ERROR.*guard assertion: $(3)" $$log; then \
			echo "GUARD BAD-INPUT PASS: $(1) caught by the guard assertion at $$period ns"; \
		else \
			echo "GUARD BAD-INPUT FAIL: $(1) not caught by the guard assertion at $$period ns"; \
			exit 1; \
		fi; \
	done
endef

guard-bad:
	$(call guard_bad_copy,no-idle,= ~job_enable \& ~config_busy;,TILE_EN bits [0-9a-f]+ cleared by the CTRL write at [0-9.]+ ns with [0-9]+ accepted jobs)
	$(call guard_bad_copy,no-job-enable,= ~config_busy \& compute_idle;,(job [0-9a-f]+ accepted|TILE_EN bits [0-9a-f]+ cleared .* a job was accepted))

.PHONY: guard-bad
