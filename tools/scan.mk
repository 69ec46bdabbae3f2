# SCAN SHIFT SIMULATION
# The simulator flushes a pattern through both chains of the tile's final netlist, with the kit's
# cell models in every flavor. The chain lengths come from the stitching report. The Makefile
# includes this file after its tile stages, whose variables it reads.
TILE_SCAN := $(TILE_BUILD)/scan
TILE_SCAN_NETLIST ?= $(TILE_FINAL)/$(TILE).v
TILE_SCAN_CHAINS ?= $(TILE_FINAL)/scan_chains.rpt
SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH := tests/scan/csc_tile_scan_tb.sv

scan_lengths = $$(for chain in 0 1; do printf '+chain%d_length=%d ' $$chain $$(grep -c "^$$chain " $(1)); done)

# Runs the bench on netlist $(1), log $(2); the exit code is the simulator's.
define scan_sim
	$(SIM_TOOL) sim -nospecify --top csc_tile_scan_tb --threads $(THREADS) \
		$(TILE_SCAN)/cells.v $(1) $(SCAN_BENCH) $(call scan_lengths,$(TILE_SCAN_CHAINS)) > $(2) 2>&1
endef

tile-scan-inputs: | $(TILE_FINAL_STAMP)
	rm -rf $(TILE_SCAN)
	mkdir -p $(TILE_SCAN)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(TILE_SCAN)/cells.v
	@chained=$$(grep -c '^[01] ' $(TILE_SCAN_CHAINS)); flops=$$(grep -c '^ *SDFH' $(TILE_SCAN_NETLIST)); \
		echo "scan flops in the netlist $$flops, in the chains $$chained"; test $$chained -eq $$flops

# Only a run that ends with SCAN PASS and exit 0 passes.
tile-scan: tile-scan-inputs
	$(call scan_sim,$(TILE_SCAN_NETLIST),$(TILE_SCAN)/sim.log); echo $$? > $(TILE_SCAN)/exit_code
	@grep -v warning $(TILE_SCAN)/sim.log | tail -4
	@test "$$(cat $(TILE_SCAN)/exit_code)" = 0 && grep -q '^SCAN PASS' $(TILE_SCAN)/sim.log || \
		{ echo "TILE SCAN FAIL"; exit 1; }
	@echo "TILE SCAN PASS"

# The same bench on a copy with one hop of chain 0 cut must fail.
tile-scan-bad: tile-scan-inputs
	python3 tests/scan/cut_hop.py --netlist $(TILE_SCAN_NETLIST) --chains $(TILE_SCAN_CHAINS) --chain 0 \
		--out $(TILE_SCAN)/cut.v
	$(call scan_sim,$(TILE_SCAN)/cut.v,$(TILE_SCAN)/cut.log); echo $$? > $(TILE_SCAN)/cut_exit_code
	@grep -v warning $(TILE_SCAN)/cut.log | tail -4
	@test "$$(cat $(TILE_SCAN)/cut_exit_code)" != 0 && grep -q 'SCAN FAIL' $(TILE_SCAN)/cut.log && \
		grep -q '^chain 1: .* 0 mismatches' $(TILE_SCAN)/cut.log || \
		{ echo "TILE SCAN BAD-INPUT FAIL: the cut hop was not found"; exit 1; }
	@echo "TILE SCAN BAD-INPUT PASS: the cut hop was found"

# TOP
# The top's netlist with the tile's netlist under it and the memory models. Chains 2i and 2i+1
# are those of tile i, chain 16 the top's clk registers and chain 17 its hclk registers. The
# top's levels are read after this file, so its stage is named by target: the release 1.2 ECO at
# 800 MHz, the stages' own final layout in a grade that sets TOP_SCAN_STAGE.
TOP_SCAN_LEVEL := $(BUILD)/begonia_csc
TOP_SCAN ?= $(TOP_SCAN_LEVEL)/scan
TOP_SCAN_STAGE ?= top-patch-final
TOP_SCAN_NETLIST ?= $(TOP_SCAN_LEVEL)/patched/begonia_csc.v
TOP_SCAN_CHAINS ?= $(TOP_SCAN_LEVEL)/patched/scan_chains.rpt
TOP_SCAN_TILES := 8
TOP_SCAN_THREADS ?= 4
TOP_SCAN_MODELS := $(wildcard models/*.v)
TOP_SCAN_BENCH := tests/scan/begonia_csc_scan_tb.sv

chain_count = $$(grep -c "^$(2) " $(1))
top_scan_lengths = $$(for tile in $$(seq 0 $$(($(TOP_SCAN_TILES) - 1))); do 		printf '+chain%d_length=%d +chain%d_length=%d ' $$((2 * tile)) $(call chain_count,$(TILE_SCAN_CHAINS),0) 			$$((2 * tile + 1)) $(call chain_count,$(TILE_SCAN_CHAINS),1); done) 	+chain16_length=$(call chain_count,$(TOP_SCAN_CHAINS),16) +chain17_length=$(call chain_count,$(TOP_SCAN_CHAINS),17)

# Runs the top bench on netlist $(1), log $(2); the exit code is the simulator's.
define top_scan_sim
	$(SIM_TOOL) sim -nospecify --top begonia_csc_scan_tb --threads $(TOP_SCAN_THREADS) \
		--build-threads $(TOP_SCAN_THREADS) $(TOP_SCAN)/cells.v $(TOP_SCAN_MODELS) $(TILE_SCAN_NETLIST) $(1) \
		$(TOP_SCAN_BENCH) $(top_scan_lengths) > $(2) 2>&1
endef

# Every line of both reports names a known chain, and every scan flop of both netlists is in one.
top-scan-inputs: | tile-final $(TOP_SCAN_STAGE)
	rm -rf $(TOP_SCAN)
	mkdir -p $(TOP_SCAN)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(TOP_SCAN)/cells.v
	@test -n "$(TOP_SCAN_MODELS)" || { echo "no memory models in models"; exit 1; }
	@unknown=$$(grep -cv '^1[67] ' $(TOP_SCAN_CHAINS)); chained=$$(grep -c '^1[67] ' $(TOP_SCAN_CHAINS)); \
		flops=$$(grep -c '^ *SDFH' $(TOP_SCAN_NETLIST)); \
		echo "top: scan flops in the netlist $$flops, in the chains $$chained, lines of no known chain $$unknown"; \
		test $$chained -eq $$flops -a $$unknown -eq 0
	@unknown=$$(grep -cv '^[01] ' $(TILE_SCAN_CHAINS)); chained=$$(grep -c '^[01] ' $(TILE_SCAN_CHAINS)); \
		flops=$$(grep -c '^ *SDFH' $(TILE_SCAN_NETLIST)); \
		echo "tile: scan flops in the netlist $$flops, in the chains $$chained, lines of no known chain $$unknown"; \
		test $$chained -eq $$flops -a $$unknown -eq 0
	@tiles=$$(grep -c '^ *csc_tile u_tile[0-9]' $(TOP_SCAN_NETLIST)); echo "tiles in the top $$tiles"; \
		test $$tiles -eq $(TOP_SCAN_TILES)

# Only a run that ends with SCAN PASS and exit 0 passes.
top-scan: top-scan-inputs
	$(call top_scan_sim,$(TOP_SCAN_NETLIST),$(TOP_SCAN)/sim.log); echo $$? > $(TOP_SCAN)/exit_code
	@grep '^chain\|SCAN' $(TOP_SCAN)/sim.log | tail -40
	@test "$$(cat $(TOP_SCAN)/exit_code)" = 0 && grep -q '^SCAN PASS' $(TOP_SCAN)/sim.log || \
		{ echo "TOP SCAN FAIL"; exit 1; }
	@echo "TOP SCAN PASS"

# The same bench on a copy with one hop of chain 16 cut must fail, with the other chains clean.
top-scan-bad: top-scan-inputs
	python3 tests/scan/cut_hop.py --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_SCAN_CHAINS) --chain 16 \
		--out $(TOP_SCAN)/cut.v
	$(call top_scan_sim,$(TOP_SCAN)/cut.v,$(TOP_SCAN)/cut.log); echo $$? > $(TOP_SCAN)/cut_exit_code
	@grep '^chain\|SCAN' $(TOP_SCAN)/cut.log | tail -40
	@test "$$(cat $(TOP_SCAN)/cut_exit_code)" != 0 && grep -q 'SCAN FAIL' $(TOP_SCAN)/cut.log && \
		grep -q '^chain 16: .* [1-9][0-9]* mismatches' $(TOP_SCAN)/cut.log && \
		test $$(grep -c '^chain [0-9]*: .* 0 mismatches' $(TOP_SCAN)/cut.log) -eq 17 || \
		{ echo "TOP SCAN BAD-INPUT FAIL: the cut hop was not found"; exit 1; }
	@echo "TOP SCAN BAD-INPUT PASS: the cut hop was found"

.PHONY: tile-scan-inputs tile-scan tile-scan-bad top-scan-inputs top-scan top-scan-bad
