# STUCK-AT PATTERN SIMULATION
# The simulator plays a STIL file of the pattern generator on a grade's final netlist, four-state,
# with the kit's cell models and without their timing (-nospecify), on 4 threads. The bench reads
# the STIL file at run time through its DPI-C reader. tests/atpg/bench_netlist.py writes, from the
# STIL file and an injection list, the bench's includes (one line a scan cell, one a fault) and the
# netlist copies of the parallel and fault runs. The serial good run simulates the netlists as they
# are. ATPG_LEVEL=tile runs the tile alone. ATPG_PATTERNS names the folder of the STIL file and the
# injection list, ATPG_STIL and ATPG_FAULTS the files themselves.
ATPG_LEVEL ?= top
ATPG_SIM_THREADS ?= 4
ATPG_LOAD_PULSES ?= 3
ATPG_SERIAL_LAST ?= 10
ATPG_FIRST ?= 0
ATPG_LAST ?= -1
ATPG_PARALLEL_ARGS ?=

ifeq ($(ATPG_LEVEL),tile)
ATPG_TOP ?= csc_tile
ATPG_NETLISTS ?= $(TILE_SCAN_NETLIST)
ATPG_MODELS ?=
else
ATPG_TOP ?= begonia_csc
ATPG_NETLISTS ?= $(TILE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
ATPG_MODELS ?= $(wildcard models/*.v)
endif

ifeq ($(ATPG_LEVEL),tile)
ATPG_PATTERNS ?= $(ATPG_SHORT_DIR)
ATPG_STIL ?= $(ATPG_PATTERNS)/$(ATPG_TOP).stil
else
ATPG_PATTERNS ?= $(ATPG_DIR)
ATPG_STIL ?= $(ATPG_PATTERNS)/$(ATPG_NAME).stil
endif
ATPG_FAULTS ?= $(ATPG_PATTERNS)/inject.txt
ATPG_OUT ?= $(BUILD)/atpg-sim/$(ATPG_TOP)
ATPG_BENCH := tests/atpg/atpg_tb.sv
ATPG_READER := tests/atpg/stil_reader.c

# The bench's command: log $(1) (its exit code in $(1).exit), include folder $(2), netlists $(3),
# plusargs $(4), STIL file $(5).
atpg_command = $(SIM_TOOL) sim -nospecify --top atpg_tb --threads $(ATPG_SIM_THREADS) --build-threads $(ATPG_SIM_THREADS) \
	+incdir+$(2) $(ATPG_OUT)/cells.v $(ATPG_MODELS) $(3) $(ATPG_BENCH) $(ATPG_READER) \
	+stil=$(strip $(5)) +load_pulses=$(ATPG_LOAD_PULSES) $(4) > $(1) 2>&1; echo $$? > $(1).exit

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
		+mode=parallel +first=$(ATPG_FIRST) +last=$(ATPG_LAST) $(ATPG_PARALLEL_ARGS),$(ATPG_STIL))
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
	$(MAKE) --no-print-directory --keep-going atpg-chains atpg-parallel atpg-serial atpg-faults ATPG_SKIP_INPUTS=1
	@echo "ATPG SIM ALL PASS: chains, parallel, serial and fault runs of $(notdir $(ATPG_STIL))"

# BAD INPUTS
# Each must fail, and for its own reason: one expected bit flipped (that bit reported alone, by the
# parallel and the serial run), two
# chains' data swapped (mismatches on both, and at least 90% of all on them, since a tile loaded
# with the other chain's data also sends other values into the band's registers), one data string
# cut short (a read error
# that names it), scan_en raised in the capture pulse (the protocol check refuses it), a fault
# claimed for a pattern under which it cannot show (that fault alone not caught), and two cells of
# a chain exchanged (the chain check names the place).
ATPG_BAD = $(ATPG_OUT)/bad
ATPG_BAD_PATTERN ?= 1
ATPG_BAD_LAST ?= 3
ATPG_BAD_CASES ?= flip swap cut protocol claim order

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
	$(call atpg_netlist,$(ATPG_BAD)/flip_serial,$(ATPG_BAD)/flip.stil,,)
	$(call atpg_command,$(ATPG_BAD)/flip_serial.log,$(ATPG_BAD)/flip_serial,$(ATPG_NETLISTS),\
		+mode=serial +last=$(ATPG_BAD_PATTERN),$(ATPG_BAD)/flip.stil)
	@grep -h '^ATPG\|^mismatch:' $(ATPG_BAD)/flip.log $(ATPG_BAD)/flip_serial.log
	@test "$$(cat $(ATPG_BAD)/flip.log.exit)" != 0 && \
		grep -q '^ATPG SIM FAIL: parallel, 1 patterns, .*, 1 mismatches' $(ATPG_BAD)/flip.log && \
		grep -qF "mismatch: $$(cat $(ATPG_BAD)/flip.stil.expect)" $(ATPG_BAD)/flip.log && \
		test "$$(cat $(ATPG_BAD)/flip_serial.log.exit)" != 0 && \
		grep -q '^ATPG SIM FAIL: serial, .*, 1 mismatches' $(ATPG_BAD)/flip_serial.log && \
		grep -qF "mismatch: $$(cat $(ATPG_BAD)/flip.stil.expect)" $(ATPG_BAD)/flip_serial.log || \
		{ echo "ATPG BAD-INPUT FAIL: the flipped bit was not reported alone in both modes"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the flipped bit was reported alone, in parallel and serially"

atpg-bad-swap:
	python3 tests/atpg/bad_inputs.py swap --stil $(ATPG_STIL) --out $(ATPG_BAD)/swap.stil --chains 0 1
	$(call atpg_netlist,$(ATPG_BAD)/swap,$(ATPG_BAD)/swap.stil,,--load-harness)
	$(call atpg_command,$(ATPG_BAD)/swap.log,$(ATPG_BAD)/swap,$(call atpg_copies,$(ATPG_BAD)/swap),\
		+mode=parallel +first=1 +last=$(ATPG_BAD_LAST),$(ATPG_BAD)/swap.stil)
	@grep -h '^ATPG\|^chain .*: [0-9]* bits' $(ATPG_BAD)/swap.log
	@test "$$(cat $(ATPG_BAD)/swap.log.exit)" != 0 && grep -q '^ATPG SIM FAIL: parallel' $(ATPG_BAD)/swap.log && \
		awk -v first=$$(sed -n 1p $(ATPG_BAD)/swap.stil.expect) -v second=$$(sed -n 2p $(ATPG_BAD)/swap.stil.expect) \
			'/^chain .*: [0-9]* bits compared, [0-9]* mismatches$$/ { name = $$2; sub(":", "", name); \
			all += $$6; if (name == first || name == second) { own += $$6; if ($$6 > 0) hit++ } } \
			END { exit !(hit == 2 && own >= 0.9 * all) }' $(ATPG_BAD)/swap.log || \
		{ echo "ATPG BAD-INPUT FAIL: the swapped chains do not hold the mismatches"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: both swapped chains mismatch and hold at least 90% of the mismatches"

atpg-bad-cut:
	python3 tests/atpg/bad_inputs.py cut --stil $(ATPG_STIL) --out $(ATPG_BAD)/cut.stil --pattern $(ATPG_BAD_PATTERN)
	$(call atpg_command,$(ATPG_BAD)/cut.log,$(ATPG_OUT)/serial,$(ATPG_NETLISTS),+mode=serial +last=0,$(ATPG_BAD)/cut.stil)
	@grep -h '^ATPG' $(ATPG_BAD)/cut.log
	@test "$$(cat $(ATPG_BAD)/cut.log.exit)" != 0 && \
		grep -q '^ATPG SIM FAIL: cannot read the STIL file' $(ATPG_BAD)/cut.log && \
		grep -qF "$$(cat $(ATPG_BAD)/cut.stil.expect)" $(ATPG_BAD)/cut.log || \
		{ echo "ATPG BAD-INPUT FAIL: the short data string was not refused"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the short data string was refused"

atpg-bad-protocol:
	python3 tests/atpg/bad_inputs.py protocol --stil $(ATPG_STIL) --out $(ATPG_BAD)/protocol.stil
	$(call atpg_command,$(ATPG_BAD)/protocol.log,$(ATPG_OUT)/serial,$(ATPG_NETLISTS),+mode=serial +last=1,\
		$(ATPG_BAD)/protocol.stil)
	@grep -h '^ATPG' $(ATPG_BAD)/protocol.log
	@test "$$(cat $(ATPG_BAD)/protocol.log.exit)" != 0 && grep -q '^ATPG SIM FAIL: ' $(ATPG_BAD)/protocol.log && \
		grep -qF "$$(cat $(ATPG_BAD)/protocol.stil.expect)" $(ATPG_BAD)/protocol.log || \
		{ echo "ATPG BAD-INPUT FAIL: scan_en raised in the capture pulse was not refused"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: scan_en raised in the capture pulse was refused"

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

# CHAINS
# The STIL file's chains (ports, clock, cells in order, every inversion) must be those traced in the
# netlists. Its bad input exchanges two cells of chain 0.
ATPG_CHAIN_COUNT = $(if $(filter tile,$(ATPG_LEVEL)),2,18)
atpg_chains = python3 tests/atpg/chain_stil.py $(addprefix --netlist ,$(ATPG_NETLISTS)) --top $(ATPG_TOP) \
	--cells $(ATPG_OUT)/cells.v --chains $(ATPG_CHAIN_COUNT) --compare $(1) > $(2) 2>&1; echo $$? > $(2).exit

atpg-chains: $(ATPG_INPUTS)
	$(call atpg_chains,$(ATPG_STIL),$(ATPG_OUT)/chains.log)
	$(call atpg_verdict,$(ATPG_OUT)/chains.log,ATPG CHAINS PASS,ATPG CHAINS)

atpg-bad-order:
	python3 tests/atpg/bad_inputs.py order --stil $(ATPG_STIL) --out $(ATPG_BAD)/order.stil --chain 0 --position 10
	$(call atpg_chains,$(ATPG_BAD)/order.stil,$(ATPG_BAD)/order.log)
	@grep -h '^ATPG\|^chain ' $(ATPG_BAD)/order.log
	@test "$$(cat $(ATPG_BAD)/order.log.exit)" != 0 && grep -q '^ATPG CHAINS FAIL' $(ATPG_BAD)/order.log && \
		grep -qF "$$(cat $(ATPG_BAD)/order.stil.expect)" $(ATPG_BAD)/order.log || \
		{ echo "ATPG BAD-INPUT FAIL: the exchanged cells were not found"; exit 1; }
	@echo "ATPG BAD-INPUT PASS: the exchanged cells were found"

# CHAIN TEST FROM THE NETLIST
# A STIL file with the chain test alone, written from the chains traced in the netlists, played
# serially and loaded in parallel: a check of the bench that needs no pattern generator. On a copy of
# the tile netlist with one hop of chain 0 cut, the serial run must fail on chain 0 and pass on
# chain 1.
ATPG_SELF = $(BUILD)/atpg-sim/$(ATPG_TOP)-chain-test
atpg_self_stil = python3 tests/atpg/chain_stil.py $(addprefix --netlist ,$(ATPG_NETLISTS)) --top $(ATPG_TOP) \
	--cells $(ATPG_SELF)/cells.v --chains $(ATPG_CHAIN_COUNT) --out $(ATPG_SELF)/chain_test.stil

atpg-chain-test:
	rm -rf $(ATPG_SELF)
	mkdir -p $(ATPG_SELF)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(ATPG_SELF)/cells.v
	$(atpg_self_stil)
	$(MAKE) --no-print-directory atpg-inputs atpg-serial atpg-parallel atpg-chain-cut ATPG_SKIP_INPUTS=1 \
		ATPG_STIL=$(ATPG_SELF)/chain_test.stil ATPG_OUT=$(ATPG_SELF)/run ATPG_SERIAL_LAST=0 ATPG_PARALLEL_ARGS=+chain_test=1
	@echo "ATPG CHAIN TEST PASS: the netlist's own chain test passes serially and in parallel, and finds a cut hop"

ATPG_CUT_NETLISTS = $(ATPG_OUT)/cut/$(notdir $(firstword $(ATPG_NETLISTS))) $(wordlist 2,9,$(ATPG_NETLISTS))

atpg-chain-cut:
	mkdir -p $(ATPG_OUT)/cut
	python3 tests/scan/cut_hop.py --netlist $(firstword $(ATPG_NETLISTS)) --chains $(TILE_SCAN_CHAINS) --chain 0 \
		--out $(firstword $(ATPG_CUT_NETLISTS))
	$(call atpg_command,$(ATPG_OUT)/cut.log,$(ATPG_OUT)/serial,$(ATPG_CUT_NETLISTS),+mode=serial +last=0,$(ATPG_STIL))
	@grep -h '^ATPG\|^chain chain[01]:' $(ATPG_OUT)/cut.log
	@test "$$(cat $(ATPG_OUT)/cut.log.exit)" != 0 && \
		grep -q '^chain chain0: [0-9]* bits compared, [1-9][0-9]* mismatches' $(ATPG_OUT)/cut.log && \
		grep -q '^chain chain1: [0-9]* bits compared, 0 mismatches' $(ATPG_OUT)/cut.log || \
		{ echo "ATPG CHAIN TEST FAIL: the cut hop of chain 0 was not found"; exit 1; }

# READER
# The STIL reader alone, compiled with its unit test: a small good file read and played, and each of
# its bad copies refused with its own message.
ATPG_READER_OUT = $(BUILD)/atpg-sim/reader

atpg-reader-test:
	rm -rf $(ATPG_READER_OUT)
	mkdir -p $(ATPG_READER_OUT)
	cc -O2 -Wall -Wextra -Werror -o $(ATPG_READER_OUT)/stil_reader_test tests/atpg/stil_reader_test.c $(ATPG_READER)
	$(ATPG_READER_OUT)/stil_reader_test $(ATPG_READER_OUT) > $(ATPG_READER_OUT)/test.log 2>&1; \
		echo $$? > $(ATPG_READER_OUT)/test.log.exit
	$(call atpg_verdict,$(ATPG_READER_OUT)/test.log,STIL READER PASS,STIL READER)
	@grep -h '^STIL READER' $(ATPG_READER_OUT)/test.log

# FORCE PROBE
# A force on a cell's input pin, on a small netlist: the probe reports what it reaches, and passes
# when the bench's input pin fault reaches that pin alone and its output pin fault the whole net. A
# build that forces the pin itself must fail.
ATPG_PROBE = $(BUILD)/atpg-sim/probe
atpg_probe = $(SIM_TOOL) sim -nospecify --top force_probe_tb --threads 1 +incdir+$(ATPG_PROBE) $(1) \
	$(ATPG_PROBE)/cells.v $(ATPG_PROBE)/netlist/probe.v $(ATPG_PROBE)/plain.v tests/atpg/force_probe_tb.sv > $(2) 2>&1; \
	echo $$? > $(2).exit

atpg-force-probe:
	rm -rf $(ATPG_PROBE)
	python3 tests/atpg/force_probe.py --out $(ATPG_PROBE)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(ATPG_PROBE)/cells.v
	python3 tests/atpg/bench_netlist.py --stil $(ATPG_PROBE)/probe.stil --netlist $(ATPG_PROBE)/probe.v --top probe \
		--cells $(ATPG_PROBE)/cells.v --faults $(ATPG_PROBE)/inject.txt --out $(ATPG_PROBE)
	$(call atpg_probe,,$(ATPG_PROBE)/probe.log)
	$(call atpg_probe,+define+PROBE_PIN_FORCE,$(ATPG_PROBE)/pin_force.log)
	@grep -h '^FORCE PROBE' $(ATPG_PROBE)/probe.log $(ATPG_PROBE)/pin_force.log
	@test "$$(cat $(ATPG_PROBE)/probe.log.exit)" = 0 && grep -q '^FORCE PROBE PASS' $(ATPG_PROBE)/probe.log || \
		{ echo "ATPG FORCE PROBE FAIL: the bench's faults do not reach what they should"; exit 1; }
	@test "$$(cat $(ATPG_PROBE)/pin_force.log.exit)" != 0 && \
		grep -q '^FORCE PROBE FAIL: first/A stuck at 0 gives first 0 second 0' $(ATPG_PROBE)/pin_force.log || \
		{ echo "ATPG FORCE PROBE FAIL: the build that forces the pin itself was not caught"; exit 1; }
	@echo "ATPG FORCE PROBE PASS: the fault wires keep an input pin fault on its pin; a plain force would not"

# SHORT FORM
# The tile alone for CI: the reader's unit test, capture patterns 1 to 50 in parallel, the chain
# test and two patterns serially, the first two chain test faults and ten others of the list, the
# chain check, and the flipped bit. ATPG_CI_NETLIST names the tile netlist that the patterns were made for.
ATPG_CI_OUT = $(BUILD)/atpg-sim/ci
ATPG_CI_PATTERNS ?= $(ATPG_SHORT_DIR)
ATPG_CI_NETLIST ?= $(ATPG_SHORT_DIR)/$(TILE).v

atpg-ci:
	@test -f $(ATPG_CI_PATTERNS)/inject.txt || { echo "ATPG CI FAIL: missing $(ATPG_CI_PATTERNS)/inject.txt"; exit 1; }
	rm -rf $(ATPG_CI_OUT)
	mkdir -p $(ATPG_CI_OUT)
	{ awk '$(atpg_kind_serial)' $(ATPG_CI_PATTERNS)/inject.txt | head -2; \
		awk '$(atpg_kind_parallel)' $(ATPG_CI_PATTERNS)/inject.txt | head -10; } > $(ATPG_CI_OUT)/inject.txt
	$(MAKE) --no-print-directory atpg-reader-test atpg-inputs atpg-chains atpg-parallel atpg-serial atpg-faults atpg-bad \
		ATPG_LEVEL=tile ATPG_NETLISTS=$(ATPG_CI_NETLIST) ATPG_PATTERNS=$(ATPG_CI_PATTERNS) ATPG_OUT=$(ATPG_CI_OUT)/run \
		ATPG_FAULTS=$(ATPG_CI_OUT)/inject.txt \
		ATPG_FIRST=1 ATPG_LAST=50 ATPG_SERIAL_LAST=2 ATPG_BAD_CASES=flip ATPG_SKIP_INPUTS=1
	@echo "ATPG CI PASS: reader, tile, patterns 1 to 50 in parallel, 0 to 2 serially, $$(grep -c . $(ATPG_CI_OUT)/inject.txt) faults, chains, one bad input"

.PHONY: atpg-inputs atpg-parallel atpg-serial atpg-faults atpg-fault-serial atpg-fault-parallel atpg-sim atpg-bad \
	atpg-bad-flip atpg-bad-swap atpg-bad-cut atpg-bad-protocol atpg-bad-claim atpg-chains atpg-chain-test \
	atpg-chain-cut atpg-reader-test atpg-bad-order atpg-force-probe atpg-ci
