// Subdivision loop of the tile: stack read, halving, slab test and stack write over the contexts.
module csc_subdivide
  import csc_pkg::*;
#(
  localparam int CONTEXTS = JOBS_PER_TILE,
  localparam int CONTEXT_W = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int NODE_W = 4 * POINT_W
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // ROOT
  input  logic root_ready,
  input  logic [NODE_W-1:0] root_node,
  input  logic [TAG_W-1:0] root_tag,
  input  logic [T_W-1:0] root_t_min,
  input  logic [T_W-1:0] root_t_max,
  input  logic [PAD_W-1:0] root_pad,
  output logic root_accept,

  // RESULTS
  output logic [CONTEXTS-1:0] context_done,
  output logic [CONTEXTS-1:0][RESULT_W-1:0] context_result,
  input  logic [CONTEXTS-1:0] context_take,

  // EVENTS
  output logic node_done
);

  // CONTEXT SIGNALS
  logic [CONTEXTS-1:0] context_ready;
  logic [CONTEXTS-1:0] context_available;
  logic [CONTEXTS-1:0] context_load;
  logic [CONTEXTS-1:0] context_read;
  logic [CONTEXTS-1:0] context_child_write;
  logic [CONTEXTS-1:0] context_update;
  logic [NODE_W-1:0] context_top_node [CONTEXTS];
  logic [1:0] context_top_depth [CONTEXTS];
  logic [1:0] context_top_path [CONTEXTS];
  logic [1:0] context_top_index [CONTEXTS];
  logic [PAD_W-1:0] context_pad [CONTEXTS];
  logic [T_W-1:0] context_t_min [CONTEXTS];
  logic [T_W-1:0] context_t_max [CONTEXTS];

  // ROOT ENTRY
  // A root goes to the lowest context that is free, or that hands its
  // result over in this cycle.
  always_comb begin
    context_load = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (context_available[i]) begin
        context_load = '0;
        context_load[i] = root_ready;
      end
    end
  end

  assign root_accept = root_ready && (context_available != '0);

  // STACK READ
  // Contexts take turns, starting after the one read last. A context with a
  // node in the loop is not ready until that node's stack write.
  logic [CONTEXT_W-1:0] last_read;
  logic stack_read_valid;           // monitor: a node is read in this cycle
  logic [CONTEXT_W-1:0] stack_read_context;

  always_comb begin
    stack_read_valid = 1'b0;
    stack_read_context = '0;
    context_read = '0;
    for (int offset = CONTEXTS; offset >= 1; offset--) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if ((i == (int'(last_read) + offset) % CONTEXTS) && context_ready[i]) begin
          stack_read_valid = 1'b1;
          stack_read_context = CONTEXT_W'(i);
          context_read = '0;
          context_read[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_read <= '0;
    end else if (stack_read_valid) begin
      last_read <= stack_read_context;
    end
  end

  // READ REGISTER
  logic read_clk;
  logic read_valid_q;
  logic [CONTEXT_W-1:0] read_context_q;
  logic [NODE_W-1:0] read_node_q;
  logic [1:0] read_depth_q;
  logic [1:0] read_path_q;
  logic [1:0] read_index_q;

  csc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stack_read_valid || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  logic [NODE_W-1:0] top_node;
  logic [1:0] top_depth;
  logic [1:0] top_path;
  logic [1:0] top_index;

  always_comb begin
    top_node = '0;
    top_depth = '0;
    top_path = '0;
    top_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (context_read[i]) begin
        top_node = context_top_node[i];
        top_depth = context_top_depth[i];
        top_path = context_top_path[i];
        top_index = context_top_index[i];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    read_context_q <= stack_read_context;
    read_node_q <= top_node;
    read_depth_q <= top_depth;
    read_path_q <= top_path;
    read_index_q <= top_index;
  end

  // HALVING
  // Points of both children: p0, left 1, left 2, middle, right 1, right 2, p3.
  logic [POINT_W-1:0] half_point [7];

  for (genvar c = 0; c < 4; c++) begin : g_halve
    localparam int WIDTH = (c < 3) ? RS_W : CP_W;
    localparam int LSB = RS_W * c;

    csc_halve #(
      .WIDTH (WIDTH)
    ) u_halve (
      .p0      (read_node_q[0 * POINT_W + LSB +: WIDTH]),
      .p1      (read_node_q[1 * POINT_W + LSB +: WIDTH]),
      .p2      (read_node_q[2 * POINT_W + LSB +: WIDTH]),
      .p3      (read_node_q[3 * POINT_W + LSB +: WIDTH]),
      .left_1  (half_point[1][LSB +: WIDTH]),
      .left_2  (half_point[2][LSB +: WIDTH]),
      .middle  (half_point[3][LSB +: WIDTH]),
      .right_1 (half_point[4][LSB +: WIDTH]),
      .right_2 (half_point[5][LSB +: WIDTH])
    );
  end

  assign half_point[0] = read_node_q[0 +: POINT_W];
  assign half_point[6] = read_node_q[3 * POINT_W +: POINT_W];

  // The extents of both children are formed here, a stage ahead of their
  // slab tests, to shorten the slab test stage.
  logic [PAD_W-1:0] read_pad;
  logic [4*CP_W-1:0] left_radius;
  logic [4*CP_W-1:0] right_radius;
  logic [PAD_W:0] left_extent;
  logic [PAD_W:0] right_extent;

  always_comb begin
    read_pad = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (read_context_q == CONTEXT_W'(i)) begin
        read_pad = context_pad[i];
      end
    end
    for (int k = 0; k < 4; k++) begin
      left_radius[CP_W * k +: CP_W] = half_point[k][3 * RS_W +: CP_W];
      right_radius[CP_W * k +: CP_W] = half_point[k + 3][3 * RS_W +: CP_W];
    end
  end

  csc_slab_extent u_left_extent (
    .radius (left_radius),
    .pad    (read_pad),
    .extent (left_extent)
  );

  csc_slab_extent u_right_extent (
    .radius (right_radius),
    .pad    (read_pad),
    .extent (right_extent)
  );

  // HALF REGISTER
  logic half_clk;
  logic half_valid_q;
  logic [CONTEXT_W-1:0] half_context_q;
  logic [POINT_W-1:0] half_point_q [7];
  logic [1:0] half_depth_q;
  logic [1:0] half_path_q;
  logic [1:0] half_index_q;
  logic [PAD_W:0] half_left_extent_q;
  logic [PAD_W:0] half_right_extent_q;

  csc_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (read_valid_q || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_context_q <= read_context_q;
    half_point_q <= half_point;
    half_depth_q <= read_depth_q;
    half_path_q <= read_path_q;
    half_index_q <= read_index_q;
    half_left_extent_q <= left_extent;
    half_right_extent_q <= right_extent;
  end

  logic [NODE_W-1:0] left_node;
  logic [NODE_W-1:0] right_node;

  assign left_node = {half_point_q[3], half_point_q[2], half_point_q[1], half_point_q[0]};
  assign right_node = {half_point_q[6], half_point_q[5], half_point_q[4], half_point_q[3]};

  // SLAB TEST
  // Children of a node at depth 0 or 1 are written into the stack now, to
  // entries that the node and the space above it held. Their valid bits
  // follow in the stack write stage.
  logic pass_left;
  logic pass_right;
  logic [T_W-1:0] t_lo_left;
  logic [T_W-1:0] t_lo_right;
  logic [T_W-1:0] half_t_min;
  logic [T_W-1:0] half_t_max;

  always_comb begin
    half_t_min = '0;
    half_t_max = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (half_context_q == CONTEXT_W'(i)) begin
        half_t_min = context_t_min[i];
        half_t_max = context_t_max[i];
      end
    end
  end

  csc_slab_test u_left_test (
    .node   (left_node),
    .extent (half_left_extent_q),
    .t_min  (half_t_min),
    .t_max  (half_t_max),
    .pass   (pass_left),
    .t_lo   (t_lo_left)
  );

  csc_slab_test u_right_test (
    .node   (right_node),
    .extent (half_right_extent_q),
    .t_min  (half_t_min),
    .t_max  (half_t_max),
    .pass   (pass_right),
    .t_lo   (t_lo_right)
  );

  logic half_leaf;

  assign half_leaf = (half_depth_q == 2'd2);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_child_write[i] = half_valid_q && !half_leaf && (half_context_q == CONTEXT_W'(i));
    end
  end

  // TEST REGISTER
  logic test_valid_q;
  logic [CONTEXT_W-1:0] test_context_q;
  logic test_leaf_q;
  logic [1:0] test_path_q;
  logic [1:0] test_index_q;
  logic test_pass_left_q;
  logic test_pass_right_q;
  logic [T_W-1:0] test_t_left_q;
  logic [T_W-1:0] test_t_right_q;

  always_ff @(posedge clk) begin
    test_context_q <= half_context_q;
    test_leaf_q <= half_leaf;
    test_path_q <= half_path_q;
    test_index_q <= half_index_q;
    test_pass_left_q <= pass_left;
    test_pass_right_q <= pass_right;
    test_t_left_q <= t_lo_left;
    test_t_right_q <= t_lo_right;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
      half_valid_q <= 1'b0;
      test_valid_q <= 1'b0;
      node_done <= 1'b0;
    end else begin
      read_valid_q <= stack_read_valid;
      half_valid_q <= read_valid_q;
      test_valid_q <= half_valid_q;
      node_done <= stack_read_valid;
    end
  end

  // STACK WRITE
  // The left leaf wins a tie, since its u is the smaller.
  logic stack_write_valid;          // monitor: the node's children are written back in this cycle
  logic [CONTEXT_W-1:0] stack_write_context;
  logic take_left;
  logic leaf_hit;
  logic [T_W-1:0] leaf_t;
  logic [2:0] leaf_u;

  assign stack_write_valid = test_valid_q;
  assign stack_write_context = test_context_q;
  assign take_left = test_pass_left_q && (!test_pass_right_q || ($signed(test_t_left_q) <= $signed(test_t_right_q)));
  assign leaf_hit = test_leaf_q && (test_pass_left_q || test_pass_right_q);
  assign leaf_t = take_left ? test_t_left_q : test_t_right_q;
  assign leaf_u = {test_path_q, !take_left};

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_update[i] = stack_write_valid && (stack_write_context == CONTEXT_W'(i));
    end
  end

  // CONTEXTS
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    csc_context u_context (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_enable     (test_enable),
      .load            (context_load[i]),
      .root_node       (root_node),
      .root_tag        (root_tag),
      .root_t_min      (root_t_min),
      .root_t_max      (root_t_max),
      .root_pad        (root_pad),
      .ready           (context_ready[i]),
      .read            (context_read[i]),
      .top_node        (context_top_node[i]),
      .top_depth       (context_top_depth[i]),
      .top_path        (context_top_path[i]),
      .top_index       (context_top_index[i]),
      .child_write     (context_child_write[i]),
      .child_index     (half_index_q),
      .child_depth     (half_depth_q + 2'd1),
      .child_path_high (half_path_q[0]),
      .left_node       (left_node),
      .right_node      (right_node),
      .update          (context_update[i]),
      .update_index    (test_index_q),
      .push_left       (test_pass_left_q && !test_leaf_q),
      .push_right      (test_pass_right_q && !test_leaf_q),
      .leaf_hit        (leaf_hit),
      .leaf_t          (leaf_t),
      .leaf_u          (leaf_u),
      .pad             (context_pad[i]),
      .t_min           (context_t_min[i]),
      .t_max           (context_t_max[i]),
      .available       (context_available[i]),
      .done            (context_done[i]),
      .result          (context_result[i]),
      .take            (context_take[i])
    );
  end

endmodule
