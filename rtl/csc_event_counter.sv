// 32-bit wrapping event counter, built as two halves for the compute clock.
module csc_event_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  logic [15:0]     low;
  logic [15:0]     high;
  logic [STEP_W:0] small_sum;
  logic            carry;

  // The carry into the high half comes from an AND of the low half beside its adder, so the two 16-bit adders
  // work side by side instead of as one 32-bit carry chain
  assign small_sum = {1'b0, low[STEP_W-1:0]} + {1'b0, step};
  assign carry = (&low[15:STEP_W]) & small_sum[STEP_W];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low <= 16'd0;
      high <= 16'd0;
    end else begin
      low <= low + 16'(step);
      high <= high + 16'(carry);
    end
  end

  assign count = {high, low};

endmodule
