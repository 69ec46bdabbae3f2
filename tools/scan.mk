# SCAN SHIFT SIMULATION
# The simulator flushes a pattern through both chains of the tile's spared netlist, with the kit's
# cell models in every flavor. The chain lengths come from the stitching report. The Makefile
# includes this file after its tile stages, whose variables it reads; the spare stage's folders and
# the pool's unused flop counts are read later, so they serve in recipes only, and the stages are
# named by target.
TILE_SCAN := $(TILE_BUILD)/scan
TILE_SCAN_NETLIST ?= $(TILE_SPARED)/$(TILE).v
TILE_SCAN_CHAINS ?= $(TILE_SPARED)/scan_chains.rpt
SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH := tests/scan/csc_tile_scan_tb.sv
TILE_SCAN_THREADS ?= 4

scan_lengths = $$(for chain in 0 1; do printf '+chain%d_length=%d ' $$chain $$(grep -c "^$$chain " $(1)); done)

# Runs the bench on netlist $(1), log $(2); the exit code is the simulator's.
define scan_sim
	$(SIM_TOOL) sim -nospecify --top csc_tile_scan_tb --threads $(TILE_SCAN_THREADS) --build-threads $(TILE_SCAN_THREADS) \
		$(TILE_SCAN)/cells.v $(1) $(SCAN_BENCH) $(call scan_lengths,$(TILE_SCAN_CHAINS)) > $(2) 2>&1
endef

# Every scan flop is on a chain but the pool's unused flops, whose clock pin is on a pool tie net.
tile_scan_flops = python3 tests/scan/scan_flops.py --level tile --netlist $(1) --chains $(TILE_SCAN_CHAINS) \
	--chain-ids "0 1" --unused-spares $(SPARE_TILE_UNUSED_FLOPS)

tile-scan-inputs: | tile-spare
	rm -rf $(TILE_SCAN)
	mkdir -p $(TILE_SCAN)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(TILE_SCAN)/cells.v
	$(call tile_scan_flops,$(TILE_SCAN_NETLIST))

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

# A copy with one spare flop's clock moved off its tie net onto clk must fail the count.
tile-scan-spare-bad: tile-scan-inputs
	sed 's/^\( *SDFH[^ ]* spare_g01_DFF1 (.CLK(\)spare_g01_lo)/\1clk)/' $(TILE_SCAN_NETLIST) > $(TILE_SCAN)/spare_clock.v
	@! cmp -s $(TILE_SCAN_NETLIST) $(TILE_SCAN)/spare_clock.v || { echo "the copy did not change"; exit 1; }
	@if $(call tile_scan_flops,$(TILE_SCAN)/spare_clock.v); then \
		echo "TILE SCAN SPARE BAD-INPUT FAIL: the spare flop on clk was not caught"; exit 1; \
	else \
		echo "TILE SCAN SPARE BAD-INPUT PASS: the spare flop on clk was caught"; \
	fi

# TOP
# The top's netlist with the tile's netlist under it and the memory models. Chains 2i and 2i+1
# are those of tile i, chain 16 the top's clk registers and chain 17 its hclk registers. The
# top's levels are read after this file, so its stage is named by target: the spare stage at
# either grade, whose chains are the final top's.
TOP_SCAN_LEVEL := $(BUILD)/begonia_csc
TOP_SCAN ?= $(TOP_SCAN_LEVEL)/scan
TOP_SCAN_STAGE ?= top-spare
TOP_SCAN_NETLIST ?= $(TOP_SCAN_LEVEL)/spared/begonia_csc.v
TOP_SCAN_CHAINS ?= $(TOP_SCAN_LEVEL)/spared/scan_chains.rpt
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

# Every line of both reports names a known chain, and every scan flop of both netlists is in one
# but the pool's unused flops.
top_scan_flops = python3 tests/scan/scan_flops.py --level top --netlist $(1) --chains $(TOP_SCAN_CHAINS) \
	--chain-ids "16 17" --unused-spares $(SPARE_TOP_UNUSED_FLOPS)

top-scan-inputs: | tile-spare $(TOP_SCAN_STAGE)
	rm -rf $(TOP_SCAN)
	mkdir -p $(TOP_SCAN)
	python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) --out $(TOP_SCAN)/cells.v
	@test -n "$(TOP_SCAN_MODELS)" || { echo "no memory models in models"; exit 1; }
	$(call top_scan_flops,$(TOP_SCAN_NETLIST))
	$(call tile_scan_flops,$(TILE_SCAN_NETLIST))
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

# A copy with one of the top's spare flops clocked from clk must fail the count.
top-scan-spare-bad: top-scan-inputs
	sed 's/^\( *SDFH[^ ]* spare_g01_DFF1 (.CLK(\)spare_g01_lo)/\1clk)/' $(TOP_SCAN_NETLIST) > $(TOP_SCAN)/spare_clock.v
	@! cmp -s $(TOP_SCAN_NETLIST) $(TOP_SCAN)/spare_clock.v || { echo "the copy did not change"; exit 1; }
	@if $(call top_scan_flops,$(TOP_SCAN)/spare_clock.v); then \
		echo "TOP SCAN SPARE BAD-INPUT FAIL: the spare flop on clk was not caught"; exit 1; \
	else \
		echo "TOP SCAN SPARE BAD-INPUT PASS: the spare flop on clk was caught"; \
	fi

.PHONY: tile-scan-inputs tile-scan tile-scan-bad tile-scan-spare-bad top-scan-inputs top-scan top-scan-bad \
	top-scan-spare-bad
