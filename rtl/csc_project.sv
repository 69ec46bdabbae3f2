// Rotation of one offset point into ray space with the 16-bit saturation.
module csc_project
  import csc_pkg::*;
#(
  localparam int OFFSET_W = ORG_W + 1,
  localparam int PRODUCT_W = ROT_W + OFFSET_W,
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int SUM_W = PRODUCT_W + 2,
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
  // Nine multipliers, row i of the rotation against the offset vector.
  logic signed [PRODUCT_W-1:0] product_q [3][3];
  logic [CP_W-1:0] radius_product_q;

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_q[i][j] <= $signed(rotation_q[ROT_W * (3 * i + j) +: ROT_W])
                         * $signed(offset[OFFSET_W * j +: OFFSET_W]);
      end
    end
    radius_product_q <= radius;
  end

  // SUM STAGE
  // The sum of three products needs 32 bits. It is shifted by the 12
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
      row_sum[i] = SUM_W'(product_q[i][0]) + SUM_W'(product_q[i][1]) + SUM_W'(product_q[i][2]);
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
