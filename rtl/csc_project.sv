// Rotation of one offset point into ray space with the 16-bit saturation.
module csc_project
  import csc_pkg::*;
#(
  localparam int OFFSET_W = ORG_W + 1,
  localparam int PRODUCT_W = ROT_W + OFFSET_W,
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int SUM_W = PRODUCT_W + 2,
  localparam int LOW_W = 9,
  localparam int FRACTION_W = 12
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // STAGE LOADS
  input  logic load_rotation,
  input  logic load_product,
  input  logic load_point,

  // DATA
  input  logic [9*ROT_W-1:0] rotation,
  input  logic [3*OFFSET_W-1:0] offset,
  input  logic [CP_W-1:0] radius,
  output logic [POINT_W-1:0] point
);

  // CLOCK GATES
  logic rotation_clk;
  logic product_clk;
  logic point_clk;

  csc_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (load_rotation || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (rotation_clk)
  );

  csc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load_product || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  csc_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (load_point || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (point_clk)
  );

  // ROTATION
  logic [9*ROT_W-1:0] rotation_q;

  always_ff @(posedge rotation_clk) begin
    rotation_q <= rotation;
  end

  // PRODUCT STAGE
  // Nine multipliers, row i of the rotation against the offset vector. Each
  // is formed as two partial products, on the low 9 and the high 8 bits of
  // the offset, which the sum stage adds with the rest of the row. The low
  // part is widened in a signal of its own, because one simulator
  // sign-extends $signed({1'b0, x}) inside a product.
  logic signed [LOW_W:0] offset_low [3];
  logic signed [OFFSET_W-LOW_W-1:0] offset_high [3];
  logic signed [ROT_W+LOW_W:0] low_q [3][3];
  logic signed [ROT_W+OFFSET_W-LOW_W-1:0] high_q [3][3];
  logic [CP_W-1:0] radius_product_q;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      offset_low[j] = {1'b0, offset[OFFSET_W * j +: LOW_W]};
      offset_high[j] = offset[OFFSET_W * j + LOW_W +: OFFSET_W - LOW_W];
    end
  end

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        low_q[i][j] <= $signed(rotation_q[ROT_W * (3 * i + j) +: ROT_W]) * offset_low[j];
        high_q[i][j] <= $signed(rotation_q[ROT_W * (3 * i + j) +: ROT_W]) * offset_high[j];
      end
    end
    radius_product_q <= radius;
  end

  // SUM STAGE
  // The sum of the three products needs 32 bits. It is shifted by the 12
  // fraction bits of the rotation, with floor, and clamped to 16 bits.
  function automatic logic [RS_W-1:0] saturate(input logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W-1:0] shifted;

    shifted = sum >>> FRACTION_W;
    if (shifted > SUM_W'(32767)) begin
      return 16'h7fff;
    end
    if (shifted < -SUM_W'(32768)) begin
      return 16'h8000;
    end
    return shifted[RS_W-1:0];
  endfunction

  logic signed [SUM_W-1:0] row_sum [3];
  logic [POINT_W-1:0] point_q;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row_sum[i] = '0;
      for (int j = 0; j < 3; j++) begin
        row_sum[i] = row_sum[i] + (SUM_W'(high_q[i][j]) <<< LOW_W) + SUM_W'(low_q[i][j]);
      end
    end
  end

  always_ff @(posedge point_clk) begin
    for (int i = 0; i < 3; i++) begin
      point_q[RS_W * i +: RS_W] <= saturate(row_sum[i]);
    end
    point_q[3 * RS_W +: CP_W] <= radius_product_q;
  end

  assign point = point_q;

endmodule
