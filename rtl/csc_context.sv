// One subdivision context: a three-node stack, the job's ray fields and the best leaf so far.
module csc_context
  import csc_pkg::*;
#(
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int NODE_W = 4 * POINT_W
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // ROOT LOAD
  input  logic load,
  input  logic [NODE_W-1:0] root_node,
  input  logic [TAG_W-1:0] root_tag,
  input  logic [T_W-1:0] root_t_min,
  input  logic [T_W-1:0] root_t_max,
  input  logic [PAD_W-1:0] root_pad,

  // STACK READ
  output logic ready,
  input  logic read,
  output logic [NODE_W-1:0] top_node,
  output logic [1:0] top_depth,
  output logic [1:0] top_path,
  output logic [1:0] top_index,

  // CHILD DATA
  input  logic child_write,
  input  logic [1:0] child_index,
  input  logic [1:0] child_depth,
  input  logic child_path_high,
  input  logic [NODE_W-1:0] left_node,
  input  logic [NODE_W-1:0] right_node,

  // STACK WRITE
  input  logic update,
  input  logic [1:0] update_index,
  input  logic push_left,
  input  logic push_right,
  input  logic leaf_hit,
  input  logic [T_W-1:0] leaf_t,
  input  logic [2:0] leaf_u,

  // RAY FIELDS
  output logic [PAD_W-1:0] pad,
  output logic [T_W-1:0] t_min,
  output logic [T_W-1:0] t_max,

  // RESULT
  output logic available,
  output logic done,
  output logic [RESULT_W-1:0] result,
  input  logic take
);

  // STATE
  // A node at stack index i gets its right child written to i and its left
  // child to i + 1, so the index never exceeds the depth and a read takes
  // the highest valid entry.
  logic job;
  logic busy;
  logic [2:0] valid;
  logic [2:0] valid_next;

  always_comb begin
    valid_next = valid;
    valid_next[update_index] = push_right;
    if (update_index != 2'd2) begin
      valid_next[update_index + 2'd1] = push_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      valid <= 3'b000;
    end else begin
      if (load) begin
        job <= 1'b1;
      end else if (take) begin
        job <= 1'b0;
      end
      if (load) begin
        done <= 1'b0;
      end else if (update && (valid_next == 3'b000)) begin
        done <= 1'b1;
      end else if (take) begin
        done <= 1'b0;
      end
      if (read) begin
        busy <= 1'b1;
      end else if (update) begin
        busy <= 1'b0;
      end
      if (load) begin
        valid <= 3'b001;
      end else if (update) begin
        valid <= valid_next;
      end
    end
  end

  assign ready = job && !done && !busy;
  assign available = !job || take;

  // STACK ENTRIES
  // Entry j takes the right child of a node at index j and the left child
  // of a node at index j - 1. Entry 0 also takes the root.
  logic [2:0] entry_write;
  logic [2:0] entry_clk;
  logic [NODE_W-1:0] entry_node [3];
  logic [1:0] entry_depth [3];
  logic [1:0] entry_path [3];

  assign entry_write[0] = load || (child_write && (child_index == 2'd0));
  assign entry_write[1] = child_write && (child_index != 2'd2);
  assign entry_write[2] = child_write && (child_index == 2'd1);

  for (genvar j = 0; j < 3; j++) begin : g_entry
    logic [NODE_W-1:0] node_q;
    logic [1:0] depth_q;
    logic [1:0] path_q;

    csc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[j] || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[j])
    );

    if (j == 0) begin : g_bottom
      always_ff @(posedge entry_clk[j]) begin
        if (load) begin
          node_q <= root_node;
          depth_q <= 2'd0;
          path_q <= 2'd0;
        end else begin
          node_q <= right_node;
          depth_q <= child_depth;
          path_q <= {child_path_high, 1'b1};
        end
      end
    end else if (j == 1) begin : g_middle
      always_ff @(posedge entry_clk[j]) begin
        if (child_index == 2'd1) begin
          node_q <= right_node;
          path_q <= {child_path_high, 1'b1};
        end else begin
          node_q <= left_node;
          path_q <= {child_path_high, 1'b0};
        end
        depth_q <= child_depth;
      end
    end else begin : g_top
      always_ff @(posedge entry_clk[j]) begin
        node_q <= left_node;
        depth_q <= child_depth;
        path_q <= {child_path_high, 1'b0};
      end
    end

    assign entry_node[j] = node_q;
    assign entry_depth[j] = depth_q;
    assign entry_path[j] = path_q;
  end

  // TOP OF STACK
  always_comb begin
    if (valid[2]) begin
      top_index = 2'd2;
      top_node = entry_node[2];
      top_depth = entry_depth[2];
      top_path = entry_path[2];
    end else if (valid[1]) begin
      top_index = 2'd1;
      top_node = entry_node[1];
      top_depth = entry_depth[1];
      top_path = entry_path[1];
    end else begin
      top_index = 2'd0;
      top_node = entry_node[0];
      top_depth = entry_depth[0];
      top_path = entry_path[0];
    end
  end

  // JOB REGISTER
  logic job_clk;
  logic [TAG_W-1:0] tag_q;

  csc_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (load || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    tag_q <= root_tag;
    t_min <= root_t_min;
    t_max <= root_t_max;
    pad <= root_pad;
  end

  // BEST LEAF
  // Leaves arrive in increasing u, so a later leaf replaces the best only
  // with a strictly smaller t_lo.
  logic best_hit;
  logic [T_W-1:0] best_t;
  logic [2:0] best_u;

  always_ff @(posedge clk) begin
    if (load) begin
      best_hit <= 1'b0;
      best_t <= root_t_max;
      best_u <= 3'd0;
    end else if (update && leaf_hit && (!best_hit || ($signed(leaf_t) < $signed(best_t)))) begin
      best_hit <= 1'b1;
      best_t <= leaf_t;
      best_u <= leaf_u;
    end
  end

  assign result = {best_u, best_t, best_hit, tag_q};

  // CHECKS
  child_index_in_stack: assert property (@(posedge clk) disable iff (!reset_n)
    child_write |-> (child_index != 2'd2));
  load_only_when_available: assert property (@(posedge clk) disable iff (!reset_n)
    load |-> available);

endmodule
