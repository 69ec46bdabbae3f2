// Count of the tiles' subdivision node pulses in one cycle, registered for the counters.
module csc_node_count
  import csc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [TILES-1:0] node_done,
  output logic [3:0]       node_event
);

  logic [3:0] sum;

  always_comb begin
    sum = 4'd0;
    for (int t = 0; t < TILES; t++) begin
      sum = sum + {3'd0, node_done[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      node_event <= 4'd0;
    end else begin
      node_event <= sum;
    end
  end

endmodule
