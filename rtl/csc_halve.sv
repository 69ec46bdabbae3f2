// De Casteljau halving of one coordinate of a cubic node.
module csc_halve #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] p0,
  input  logic [WIDTH-1:0] p1,
  input  logic [WIDTH-1:0] p2,
  input  logic [WIDTH-1:0] p3,
  output logic [WIDTH-1:0] left_1,
  output logic [WIDTH-1:0] left_2,
  output logic [WIDTH-1:0] middle,
  output logic [WIDTH-1:0] right_1,
  output logic [WIDTH-1:0] right_2
);

  // SIGN EXTENSION
  logic signed [WIDTH+2:0] a;
  logic signed [WIDTH+2:0] b;
  logic signed [WIDTH+2:0] c;
  logic signed [WIDTH+2:0] d;

  assign a = $signed({{3{p0[WIDTH-1]}}, p0});
  assign b = $signed({{3{p1[WIDTH-1]}}, p1});
  assign c = $signed({{3{p2[WIDTH-1]}}, p2});
  assign d = $signed({{3{p3[WIDTH-1]}}, p3});

  // WEIGHTED SUMS
  // Each output is one sum with one floor. It lies inside the parent's
  // range, so the bits above the output width are copies of its sign.
  assign left_1 = WIDTH'((a + b) >>> 1);
  assign left_2 = WIDTH'((a + (b <<< 1) + c) >>> 2);
  assign middle = WIDTH'((a + (b <<< 1) + b + (c <<< 1) + c + d) >>> 3);
  assign right_1 = WIDTH'((b + (c <<< 1) + d) >>> 2);
  assign right_2 = WIDTH'((c + d) >>> 1);

endmodule
