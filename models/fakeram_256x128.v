// Simulation model of the 256 x 128 single-port SRAM macro, from its LEF pins.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  integer i;

  // A write replaces the word. The output is unknown after a write or an idle
  // cycle, so that a design relying on a held read shows X.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
