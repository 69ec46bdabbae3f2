// Scan shift test that flushes a pattern through both chains of the tile's netlist.
`timescale 1ns/1ps

module csc_tile_scan_tb;

  localparam int CHAINS = 2;
  localparam int RANDOM_BITS = 64;

  // SCAN CLOCK
  // The shift clock runs at 100 MHz.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DEVICE
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  csc_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .beat_valid    (1'b0),
    .beat_index    (2'b00),
    .beat_data     ('0),
    .beat_credit   (),
    .result_valid  (),
    .result_data   (),
    .result_credit (1'b0),
    .node_done     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS
  int chain_length [CHAINS];
  int seed;

  // PATTERNS
  // Each chain is filled with 0011 repeated, shifted by a place in chain 1, and then takes
  // random bits. A hop that is cut, swapped or joined to the other chain changes what leaves.
  logic pattern [CHAINS][$];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND COMPARE
  // SDFH holds only QN, so every flop inverts. After a chain of N flops the data leaves
  // inverted when N is odd. The output is read on the falling edge after each shift.
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    logic [31:0] state;

    foreach (chain_length[chain]) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain]) ||
          chain_length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: +chain%0d_length=N is missing", chain);
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    cycles = 0;
    state = 32'(seed) | 32'h1;
    foreach (chain_length[chain]) begin
      int total;
      total = 2 * chain_length[chain] + RANDOM_BITS;
      cycles = (total > cycles) ? total : cycles;
    end
    foreach (chain_length[chain]) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < chain_length[chain]) begin
          pattern[chain].push_back(1'(((bit_index + chain) >> 1) & 1));
        end else begin
          state = next_random(state);
          pattern[chain].push_back(state[0]);
        end
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (scan_in[chain]) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      foreach (chain_length[chain]) begin
        int sent;
        logic expected;
        sent = cycle - chain_length[chain] + 1;
        if (sent >= 0 && sent < chain_length[chain] + RANDOM_BITS) begin
          expected = pattern[chain][sent] ^ 1'(chain_length[chain] & 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("chain %0d: bit %0d left as %b, expected %b", chain, sent, scan_out[chain],
                       expected);
            end
          end
        end
      end
    end

    // VERDICT
    foreach (chain_length[chain]) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain,
               chain_length[chain], checked[chain], mismatches[chain]);
    end
    if (mismatches.sum() != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
