// Slab padding of one node: the largest radius, at least 0, plus the pad.
module csc_slab_extent
  import csc_pkg::*;
(
  input  logic [4*CP_W-1:0] radius,
  input  logic [PAD_W-1:0] pad,
  output logic [PAD_W:0] extent
);

  // LARGEST RADIUS
  logic signed [CP_W-1:0] r [4];
  logic signed [CP_W-1:0] r_max_low;
  logic signed [CP_W-1:0] r_max_high;
  logic signed [CP_W-1:0] r_max;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      r[k] = radius[CP_W * k +: CP_W];
    end
  end

  assign r_max_low = (r[0] > r[1]) ? r[0] : r[1];
  assign r_max_high = (r[2] > r[3]) ? r[2] : r[3];
  assign r_max = (r_max_low > r_max_high) ? r_max_low : r_max_high;

  // EXTENT
  logic [CP_W-2:0] clamped;

  assign clamped = r_max[CP_W-1] ? '0 : r_max[CP_W-2:0];
  assign extent = {1'b0, pad} + {2'b00, clamped};

endmodule
