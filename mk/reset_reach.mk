# RESET REACH
# The top's RTL, elaborated flat by Yosys with the clock gate cell and the macros as black boxes, is traced
# from rst_n and from the compute reset synchronizer's stages through its logic to the first registers,
# clock gate enables, macro pins and output ports. Only the synchronizer, the data input of the plain
# flip-flop behind it and the three ports that the assertion forces low may be reached (Begonia-CSC
# specification, section Clocks and resets). It takes a few seconds.
BUILD ?= build
RESET_REACH := $(BUILD)/reset-reach
RESET_REACH_DESIGN := designs/begonia_csc.json
RESET_REACH_RUN := python3 tests/reset/reset_reach.py --design $(RESET_REACH_DESIGN) --cells tests/reset/reach_cells.sv

reset-reach:
	$(RESET_REACH_RUN) --work $(RESET_REACH)/rtl

# Runs the check on a copy of the RTL with one line of $(2) changed by the sed command $(3), and expects it
# to fail with a finding that matches $(4).
define reset_reach_bad
	rm -rf $(RESET_REACH)/$(1)
	mkdir -p $(RESET_REACH)/$(1)/rtl
	sed -e '$(3)' $(2) > $(RESET_REACH)/$(1)/$(2)
	@test "$$(diff $(2) $(RESET_REACH)/$(1)/$(2) | grep -c '^<')" = 1 || \
		{ echo "the bad copy $(1) does not change exactly one line of $(2)"; exit 1; }
	$(RESET_REACH_RUN) --work $(RESET_REACH)/$(1) --replace $(2)=$(RESET_REACH)/$(1)/$(2) \
		> $(RESET_REACH)/$(1)/run.log 2>&1; echo $$? > $(RESET_REACH)/$(1)/exit_code
	@grep -m 3 "^FAIL" $(RESET_REACH)/$(1)/run.log | cut -c1-200
	@test "$$(cat $(RESET_REACH)/$(1)/exit_code)" = 1 && grep -Eq "^FAIL: $(4)" $(RESET_REACH)/$(1)/run.log || \
		{ echo "RESET REACH BAD-INPUT FAIL: $(1) was not caught"; exit 1; }
	@echo "RESET REACH BAD-INPUT PASS: $(1) caught"
endef

# The fill and job ports accepting from their forced pins, the synchronous resets taken from the forced
# reset, and res_valid without its forcing.
RESET_REACH_STAGE := u_control.u_reset_sync.second_stage

reset-reach-bad:
	$(call reset_reach_bad,fill-pin,rtl/csc_fill_stage.sv,s/assign fill_accepted = fill_valid & ready_q;/assign fill_accepted = fill_valid \& fill_ready;/,$(RESET_REACH_STAGE) reaches pin D of register u_fill.input_valid_q )
	$(call reset_reach_bad,job-pin,rtl/csc_job_port.sv,s/assign job_accepted = job_valid & ready_q;/assign job_accepted = job_valid \& job_ready;/,$(RESET_REACH_STAGE) reaches pin ENA of ICGx1_ASAP7_75t_R u_job_port.u_data_gate.u_cell )
	$(call reset_reach_bad,forced-resets,rtl/csc_control.sv,s/assign reset_n = reset_last_n;/assign reset_n = reset_now_n;/,$(RESET_REACH_STAGE) reaches pin D of register u_banks.wait_q )
	$(call reset_reach_bad,unforced-result,rtl/csc_result_merge.sv,s/assign res_valid = out_valid_q & reset_now_n;/assign res_valid = out_valid_q;/,$(RESET_REACH_STAGE) does not force the output port res_valid)

.PHONY: reset-reach reset-reach-bad
