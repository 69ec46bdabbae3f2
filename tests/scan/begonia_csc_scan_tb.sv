// Scan shift test that flushes a pattern through all chains of the top's netlist.
`timescale 1ns/1ps

module begonia_csc_scan_tb;

  localparam int CHAINS = 18;
  localparam int RANDOM_BITS = 64;

  // SCAN CLOCKS
  // Both clock ports shift at 100 MHz, in phase.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  wire hclk = clk;

  // DEVICE
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  begonia_csc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .job_valid  (1'b0),
    .job_data   ('0),
    .job_ready  (),
    .res_valid  (),
    .res_data   (),
    .res_ready  (1'b0),
    .fill_valid (1'b0),
    .fill_addr  ('0),
    .fill_word  ('0),
    .fill_data  ('0),
    .fill_ready (),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hrdata     (),
    .hresp      (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS
  int chain_length [CHAINS];
  int seed;

  // PATTERNS
  // Each chain is filled with 0011 repeated, shifted by the chain index, and then takes
  // random bits. A hop that is cut, swapped or joined to another chain changes what leaves.
  logic pattern [CHAINS][$];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND COMPARE
  // SDFH holds only QN, so every flop inverts. After a chain of N flops the data leaves
  // inverted when N is odd. The output is read on the falling edge after each shift, and
  // an X or Z never matches.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    int cycles;
    int failed;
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
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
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
    failed = 0;
    foreach (chain_length[chain]) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain,
               chain_length[chain], checked[chain], mismatches[chain]);
      if (unknown[chain] != 0) begin
        $display("chain %0d: %0d bits left as X or Z", chain, unknown[chain]);
      end
      if (mismatches[chain] != 0 || checked[chain] != chain_length[chain] + RANDOM_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
