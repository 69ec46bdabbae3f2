// Result FIFOs of the eight tiles and their merge onto the result link.
module csc_result_merge
  import csc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           reset_now_n,
  input  logic                           test_enable,

  // tile result ports
  input  logic [TILES-1:0]               result_valid,
  input  logic [TILES-1:0][RESULT_W-1:0] result_data,
  output logic [TILES-1:0]               result_credit,

  // result link pins
  output logic                           res_valid,
  output logic [RESULT_W-1:0]            res_data,
  input  logic                           res_ready,

  // events
  output logic                           result_event,
  output logic                           hit_event
);

  logic [TILES-1:0]               head_valid;
  logic [TILES-1:0][RESULT_W-1:0] head_data;
  logic [TILES-1:0]               pop;
  logic [3:0]                     east_pick;
  logic                           east_push;
  logic                           east_open;
  logic                           east_valid_q;
  logic [RESULT_W-1:0]            east_data_q;
  logic                           east_skid_valid_q;
  logic [RESULT_W-1:0]            east_skid_data_q;
  logic [RESULT_W-1:0]            east_select;
  logic                           east_taken;
  logic [TILES-1:0]               slot_request;
  logic [TILES-1:0]               slot_pick;
  logic                           take;
  logic [RESULT_W-1:0]            take_data;
  logic                           out_valid_q;
  logic                           skid_valid_q;
  logic [RESULT_W-1:0]            skid_data_q;
  logic                           out_open;

  // FIFOS
  csc_result_fifo u_fifo0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[0]),
    .result_data   (result_data[0]),
    .result_credit (result_credit[0]),
    .head_valid    (head_valid[0]),
    .head_data     (head_data[0]),
    .pop           (pop[0])
  );

  csc_result_fifo u_fifo1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[1]),
    .result_data   (result_data[1]),
    .result_credit (result_credit[1]),
    .head_valid    (head_valid[1]),
    .head_data     (head_data[1]),
    .pop           (pop[1])
  );

  csc_result_fifo u_fifo2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[2]),
    .result_data   (result_data[2]),
    .result_credit (result_credit[2]),
    .head_valid    (head_valid[2]),
    .head_data     (head_data[2]),
    .pop           (pop[2])
  );

  csc_result_fifo u_fifo3 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[3]),
    .result_data   (result_data[3]),
    .result_credit (result_credit[3]),
    .head_valid    (head_valid[3]),
    .head_data     (head_data[3]),
    .pop           (pop[3])
  );

  csc_result_fifo u_fifo4 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[4]),
    .result_data   (result_data[4]),
    .result_credit (result_credit[4]),
    .head_valid    (head_valid[4]),
    .head_data     (head_data[4]),
    .pop           (pop[4])
  );

  csc_result_fifo u_fifo5 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[5]),
    .result_data   (result_data[5]),
    .result_credit (result_credit[5]),
    .head_valid    (head_valid[5]),
    .head_data     (head_data[5]),
    .pop           (pop[5])
  );

  csc_result_fifo u_fifo6 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[6]),
    .result_data   (result_data[6]),
    .result_credit (result_credit[6]),
    .head_valid    (head_valid[6]),
    .head_data     (head_data[6]),
    .pop           (pop[6])
  );

  csc_result_fifo u_fifo7 (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable       (test_enable),
    .result_valid  (result_valid[7]),
    .result_data   (result_data[7]),
    .result_credit (result_credit[7]),
    .head_valid    (head_valid[7]),
    .head_data     (head_data[7]),
    .pop           (pop[7])
  );

  // EAST MERGE
  // Tiles 4 to 7 are merged into one register before the results cross to the
  // west. A skid register beside it keeps the final merge's choice off the
  // east FIFOs, which see only registered state.
  assign east_push = (head_valid[7:4] != 4'd0) & ~east_skid_valid_q;

  csc_round_robin #(
    .WIDTH (4)
  ) u_east_round_robin (
    .clk     (clk),
    .reset_n (reset_n),
    .request (head_valid[7:4]),
    .advance (east_push),
    .pick    (east_pick)
  );

  always_comb begin
    east_select = '0;
    for (int t = 0; t < 4; t++) begin
      east_select = east_select | (east_pick[t] ? head_data[t + 4] : '0);
    end
  end

  assign east_open = ~east_valid_q | east_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid_q <= 1'b0;
      east_skid_valid_q <= 1'b0;
    end else if (east_open) begin
      east_valid_q <= east_skid_valid_q | east_push;
      east_skid_valid_q <= 1'b0;
    end else if (east_push) begin
      east_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (east_open) begin
      east_data_q <= east_skid_valid_q ? east_skid_data_q : east_select;
    end
  end

  always_ff @(posedge clk) begin
    if (east_push) begin
      east_skid_data_q <= east_select;
    end
  end

  // FINAL MERGE
  // The east register holds four of the eight slots of the rotation, so each
  // side gets half of the link when all tiles have results.
  assign slot_request = {{4{east_valid_q}}, head_valid[3:0]};
  assign take = (slot_request != '0) & ~skid_valid_q;
  assign east_taken = take & (slot_pick[7:4] != 4'd0);

  csc_round_robin #(
    .WIDTH (TILES)
  ) u_final_round_robin (
    .clk     (clk),
    .reset_n (reset_n),
    .request (slot_request),
    .advance (take),
    .pick    (slot_pick)
  );

  always_comb begin
    take_data = east_taken ? east_data_q : '0;
    for (int t = 0; t < 4; t++) begin
      take_data = take_data | (slot_pick[t] ? head_data[t] : '0);
    end
  end

  always_comb begin
    pop = '0;
    pop[3:0] = take ? slot_pick[3:0] : 4'd0;
    pop[7:4] = east_push ? east_pick : 4'd0;
  end

  // OUTPUT AND SKID REGISTERS
  // res_ready only opens the output register and the skid register. The merge
  // sees the skid register's state, which is registered.
  assign out_open = ~out_valid_q | res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q <= skid_valid_q | take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      res_data <= skid_valid_q ? skid_data_q : take_data;
    end
  end

  // The skid data loads with every take, so res_ready does not reach it. It
  // is read only when the skid valid bit says so.
  always_ff @(posedge clk) begin
    if (take) begin
      skid_data_q <= take_data;
    end
  end

  assign res_valid = out_valid_q & reset_now_n;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_event <= 1'b0;
      hit_event <= 1'b0;
    end else begin
      result_event <= out_valid_q & res_ready;
      hit_event <= out_valid_q & res_ready & res_data[RES_HIT_BIT];
    end
  end

endmodule
