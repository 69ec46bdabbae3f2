# TOP BENCH ON BAD COPIES OF THE BAND
# Each copy changes one line of the band's RTL, and one of the bench's runs must end in BENCH FAIL with the
# message named, at the clk period of each grade:
# - commit-in-reset: the banks take a commit write while reset_n is low, so a word 2 offered as rst_n asserts
#   and taken from the registered ready commits its segment, which the compute reset runs see as a result
#   read from the fill that straddled rst_n;
# - head-wait: a word 2 holds the job at the queue head from its own edge on, so the head_commit test sees
#   two conflicts for one commit.
BUILD ?= build
BAND_BAD := $(BUILD)/band-bad
BAND_BAD_DESIGN := designs/begonia_csc.json
BAND_BAD_PERIODS := 1.25 1.111
BAND_BAD_RESETS_RUN := +test=resets,idle +seed=6
BAND_BAD_HEAD_RUN := +test=random,head_commit +seed=1
BAND_BAD_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS OPT_FAST=-O0 \
	-MAKEFLAGS OPT_SLOW=-O0 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module csc_tb

# Builds the copy $(1) with the sed command $(3) on $(2), runs it with the plusargs $(4) and expects a line
# that matches $(5)
define band_bad_copy
	rm -rf $(BAND_BAD)/$(1)
	mkdir -p $(BAND_BAD)/$(1)/rtl
	sed -e '$(3)' $(2) > $(BAND_BAD)/$(1)/$(2)
	@test "$$(diff $(2) $(BAND_BAD)/$(1)/$(2) | grep -c '^<')" = 1 || \
		{ echo "the bad copy $(1) does not change exactly one line of $(2)"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(BAND_BAD_DESIGN) | sed 's#^$(2)$$#$(BAND_BAD)/$(1)/$(2)#' > $(BAND_BAD)/$(1)/files.f
	@grep -qx "$(BAND_BAD)/$(1)/$(2)" $(BAND_BAD)/$(1)/files.f || \
		{ echo "$(2) is not among the files of $(BAND_BAD_DESIGN)"; exit 1; }
	$(BAND_BAD_VERILATOR) -Mdir $(BAND_BAD)/$(1)/obj tests/tile/icg_model.sv -f $(BAND_BAD)/$(1)/files.f \
		> $(BAND_BAD)/$(1)/build.log 2>&1
	@for period in $(BAND_BAD_PERIODS); do \
		log=$(BAND_BAD)/$(1)/run_$$period.log; \
		$(BAND_BAD)/$(1)/obj/Vcsc_tb +verilator+seed+1 $(4) +period_ns=$$period > $$log 2>&1; \
		grep -m 1 "^ERROR" $$log | cut -c1-200; \
		if grep -qx "BENCH FAIL" $$log && grep -Eq "$(5)" $$log; then \
			echo "BAND BENCH BAD-INPUT PASS: $(1) caught at $$period ns"; \
		else \
			echo "BAND BENCH BAD-INPUT FAIL: $(1) not caught at $$period ns"; \
			exit 1; \
		fi; \
	done
endef

band-bench-bad:
	$(call band_bad_copy,commit-in-reset,rtl/csc_bank_array.sv,s/assign commit_write = commit_valid & ~(job_grant & same_bank) & reset_n;/assign commit_write = commit_valid \& ~(job_grant \& same_bank);/,$(BAND_BAD_RESETS_RUN),the result fits the last version with words 111 taken from the fill that straddled rst_n)
	$(call band_bad_copy,head-wait,rtl/csc_fill_stage.sv,s/assign pending_valid = word2_waited_two_q;/assign pending_valid = word2_commits;/,$(BAND_BAD_HEAD_RUN),^ERROR.*CONFLICTS rose by 2 for a commit to the head job's segment)

.PHONY: band-bench-bad
