// Round-robin choice of one request, starting after the last one taken.
module csc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] after_mask_q;
  logic [WIDTH-1:0] request_after;
  logic [WIDTH-1:0] first_after;
  logic [WIDTH-1:0] first_any;

  // The mask holds the requests after the last one taken.
  assign request_after = request & after_mask_q;
  assign first_after = request_after & (~request_after + 1'b1);
  assign first_any = request & (~request + 1'b1);
  assign pick = request_after != '0 ? first_after : first_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_mask_q <= '0;
    end else if (advance) begin
      after_mask_q <= ~(pick | (pick - 1'b1));
    end
  end

endmodule
