// Result register of the tile, sent against the band's result credits.
module csc_tile_result
  import csc_pkg::*;
#(
  localparam int CONTEXTS = JOBS_PER_TILE,
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1)
) (
  input  logic clk,
  input  logic reset_n,

  // WRITERS
  input  logic [CONTEXTS-1:0] context_done,
  input  logic [CONTEXTS-1:0][RESULT_W-1:0] context_result,
  output logic [CONTEXTS-1:0] context_take,
  input  logic cull_request,
  input  logic [TAG_W-1:0] cull_tag,
  input  logic [T_W-1:0] cull_t_max,
  output logic cull_accept,

  // RESULT PORT
  input  logic result_credit,
  output logic result_valid,
  output logic [RESULT_W-1:0] result_data
);

  // CREDIT INPUT REGISTER
  logic result_credit_q;

  always_ff @(posedge clk) begin
    result_credit_q <= result_credit;
  end

  // WRITER SELECT
  // The lowest finishing context wins, and a culled root goes only when no
  // context is finishing. A culled root is a miss at t_max with u 0.
  logic full;
  logic load;
  logic [RESULT_W-1:0] load_data;

  always_comb begin
    context_take = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (context_done[i]) begin
        context_take = '0;
        context_take[i] = !full;
      end
    end
  end

  assign cull_accept = cull_request && !full && (context_done == '0);
  assign load = (context_take != '0) || cull_accept;

  always_comb begin
    load_data = {3'd0, cull_t_max, 1'b0, cull_tag};
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (context_done[i]) begin
        load_data = context_result[i];
      end
    end
  end

  // RESULT REGISTER
  // The register drives result_data. A result is sent in the cycle it is
  // loaded if a credit is held, else it waits. Nothing loads while a result
  // waits, so the data stays put through the cycle of its valid pulse.
  logic [CREDIT_W-1:0] credits;
  logic send;

  assign send = (load || full) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= 1'b0;
      result_valid <= 1'b0;
      credits <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      full <= (load || full) && !send;
      result_valid <= send;
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(result_credit_q);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      result_data <= load_data;
    end
  end

endmodule
