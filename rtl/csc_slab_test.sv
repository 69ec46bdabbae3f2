// Padded slab test of one node against the ray and its t range.
module csc_slab_test
  import csc_pkg::*;
#(
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int NODE_W = 4 * POINT_W
) (
  input  logic [NODE_W-1:0] node,
  input  logic [PAD_W-1:0] pad,
  input  logic [T_W-1:0] t_min,
  input  logic [T_W-1:0] t_max,
  output logic pass,
  output logic [T_W-1:0] t_lo
);

  // POINT FIELDS
  logic signed [RS_W-1:0] x [4];
  logic signed [RS_W-1:0] y [4];
  logic signed [RS_W-1:0] z [4];
  logic signed [CP_W-1:0] r [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x[k] = node[POINT_W * k +: RS_W];
      y[k] = node[POINT_W * k + RS_W +: RS_W];
      z[k] = node[POINT_W * k + 2 * RS_W +: RS_W];
      r[k] = node[POINT_W * k + 3 * RS_W +: CP_W];
    end
  end

  // BOUNDS
  function automatic logic signed [RS_W-1:0] minimum(input logic signed [RS_W-1:0] a,
                                                      input logic signed [RS_W-1:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic signed [RS_W-1:0] maximum(input logic signed [RS_W-1:0] a,
                                                      input logic signed [RS_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  logic signed [RS_W-1:0] x_min;
  logic signed [RS_W-1:0] x_max;
  logic signed [RS_W-1:0] y_min;
  logic signed [RS_W-1:0] y_max;
  logic signed [RS_W-1:0] z_min;
  logic signed [RS_W-1:0] z_max;
  logic signed [CP_W-1:0] r_max_low;
  logic signed [CP_W-1:0] r_max_high;
  logic signed [CP_W-1:0] r_max;

  assign x_min = minimum(minimum(x[0], x[1]), minimum(x[2], x[3]));
  assign x_max = maximum(maximum(x[0], x[1]), maximum(x[2], x[3]));
  assign y_min = minimum(minimum(y[0], y[1]), minimum(y[2], y[3]));
  assign y_max = maximum(maximum(y[0], y[1]), maximum(y[2], y[3]));
  assign z_min = minimum(minimum(z[0], z[1]), minimum(z[2], z[3]));
  assign z_max = maximum(maximum(z[0], z[1]), maximum(z[2], z[3]));
  assign r_max_low = (r[0] > r[1]) ? r[0] : r[1];
  assign r_max_high = (r[2] > r[3]) ? r[2] : r[3];
  assign r_max = (r_max_low > r_max_high) ? r_max_low : r_max_high;

  // EXTENT
  logic [CP_W-2:0] radius;
  logic [PAD_W:0] extent;

  assign radius = r_max[CP_W-1] ? '0 : r_max[CP_W-2:0];
  assign extent = {1'b0, pad} + {2'b00, radius};

  // TESTS
  logic signed [17:0] extent_wide;
  logic signed [17:0] x_low;
  logic signed [17:0] x_high;
  logic signed [17:0] y_low;
  logic signed [17:0] y_high;
  logic signed [17:0] z_low;
  logic signed [17:0] z_high;
  logic signed [17:0] t_min_wide;
  logic signed [17:0] t_max_wide;

  assign extent_wide = 18'(extent);
  assign x_low = $signed({{2{x_min[RS_W-1]}}, x_min}) - extent_wide;
  assign x_high = $signed({{2{x_max[RS_W-1]}}, x_max}) + extent_wide;
  assign y_low = $signed({{2{y_min[RS_W-1]}}, y_min}) - extent_wide;
  assign y_high = $signed({{2{y_max[RS_W-1]}}, y_max}) + extent_wide;
  assign z_low = $signed({{2{z_min[RS_W-1]}}, z_min}) - extent_wide;
  assign z_high = $signed({{2{z_max[RS_W-1]}}, z_max}) + extent_wide;
  assign t_min_wide = $signed({{2{t_min[T_W-1]}}, t_min});
  assign t_max_wide = $signed({{2{t_max[T_W-1]}}, t_max});

  // The specification's last term (t_min <= t_max) is applied to the root
  // alone, because a context only ever holds a job whose root passed it.
  assign pass = (x_low <= 18'sd0) && (x_high >= 18'sd0)
             && (y_low <= 18'sd0) && (y_high >= 18'sd0)
             && (z_low <= t_max_wide) && (z_high >= t_min_wide);

  // ENTRY DISTANCE
  // On a pass the entry distance lies in [t_min, t_max], so 16 bits hold it.
  assign t_lo = T_W'((z_low < t_min_wide) ? t_min_wide : z_low);

endmodule
