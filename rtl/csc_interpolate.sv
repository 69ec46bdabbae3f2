// Interpolation of one control point to the ray time and its offset from the ray origin.
module csc_interpolate
  import csc_pkg::*;
#(
  localparam int OFFSET_W = ORG_W + 1,
  localparam int PRODUCT_W = 2 * (CP_W + 1)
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
  // The product needs 25 bits. Shifting it by the 12 fraction bits of the
  // time, with floor, leaves 13. The time is widened in a signal of its own,
  // because one simulator sign-extends $signed({1'b0, time}) inside a product.
  function automatic logic signed [CP_W:0] step(input logic signed [CP_W:0] delta,
                                               input logic signed [TIME_W:0] fraction);
    logic signed [PRODUCT_W-1:0] product;

    product = delta * fraction;
    return (CP_W + 1)'(product >>> TIME_W);
  endfunction

  logic signed [TIME_W:0] time_signed;

  assign time_signed = {1'b0, time_q};

  logic signed [CP_W-1:0] start_step_q [4];
  logic signed [CP_W:0] step_q [4];
  logic [3*ORG_W-1:0] origin_q;

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      start_step_q[c] <= start_q[c];
      step_q[c] <= step(delta_q[c], time_signed);
    end
  end

  always_ff @(posedge origin_clk) begin
    origin_q <= origin;
  end

  // OFFSET STAGE
  // The interpolated value lies between the open and close values, so 12 bits hold it.
  logic signed [CP_W-1:0] value [4];
  logic signed [OFFSET_W-1:0] offset_next [3];
  logic [3*OFFSET_W-1:0] offset_q;
  logic [CP_W-1:0] radius_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      value[c] = CP_W'(start_step_q[c] + step_q[c]);
    end
    for (int j = 0; j < 3; j++) begin
      offset_next[j] = $signed({{(OFFSET_W - CP_W){value[j][CP_W-1]}}, value[j]})
                     - $signed({origin_q[ORG_W * j + ORG_W - 1], origin_q[ORG_W * j +: ORG_W]});
    end
  end

  always_ff @(posedge offset_clk) begin
    for (int j = 0; j < 3; j++) begin
      offset_q[OFFSET_W * j +: OFFSET_W] <= offset_next[j];
    end
    radius_q <= value[3];
  end

  assign offset = offset_q;
  assign radius = radius_q;

endmodule
