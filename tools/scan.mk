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

.PHONY: tile-scan-inputs tile-scan tile-scan-bad
