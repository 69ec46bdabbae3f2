// Dispatcher: beat credits and the round-robin choice of the target tile.
module csc_dispatcher
  import csc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [TILES-1:0] cfg_tile_en,
  input  logic             head_valid,
  input  logic [TILES-1:0] port_free,
  input  logic [TILES-1:0] beat_credit,

  output logic             job_request,
  output logic [TILES-1:0] tile_pick,
  input  logic             job_grant
);

  logic [1:0]       credit_q [TILES];
  logic [1:0]       credit_kept [TILES];
  logic [1:0]       credit_taken [TILES];
  logic [TILES-1:0] credit_available;
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] dispatched;

  // ELIGIBLE TILES
  // Everything here comes from registers, so the choice is ready before the
  // queue head arrives and only the grant is late.
  assign eligible = cfg_tile_en & credit_available & port_free;
  assign job_request = head_valid & (eligible != '0);

  // ROUND ROBIN
  csc_round_robin #(
    .WIDTH (TILES)
  ) u_round_robin (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible),
    .advance (job_grant),
    .pick    (tile_pick)
  );

  assign dispatched = job_grant ? tile_pick : '0;

  // BEAT CREDITS
  // A tile with a credit is also kept in a register of its own. The grant
  // comes late, so it only selects between values formed ahead.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      credit_kept[t] = credit_q[t] + {1'b0, beat_credit[t]};
      credit_taken[t] = credit_kept[t] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!reset_n) begin
        credit_q[t] <= 2'(BEAT_CREDITS);
        credit_available[t] <= 1'b1;
      end else if (dispatched[t]) begin
        credit_q[t] <= credit_taken[t];
        credit_available[t] <= credit_taken[t] != 2'd0;
      end else begin
        credit_q[t] <= credit_kept[t];
        credit_available[t] <= credit_kept[t] != 2'd0;
      end
    end
  end

endmodule
