# STUCK-AT PATTERNS
# The project's pattern generator (dft/atpg.cpp) on the grade's released top: the spared top's
# netlist with the spared tile's netlist under it, flat, and the cells' functions from the kit's
# Liberty in place. It writes the STIL pattern set, the classified fault list, the coverage report
# and the lists that the validation reads (Begonia-CSC specification, section Test).
#
#   atpg             the generator and its run, at a pinned seed and thread count
#   atpg-bars        the report against the specification's bars (signoff/pending may hold a miss)
#   atpg-bars-bad    a report copy that counts one pattern over the cap must fail
#   atpg-repeat      a second run in another folder gives the same bytes
#
# The Makefile includes this file after the scan shift simulation's (tools/scan.mk), whose netlist
# variables it reads.
ATPG_SEED := 1
ATPG_THREADS := 8
# The bar counts the chain test among its 2,000 patterns.
ATPG_MAX_PATTERNS := 1999
ATPG_NAME = $(lastword $(SIGNOFF_NAMES))
ATPG_DIR := $(BUILD)/begonia_csc/atpg
ATPG_REPEAT_DIR := $(BUILD)/begonia_csc/atpg-repeat
ATPG_BIN := $(BUILD)/dft/atpg
ATPG_PENDING := signoff/pending

# The kit's slow Liberty of every flavor, as the flow reads it, and the memories' views.
ATPG_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_LIBS := $(foreach vt,RVT LVT SLVT,$(ATPG_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ATPG_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ATPG_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ATPG_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ATPG_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(ATPG_LIB_DIR)/fakeram_256x128.lib $(ATPG_LIB_DIR)/fakeregfile_64x64.lib

# The functional ports by group, as the coverage report gives them; hwdata first, since release
# 1.5's guard reads it (Begonia-CSC design review, AT-4).
ATPG_GROUPS := --group hwdata=hwdata \
	--group ahb=hsel,haddr,htrans,hwrite,hsize,hready,hreadyout,hrdata,hresp \
	--group job=job_valid,job_data,job_ready \
	--group result=res_valid,res_data,res_ready \
	--group fill=fill_valid,fill_addr,fill_word,fill_data,fill_ready

atpg_run = $(ATPG_BIN) --top begonia_csc --tile-module csc_tile --netlist $(TILE_SCAN_NETLIST) \
	--netlist $(TOP_SCAN_NETLIST) $(addprefix --lib ,$(ATPG_LIBS)) --clocks clk,hclk --held rst_n,hresetn \
	--capture-const scan_en=0,test_mode=0 --shift-const scan_en=1,test_mode=1 $(ATPG_GROUPS) \
	--threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	--max-patterns $(ATPG_MAX_PATTERNS) --name $(ATPG_NAME) --out $(1)

# The generator is built with the machine's compiler, without host-specific code generation.
$(ATPG_BIN): dft/atpg.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

# Runs the generator into folder $(1); its log and exit code stay there.
define atpg_in
	rm -rf $(1)
	mkdir -p $(1)
	/usr/bin/time -f "%e s wall, %M kB" -o $(1)/time.txt $(call atpg_run,$(1)) > $(1)/run.log 2>&1; \
		echo $$? > $(1)/exit_code
	@tail -3 $(1)/run.log
	@test "$$(cat $(1)/exit_code)" = 0 || { echo "ATPG FAIL: the generator exited $$(cat $(1)/exit_code)"; exit 1; }
	@for file in $(ATPG_NAME).stil faults.txt report.txt inject.txt; do \
		test -s $(1)/$$file || { echo "ATPG FAIL: no $$file"; exit 1; }; done
endef

atpg: $(ATPG_BIN) | tile-spare $(TOP_SCAN_STAGE)
	$(call atpg_in,$(ATPG_DIR))
	@echo "ATPG $(ATPG_NAME): $$(sed -n 's/^patterns //p' $(ATPG_DIR)/report.txt), $$(cat $(ATPG_DIR)/time.txt) at $(ATPG_THREADS) threads"

atpg-bars:
	python3 scripts/atpg_bars.py --report $(ATPG_DIR)/report.txt --name $(ATPG_NAME) --pending $(ATPG_PENDING)

# A copy of the report that counts one pattern over the cap (2,001) must fail the pattern bar,
# which no pending row covers.
atpg-bars-bad:
	mkdir -p $(ATPG_DIR)/bad
	python3 scripts/atpg_bars.py --report $(ATPG_DIR)/report.txt --name $(ATPG_NAME) --pending $(ATPG_PENDING) \
		--over-cap $(ATPG_DIR)/bad/report.txt
	@if python3 scripts/atpg_bars.py --report $(ATPG_DIR)/bad/report.txt --name $(ATPG_NAME) --pending $(ATPG_PENDING) \
		> $(ATPG_DIR)/bad/bars.log 2>&1; then \
		cat $(ATPG_DIR)/bad/bars.log; echo "ATPG BARS BAD-INPUT FAIL: the pattern count over the cap passed"; exit 1; \
	elif grep -q '^BAR patterns .* FAIL' $(ATPG_DIR)/bad/bars.log; then \
		grep '^BAR patterns' $(ATPG_DIR)/bad/bars.log; echo "ATPG BARS BAD-INPUT PASS: the pattern count over the cap fails"; \
	else \
		cat $(ATPG_DIR)/bad/bars.log; echo "ATPG BARS BAD-INPUT FAIL: no pattern bar failure"; exit 1; \
	fi

# The same run in another folder, started later, must give the same bytes in every output.
atpg-repeat: $(ATPG_BIN) | tile-spare $(TOP_SCAN_STAGE)
	$(call atpg_in,$(ATPG_REPEAT_DIR))
	@for file in $(ATPG_NAME).stil faults.txt report.txt inject.txt; do \
		a=$$(sha256sum < $(ATPG_DIR)/$$file | cut -c1-16); b=$$(sha256sum < $(ATPG_REPEAT_DIR)/$$file | cut -c1-16); \
		echo "$$file $$a $$b"; test "$$a" = "$$b" || { echo "ATPG REPEAT FAIL: $$file differs"; exit 1; }; done
	@! grep -l -e "$(abspath $(BUILD))" -e "$(BUILD)/" $(ATPG_DIR)/$(ATPG_NAME).stil || \
		{ echo "ATPG REPEAT FAIL: the STIL names the build folder"; exit 1; }
	@echo "ATPG REPEAT PASS: two runs in $(ATPG_DIR) and $(ATPG_REPEAT_DIR) give the same bytes"

.PHONY: atpg atpg-bars atpg-bars-bad atpg-repeat

# SHORT FORM FOR CI
# The tile's placement, which CI builds (its DEF, scan chains stitched), written as a netlist and
# run through the generator with a cap of 64 patterns on 4 threads, the tile's ports for the top's.
ATPG_SHORT_DIR := $(BUILD)/csc_tile/atpg-short
ATPG_SHORT_DEF ?= $(TILE_BUILD)/$(TILE)_placed.def
ATPG_SHORT_THREADS := 4

atpg-short-patterns: $(ATPG_BIN)
	rm -rf $(ATPG_SHORT_DIR)
	mkdir -p $(ATPG_SHORT_DIR)
	python3 scripts/def_netlist.py --def $(ATPG_SHORT_DEF) --out $(ATPG_SHORT_DIR)/$(TILE).v
	$(ATPG_BIN) --top $(TILE) --netlist $(ATPG_SHORT_DIR)/$(TILE).v $(addprefix --lib ,$(ATPG_LIBS)) \
		--clocks clk --held rst_n --capture-const scan_en=0,test_mode=0 --shift-const scan_en=1,test_mode=1 \
		--threads $(ATPG_SHORT_THREADS) --seed $(ATPG_SEED) --max-patterns 64 --random-max 32 --passes 1 \
		--inject 8 --inject-chain 1 --name $(TILE) --out $(ATPG_SHORT_DIR) > $(ATPG_SHORT_DIR)/run.log 2>&1 || \
		{ tail -5 $(ATPG_SHORT_DIR)/run.log; echo "ATPG SHORT FAIL: the generator failed"; exit 1; }
	@sed -n 's/^patterns /ATPG SHORT: patterns /p' $(ATPG_SHORT_DIR)/report.txt
	@grep '^whole design' $(ATPG_SHORT_DIR)/report.txt

# The short form: the patterns above, then the simulator's short run on them (tools/atpg_sim.mk).
atpg-short: atpg-short-patterns
	$(MAKE) --no-print-directory atpg-ci

.PHONY: atpg-short-patterns atpg-short
