// Padded slab test of one node against the ray and its t range.
module csc_slab_test
  import csc_pkg::*;
#(
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int NODE_W = 4 * POINT_W,
  localparam int WIDE_W = RS_W + 2
) (
  input  logic [NODE_W-1:0] node,
  input  logic [PAD_W:0] extent,
  input  logic [T_W-1:0] t_min,
  input  logic [T_W-1:0] t_max,
  output logic pass,
  output logic [T_W-1:0] t_lo
);

  // POINT FIELDS
  // Every value is widened to 18 bits, so that sums and comparisons are exact.
  logic signed [WIDE_W-1:0] x [4];
  logic signed [WIDE_W-1:0] y [4];
  logic signed [WIDE_W-1:0] z [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x[k] = WIDE_W'($signed(node[POINT_W * k +: RS_W]));
      y[k] = WIDE_W'($signed(node[POINT_W * k + RS_W +: RS_W]));
      z[k] = WIDE_W'($signed(node[POINT_W * k + 2 * RS_W +: RS_W]));
    end
  end

  // BOUNDS
  // A bound of the slab holds when one point lies on its side, so each
  // point is compared on its own and no minimum or maximum is formed first.
  logic signed [WIDE_W-1:0] e;
  logic signed [WIDE_W-1:0] t_min_wide;
  logic signed [WIDE_W-1:0] t_max_wide;
  logic signed [WIDE_W-1:0] z_far;
  logic signed [WIDE_W-1:0] z_near;
  logic [3:0] x_low;
  logic [3:0] x_high;
  logic [3:0] y_low;
  logic [3:0] y_high;
  logic [3:0] z_low;
  logic [3:0] z_high;

  assign e = WIDE_W'(extent);
  assign t_min_wide = WIDE_W'($signed(t_min));
  assign t_max_wide = WIDE_W'($signed(t_max));
  assign z_far = t_max_wide + e;
  assign z_near = t_min_wide - e;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x_low[k] = x[k] <= e;
      x_high[k] = x[k] >= -e;
      y_low[k] = y[k] <= e;
      y_high[k] = y[k] >= -e;
      z_low[k] = z[k] <= z_far;
      z_high[k] = z[k] >= z_near;
    end
  end

  // The specification's last term (t_min <= t_max) is applied to the root
  // alone, because a context only ever holds a job whose root passed it.
  assign pass = (x_low != '0) && (x_high != '0) && (y_low != '0) && (y_high != '0)
             && (z_low != '0) && (z_high != '0);

  // ENTRY DISTANCE
  // max(z_min - e, t_min), with the comparison made as z_min < t_min + e so
  // that it runs beside the subtraction. On a pass the result lies in
  // [t_min, t_max], so 16 bits hold it.
  logic signed [WIDE_W-1:0] z_min_low;
  logic signed [WIDE_W-1:0] z_min_high;
  logic signed [WIDE_W-1:0] z_min;
  logic signed [WIDE_W-1:0] t_bound;

  assign z_min_low = (z[0] < z[1]) ? z[0] : z[1];
  assign z_min_high = (z[2] < z[3]) ? z[2] : z[3];
  assign z_min = (z_min_low < z_min_high) ? z_min_low : z_min_high;
  assign t_bound = t_min_wide + e;
  assign t_lo = (z_min < t_bound) ? t_min : T_W'(z_min - e);

endmodule
