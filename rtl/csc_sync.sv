// Two-flop synchronizer for one level signal.
module csc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The stages have no reset, so a reset on the receiving side leaves its view of the sender intact
  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
