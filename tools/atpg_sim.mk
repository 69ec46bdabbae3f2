# STUCK-AT PATTERN SIMULATION
# The simulator plays a STIL file of the pattern generator on a grade's final netlist, four-state,
# with the kit's cell models and without their timing (-nospecify), on 4 threads. The bench reads
# the STIL file at run time through its DPI-C reader. tests/atpg/bench_netlist.py writes, from the
# STIL file and an injection list, the bench's includes (one line a scan cell, one a fault) and the
# netlist copies of the parallel and fault runs. The serial good run simulates the netlists as they
# are.
#
#   make atpg-sim            parallel, serial and fault runs
#   make atpg-bad            the bad inputs, each of which must fail for its own reason
#   make atpg-ci             a short form on the tile
#   make atpg-force-probe    what the simulator's force on a cell's input pin reaches
#
# ATPG_LEVEL=tile runs the tile alone. ATPG_PATTERNS names the folder of the STIL file and the
# injection list, ATPG_STIL and ATPG_FAULTS the files themselves.
ATPG_LEVEL ?= top
ATPG_THREADS ?= 4
ATPG_LOAD_PULSES ?= 3
ATPG_SERIAL_LAST ?= 10
ATPG_FIRST ?= 0
ATPG_LAST ?= -1

ifeq ($(ATPG_LEVEL),tile)
ATPG_TOP ?= csc_tile
ATPG_NETLISTS ?= $(TILE_SCAN_NETLIST)
ATPG_MODELS ?=
else
ATPG_TOP ?= begonia_csc
ATPG_NETLISTS ?= $(TILE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
ATPG_MODELS ?= $(wildcard models/*.v)
endif

ATPG_PATTERNS ?= $(BUILD)/atpg/$(ATPG_TOP)
ATPG_STIL ?= $(ATPG_PATTERNS)/$(ATPG_TOP).stil
ATPG_FAULTS ?= $(ATPG_PATTERNS)/inject.txt
ATPG_OUT ?= $(BUILD)/atpg-sim/$(ATPG_TOP)
ATPG_BENCH := tests/atpg/atpg_tb.sv
ATPG_READER := tests/atpg/stil_reader.c

# The bench's command: log $(1) (its exit code in $(1).exit), include folder $(2), netlists $(3),
# plusargs $(4), STIL file $(5).
atpg_command = $(SIM_TOOL) sim -nospecify --top atpg_tb --threads $(ATPG_THREADS) --build-threads $(ATPG_THREADS) \
	+incdir+$(2) $(ATPG_OUT)/cells.v $(ATPG_MODELS) $(3) $(ATPG_BENCH) $(ATPG_READER) \
	+stil=$(5) +load_pulses=$(ATPG_LOAD_PULSES) $(4) > $(1) 2>&1; echo $$? > $(1).exit

# Includes and netlist copies in folder $(1) for STIL file $(2), injection list $(3) (none if
# empty) and the options $(4).
atpg_netlist = python3 tests/atpg/bench_netlist.py --stil $(2) $(addprefix --netlist ,$(ATPG_NETLISTS)) \
	--top $(ATPG_TOP) --cells $(ATPG_OUT)/cells.v $(if $(3),--faults $(3)) $(4) --out $(1)

# The netlist copies in folder $(1).
atpg_copies = $(addprefix $(1)/netlist/,$(notdir $(ATPG_NETLISTS)))

# Passes when run $(1) exited 0 and its log holds the verdict $(2); prints the verdict lines.
define atpg_verdict
	@grep -h '^ATPG \|^mismatch:\|^not caught:\|^chain .*: [0-9]* bits' $(1) | tail -40
	@test "$$(cat $(1).exit)" = 0 && grep -q '^$(2)' $(1) || { echo "$(3) FAIL: see $(1)"; exit 1; }
endef

# The runs of atpg-sim share one set of inputs.
ATPG_INPUTS = $(if $(ATPG_SKIP_INPUTS),,atpg-inputs)

atpg-inputs:
	@for file in $(ATPG_STIL) $(ATPG_NETLISTS) $(ATPG_BENCH) $(ATPG_READER); do \
		test -f $$file || { echo "ATPG SIM FAIL: missing $$file"; exit 1; }; done
	@test "$(ATPG_LEVEL)" = tile || test -n "$(ATPG_MODELS)" || { echo "ATPG SIM FAIL: no memory models"; exit 1; }
	rm -rf $(ATPG_OUT)
	mkdir -p $(ATPG_OUT)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(ATPG_OUT)/cells.v
	$(call atpg_netlist,$(ATPG_OUT)/serial,$(ATPG_STIL),,)
	$(call atpg_netlist,$(ATPG_OUT)/parallel,$(ATPG_STIL),,--load-harness)

# PARALLEL
# Every capture pattern from ATPG_FIRST to ATPG_LAST (-1: the last), loaded through the SI pins'
# load wires.
atpg-parallel: $(ATPG_INPUTS)
	$(call atpg_command,$(ATPG_OUT)/parallel.log,$(ATPG_OUT)/parallel,$(call atpg_copies,$(ATPG_OUT)/parallel),\
		+mode=parallel +first=$(ATPG_FIRST) +last=$(ATPG_LAST),$(ATPG_STIL))
	$(call atpg_verdict,$(ATPG_OUT)/parallel.log,ATPG SIM PASS: parallel,ATPG SIM)

# SERIAL
# The chain test and the capture patterns up to ATPG_SERIAL_LAST, every vector as written, on the
# netlists as they are.
atpg-serial: $(ATPG_INPUTS)
	$(call atpg_command,$(ATPG_OUT)/serial.log,$(ATPG_OUT)/serial,$(ATPG_NETLISTS),\
		+mode=serial +last=$(ATPG_SERIAL_LAST),$(ATPG_STIL))
	$(call atpg_verdict,$(ATPG_OUT)/serial.log,ATPG SIM PASS: serial,ATPG SIM)

# FAULTS
# Each fault of the list alone at its pattern: the chain test's serially, the others in parallel,
# each kind in a build of its own with its own faults' forces alone, since a forced net slows every
# cycle. A kind with no fault in the list is not run. The whole fails unless every fault of the
# list is run and caught.
ATPG_FAULT_OUT = $(ATPG_OUT)/faults
atpg_kind_serial = !/^\#/ && NF == 3 && $$3 == 0
atpg_kind_parallel = !/^\#/ && NF == 3 && $$3 != 0

atpg-faults: $(ATPG_INPUTS)
	@test -f $(ATPG_FAULTS) || { echo "ATPG FAULT FAIL: missing $(ATPG_FAULTS)"; exit 1; }
	rm -rf $(ATPG_FAULT_OUT)
	mkdir -p $(ATPG_FAULT_OUT)
	-$(MAKE) --no-print-directory --keep-going atpg-fault-serial atpg-fault-parallel
	@caught=0; injected=0; status=0; for kind in serial parallel; do \
		log=$(ATPG_FAULT_OUT)/$$kind.log; \
		line=$$(grep '^ATPG FAULT \(PASS\|FAIL\): [0-9]* of [0-9]* ' $$log 2>/dev/null | tail -1); \
		test -n "$$line" || { echo "ATPG FAULT FAIL: no verdict in $$log"; status=1; continue; }; \
		set -- $$(echo "$$line" | sed 's/^ATPG FAULT [A-Z]*: \([0-9]*\) of \([0-9]*\) .*/\1 \2/'); \
		caught=$$((caught + $$1)); injected=$$((injected + $$2)); \
		test "$$(cat $$log.exit)" = 0 || status=1; done; \
	listed=$$(awk '!/^#/ && NF' $(ATPG_FAULTS) | wc -l); \
	test $$injected = $$listed || { echo "ATPG FAULT FAIL: $$injected faults run of $$listed listed"; status=1; }; \
	if [ $$status = 0 ] && [ $$caught = $$injected ]; then echo "ATPG FAULT PASS: $$caught of $$injected faults caught"; \
	else echo "ATPG FAULT FAIL: $$caught of $$injected faults caught"; exit 1; fi

atpg-fault-serial atpg-fault-parallel: atpg-fault-%:
	mkdir -p $(ATPG_FAULT_OUT)/$*
	awk '$(atpg_kind_$*)' $(ATPG_FAULTS) > $(ATPG_FAULT_OUT)/$*/inject.txt
	@if [ -s $(ATPG_FAULT_OUT)/$*/inject.txt ]; then \
		$(call atpg_netlist,$(ATPG_FAULT_OUT)/$*,$(ATPG_STIL),$(ATPG_FAULT_OUT)/$*/inject.txt,\
			$(if $(filter parallel,$*),--load-harness)) && \
		$(call atpg_command,$(ATPG_FAULT_OUT)/$*.log,$(ATPG_FAULT_OUT)/$*,$(call atpg_copies,$(ATPG_FAULT_OUT)/$*),\
			+mode=faults +fault_kind=$*,$(ATPG_STIL)); \
	else \
		echo "ATPG FAULT PASS: 0 of 0 $* faults caught" > $(ATPG_FAULT_OUT)/$*.log; \
		echo 0 > $(ATPG_FAULT_OUT)/$*.log.exit; \
	fi
	@grep -h '^not caught:\|^ATPG' $(ATPG_FAULT_OUT)/$*.log
	@test "$$(cat $(ATPG_FAULT_OUT)/$*.log.exit)" = 0

# ALL
atpg-sim:
	$(MAKE) --no-print-directory atpg-inputs
	$(MAKE) --no-print-directory --keep-going atpg-parallel atpg-serial atpg-faults ATPG_SKIP_INPUTS=1
	@echo "ATPG SIM ALL PASS: parallel, serial and fault runs of $(notdir $(ATPG_STIL))"

# BAD INPUTS
# Each must fail, and for its own reason: one expected bit flipped (that bit reported alone), two
# chains' data swapped (mismatches on those chains alone), one data string cut short (a read error
# that names it), and a fault claimed for a pattern under which it cannot show (that fault alone not
# caught).
ATPG_BAD = $(ATPG_OUT)/bad
ATPG_BAD_PATTERN ?= 1
ATPG_BAD_LAST ?= 3
ATPG_BAD_CASES ?= flip swap cut claim

atpg-bad: $(ATPG_INPUTS)
	rm -rf $(ATPG_BAD)
	mkdir -p $(ATPG_BAD)
	$(MAKE) --no-print-directory --keep-going $(addprefix atpg-bad-,$(ATPG_BAD_CASES))
	@echo "ATPG BAD-INPUT PASS: $(ATPG_BAD_CASES): each failed for its own reason"

atpg-bad-flip:
	python3 tests/atpg/bad_inputs.py flip --stil $(ATPG_STIL) --out $(ATPG_BAD)/flip.stil --pattern $(ATPG_BAD_PATTERN)
	$(call atpg_netlist,$(ATPG_BAD)/flip,$(ATPG_BAD)/flip.stil,,--load-harness)
	$(call atpg_command,$(ATPG_BAD)/flip.log,$(ATPG_BAD)/flip,$(call atpg_copies,$(ATPG_BAD)/flip),\
		+mode=parallel +first=$(ATPG_BAD_PATTERN) +last=$(ATPG_BAD_PATTERN),$(ATPG_BAD)/flip.stil)
	@grep -h '^ATPG\|^mismatch:' $(ATPG_BAD)/flip.log
	@test "$$(cat $(ATPG_BAD)/flip.log.exit)" != 0 && \
		grep -q '^ATPG SIM FAIL: parallel, 1 patterns, .*, 1 mismatches' $(ATPG_BAD)/flip.log && \
		grep -qF "mismatch: $$(cat $(ATPG_BAD)/flip.stil.expect)" $(ATPG_BAD)/flip.log || \
		{ echo "ATPG BAD-INPUT FAIL: the flipped bit was not reported alone"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the flipped bit was reported alone"

atpg-bad-swap:
	python3 tests/atpg/bad_inputs.py swap --stil $(ATPG_STIL) --out $(ATPG_BAD)/swap.stil --chains 0 1
	$(call atpg_netlist,$(ATPG_BAD)/swap,$(ATPG_BAD)/swap.stil,,--load-harness)
	$(call atpg_command,$(ATPG_BAD)/swap.log,$(ATPG_BAD)/swap,$(call atpg_copies,$(ATPG_BAD)/swap),\
		+mode=parallel +first=1 +last=$(ATPG_BAD_LAST),$(ATPG_BAD)/swap.stil)
	@grep -h '^ATPG\|^chain .*: [0-9]* bits' $(ATPG_BAD)/swap.log
	@test "$$(cat $(ATPG_BAD)/swap.log.exit)" != 0 && grep -q '^ATPG SIM FAIL: parallel' $(ATPG_BAD)/swap.log && \
		for chain in $$(cat $(ATPG_BAD)/swap.stil.expect); do \
			grep -q "^chain $$chain: [0-9]* bits compared, [1-9][0-9]* mismatches" $(ATPG_BAD)/swap.log || exit 1; \
		done && \
		test $$(grep -c '^chain .*: [0-9]* bits compared, [1-9][0-9]* mismatches' $(ATPG_BAD)/swap.log) = 2 || \
		{ echo "ATPG BAD-INPUT FAIL: the swapped chains were not found alone"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the swapped chains mismatch, and no other chain"

atpg-bad-cut:
	python3 tests/atpg/bad_inputs.py cut --stil $(ATPG_STIL) --out $(ATPG_BAD)/cut.stil --pattern $(ATPG_BAD_PATTERN)
	$(call atpg_command,$(ATPG_BAD)/cut.log,$(ATPG_OUT)/serial,$(ATPG_NETLISTS),+mode=serial +last=0,$(ATPG_BAD)/cut.stil)
	@grep -h '^ATPG' $(ATPG_BAD)/cut.log
	@test "$$(cat $(ATPG_BAD)/cut.log.exit)" != 0 && \
		grep -q '^ATPG SIM FAIL: cannot read the STIL file' $(ATPG_BAD)/cut.log && \
		grep -qF "$$(cat $(ATPG_BAD)/cut.stil.expect)" $(ATPG_BAD)/cut.log || \
		{ echo "ATPG BAD-INPUT FAIL: the short data string was not refused"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the short data string was refused"

atpg-bad-claim:
	python3 tests/atpg/bad_inputs.py claim --stil $(ATPG_STIL) --out $(ATPG_BAD)/claim.txt \
		--pattern $(ATPG_BAD_PATTERN) --faults $(ATPG_FAULTS)
	$(call atpg_netlist,$(ATPG_BAD)/claim,$(ATPG_STIL),$(ATPG_BAD)/claim.txt,--load-harness)
	$(call atpg_command,$(ATPG_BAD)/claim.log,$(ATPG_BAD)/claim,$(call atpg_copies,$(ATPG_BAD)/claim),\
		+mode=faults +fault_kind=parallel,$(ATPG_STIL))
	@grep -h '^ATPG\|^caught:\|^not caught:' $(ATPG_BAD)/claim.log
	@count=$$(grep -c . $(ATPG_BAD)/claim.txt); \
	test "$$(cat $(ATPG_BAD)/claim.log.exit)" != 0 && grep -qF "$$(cat $(ATPG_BAD)/claim.txt.expect)" $(ATPG_BAD)/claim.log && \
		grep -q "^ATPG FAULT FAIL: $$((count - 1)) of $$count parallel faults caught" $(ATPG_BAD)/claim.log || \
		{ echo "ATPG BAD-INPUT FAIL: the false claim was not found alone"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the false claim was the one fault not caught"

.PHONY: atpg-inputs atpg-parallel atpg-serial atpg-faults atpg-fault-serial atpg-fault-parallel atpg-sim atpg-bad \
	atpg-bad-flip atpg-bad-swap atpg-bad-cut atpg-bad-claim
