// Interpolation of one control point to the ray time and its offset from the ray origin.
module csc_interpolate
  import csc_pkg::*;
#(
  localparam int OFFSET_W = ORG_W + 1,
  localparam int HALF_W = TIME_W / 2,
  localparam int PART_W = CP_W + 1 + HALF_W,
  localparam int SUM_W = CP_W + TIME_W + 6
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // STAGE LOADS
  input  logic load_delta,
  input  logic load_time,
  input  logic load_step,
  input  logic load_origin,
  input  logic load_offset,

  // DATA
  input  logic [8*CP_W-1:0] point,
  input  logic [TIME_W-1:0] shutter_time,
  input  logic [3*ORG_W-1:0] origin,
  output logic [3*OFFSET_W-1:0] offset,
  output logic [CP_W-1:0] radius
);

  // CLOCK GATES
  logic delta_clk;
  logic time_clk;
  logic step_clk;
  logic origin_clk;
  logic offset_clk;

  csc_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (load_delta || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  csc_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (load_time || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (time_clk)
  );

  csc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load_step || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  csc_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (load_origin || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (origin_clk)
  );

  csc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (load_offset || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  // DELTA STAGE
  // Component c is x, y, z, r for c = 0 to 3. Open values are the low half.
  logic signed [CP_W-1:0] open_value [4];
  logic signed [CP_W:0] delta_next [4];
  logic signed [CP_W-1:0] start_q [4];
  logic signed [CP_W:0] delta_q [4];
  logic [TIME_W-1:0] time_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      open_value[c] = point[CP_W * c +: CP_W];
      delta_next[c] = $signed({point[4 * CP_W + CP_W * c + CP_W - 1], point[4 * CP_W + CP_W * c +: CP_W]})
                    - $signed({open_value[c][CP_W-1], open_value[c]});
    end
  end

  always_ff @(posedge delta_clk) begin
    for (int c = 0; c < 4; c++) begin
      start_q[c] <= open_value[c];
      delta_q[c] <= delta_next[c];
    end
  end

  always_ff @(posedge time_clk) begin
    time_q <= shutter_time;
  end

  // STEP STAGE
  // The product of delta and time is formed as two partial products, one for
  // each half of the time, so that the multiply and its final sum fall in
  // separate stages. The halves are widened in signals of their own, because
  // one simulator sign-extends $signed({1'b0, x}) inside a product.
  logic signed [HALF_W:0] time_high;
  logic signed [HALF_W:0] time_low;
  logic signed [CP_W-1:0] start_step_q [4];
  logic signed [PART_W-1:0] high_q [4];
  logic signed [PART_W-1:0] low_q [4];
  logic [3*ORG_W-1:0] origin_q;

  assign time_high = {1'b0, time_q[TIME_W-1:HALF_W]};
  assign time_low = {1'b0, time_q[HALF_W-1:0]};

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      start_step_q[c] <= start_q[c];
      high_q[c] <= delta_q[c] * time_high;
      low_q[c] <= delta_q[c] * time_low;
    end
  end

  always_ff @(posedge origin_clk) begin
    origin_q <= origin;
  end

  // OFFSET STAGE
  // P = A + ((d * time) >>> 12) is one sum scaled by 4096 with one floor,
  // and the origin joins that sum for the offset. P lies between the open
  // and close values, so 12 bits hold it.
  function automatic logic signed [SUM_W-1:0] scaled(input logic signed [CP_W-1:0] start,
                                                    input logic signed [PART_W-1:0] high,
                                                    input logic signed [PART_W-1:0] low);
    return (SUM_W'(start) <<< TIME_W) + (SUM_W'(high) <<< HALF_W) + SUM_W'(low);
  endfunction

  logic signed [OFFSET_W-1:0] offset_next [3];
  logic [3*OFFSET_W-1:0] offset_q;
  logic [CP_W-1:0] radius_q;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      offset_next[j] = OFFSET_W'((scaled(start_step_q[j], high_q[j], low_q[j])
                                  - (SUM_W'($signed(origin_q[ORG_W * j +: ORG_W])) <<< TIME_W)) >>> TIME_W);
    end
  end

  always_ff @(posedge offset_clk) begin
    for (int j = 0; j < 3; j++) begin
      offset_q[OFFSET_W * j +: OFFSET_W] <= offset_next[j];
    end
    radius_q <= CP_W'(scaled(start_step_q[3], high_q[3], low_q[3]) >>> TIME_W);
  end

  assign offset = offset_q;
  assign radius = radius_q;

endmodule
