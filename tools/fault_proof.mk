# STUCK-AT FAULT PROOFS
# A seeded sample of the fault list's redundant (RE) and blocked (BL) faults. Each fault's good and
# faulty capture cones (scripts/fault_proof.py) are compared by the equivalence checker with scan_en
# and test_mode held at 0, and again with both free, which a redundant fault must also pass.
FAULT_PROOF := $(BUILD)/fault-proof
FAULT_PROOF_SOURCE ?= $(BUILD)
FAULT_PROOF_LIST ?= $(BUILD)/$(TOP)/atpg/faults.txt
FAULT_PROOF_TOP_NETLIST = $(FAULT_PROOF_SOURCE)/$(TOP)/spared/$(TOP).v
FAULT_PROOF_TILE_NETLIST = $(FAULT_PROOF_SOURCE)/$(TILE)/spared/$(TILE).v
FAULT_PROOF_FLOW_VALUES = $(FAULT_PROOF_SOURCE)/$(TILE)/synth/flow_values.txt
FAULT_PROOF_MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeregfile_64x64.lib)
FAULT_PROOF_SEED ?= 1
FAULT_PROOF_COUNT ?= 20

# Four proofs at a time, one search thread each. The checker starts helper threads and its proof
# judge besides, so every proof is bound to the first four processors that this make may use.
FAULT_PROOF_JOBS := 4
FAULT_PROOF_THREADS := 1
FAULT_PROOF_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:4])))')
FAULT_PROOF_WALL_S := 300
FAULT_PROOF_TIMEOUT_S := 360
FAULT_PROOF_VARIANTS := held free

fault_proof_libs = $$(sed -n 's/^SLOW_LIB_FILES: //p' $(FAULT_PROOF_FLOW_VALUES))

# Builds the cones of a sample in $(1), with the extra arguments $(2).
define fault_proof_inputs
	$(call check_inputs,$(FAULT_PROOF_LIST) $(FAULT_PROOF_TOP_NETLIST) $(FAULT_PROOF_TILE_NETLIST) \
		$(FAULT_PROOF_FLOW_VALUES))
	rm -rf $(1) $(1).log
	mkdir -p $(1)
	python3 scripts/fault_proof.py build --faults $(FAULT_PROOF_LIST) \
		--top $(FAULT_PROOF_TOP_NETLIST) --tile $(FAULT_PROOF_TILE_NETLIST) \
		--liberty $(fault_proof_libs) --macro-liberty $(FAULT_PROOF_MACRO_LIBS) \
		--seed $(FAULT_PROOF_SEED) --count $(FAULT_PROOF_COUNT) --out $(1) $(2) \
		> $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	@cat $(1).log
endef

# Proves every cone in $(1), $(FAULT_PROOF_JOBS) at a time.
fault_proof_run = $(MAKE) --no-print-directory -j$(FAULT_PROOF_JOBS) fault-proof-jobs FAULT_PROOF_RUN=$(1)

# One proof of the cone in $(1) with the variant $(2): held keeps the constants, free drops them.
# The checker refuses paths through symbolic links, so it runs in the real folder.
define fault_proof_job
	sed -e "s|@LIBERTY@|$$(echo $(fault_proof_libs) | sed 's/ /, /g')|" \
		-e 's|@THREADS@|$(FAULT_PROOF_THREADS)|' -e 's|@WALL@|$(FAULT_PROOF_WALL_S)|' -e 's|@VARIANT@|$(2)|' \
		$(if $(filter free,$(2)),-e '/^constants:/d') tools/fault_proof/job.yaml.in > $(1)/job_$(2).yaml
	cd $$(realpath $(1)) && { taskset -c $(FAULT_PROOF_CPUS) timeout $(FAULT_PROOF_TIMEOUT_S) $(EQUIV_TOOL) --config job_$(2).yaml \
		> run_$(2).log 2>&1; echo $$? > exit_$(2); }
	python3 tools/fault_proof/verdict.py $(1) $(2) $$(sed -n 's/^observed //p' $(1)/cone.txt)
	@echo "$(notdir $(1)) $(2): $$(sed -n 's/^verdict //p' $(1)/result_$(2).txt)"
endef

ifdef FAULT_PROOF_RUN
FAULT_PROOF_CONES := $(patsubst %/in/good.v,%,$(wildcard $(FAULT_PROOF_RUN)/*/in/good.v))

fault-proof-jobs: $(foreach variant,$(FAULT_PROOF_VARIANTS),$(addsuffix /result_$(variant).txt,$(FAULT_PROOF_CONES)))

$(FAULT_PROOF_RUN)/%/result_held.txt: $(FAULT_PROOF_RUN)/%/in/good.v
	$(call fault_proof_job,$(FAULT_PROOF_RUN)/$*,held)

$(FAULT_PROOF_RUN)/%/result_free.txt: $(FAULT_PROOF_RUN)/%/in/good.v
	$(call fault_proof_job,$(FAULT_PROOF_RUN)/$*,free)
endif

fault-proof:
	$(call fault_proof_inputs,$(FAULT_PROOF))
	$(call fault_proof_run,$(FAULT_PROOF))
	python3 scripts/fault_proof.py summary --out $(FAULT_PROOF)

# The same step on detected faults of the list claimed redundant must fail on each of them, with a
# difference found under the constants. One is enough as a bad input; more cross-check the capture
# model against the generator's detections.
FAULT_PROOF_BAD := $(FAULT_PROOF)-bad
FAULT_PROOF_CLAIMED ?= 1

fault-proof-bad:
	$(call fault_proof_inputs,$(FAULT_PROOF_BAD),--classes --claim-detected $(FAULT_PROOF_CLAIMED))
	$(call fault_proof_run,$(FAULT_PROOF_BAD))
	python3 scripts/fault_proof.py summary --out $(FAULT_PROOF_BAD) > $(FAULT_PROOF_BAD)/summary.log; \
		echo $$? > $(FAULT_PROOF_BAD)/summary_exit
	@grep "^MISS .*scan_en and test_mode at 0\|^FAULT PROOF" $(FAULT_PROOF_BAD)/summary.log
	@differ=$$(grep -c "^MISS [0-9]* RE .*: differs with scan_en and test_mode at 0 (exit 1:" \
		$(FAULT_PROOF_BAD)/summary.log); \
	test "$$(cat $(FAULT_PROOF_BAD)/summary_exit)" = 1 && test "$$differ" = $(FAULT_PROOF_CLAIMED) || \
		{ echo "FAULT PROOF BAD-INPUT FAIL: $$differ of $(FAULT_PROOF_CLAIMED) detected faults claimed redundant differ"; \
		exit 1; }
	@echo "FAULT PROOF BAD-INPUT PASS: $(FAULT_PROOF_CLAIMED) of $(FAULT_PROOF_CLAIMED) detected faults claimed redundant differ"

.PHONY: fault-proof fault-proof-bad fault-proof-jobs
