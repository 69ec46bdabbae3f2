// Compute reset synchronizer with asynchronous assertion and synchronous release.
module csc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_stage_n
);

  logic first_stage;
  logic second_stage;

  // STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode gives the tester the reset pin itself
  assign rst_sync_n = test_mode ? rst_n : second_stage;

  // The last stage alone also clears at once in test mode, so test_mode never reaches the port readies
  assign rst_stage_n = second_stage;

endmodule
