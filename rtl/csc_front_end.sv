// Front end of the tile: one control point a cycle through interpolation and projection, then the root cull.
module csc_front_end
  import csc_pkg::*;
#(
  localparam int OFFSET_W = ORG_W + 1,
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int NODE_W = 4 * POINT_W,
  localparam int TAIL_W = B3_PAD_LSB + PAD_W
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // JOB BUFFER
  input  logic job_ready,
  output logic point_read,
  output logic [1:0] point_index,
  input  logic [8*CP_W-1:0] point_data,
  input  logic [TIME_W-1:0] job_time,
  input  logic [3*ORG_W-1:0] job_origin,
  input  logic [9*ROT_W-1:0] job_rotation,
  input  logic [TAIL_W-1:0] job_tail,

  // ROOT
  output logic root_ready,
  output logic cull_request,
  output logic [NODE_W-1:0] root_node,
  output logic [TAG_W-1:0] root_tag,
  output logic [T_W-1:0] root_t_min,
  output logic [T_W-1:0] root_t_max,
  output logic [PAD_W-1:0] root_pad,
  input  logic root_accept,
  input  logic cull_accept
);

  // PIPELINE CONTROL
  // The whole pipeline stalls together while a finished root waits and the
  // next point is due in the collector. Keeping the stages in step lets each
  // job register load once, from the buffer, when point 0 reaches its stage.
  logic [4:0] stage_valid;          // interpolation 0-2, projection 3-4
  logic [1:0] stage_first;          // point 0 in stage 0 or 1
  logic [1:0] read_point;
  logic [1:0] collect_point;
  logic root_full;
  logic root_checked;
  logic root_take;
  logic advance;
  logic collect;

  assign root_take = root_accept || cull_accept;
  assign advance = !(stage_valid[4] && root_full && !root_take);
  assign point_read = advance && ((read_point != 2'd0) || job_ready);
  assign point_index = read_point;
  assign collect = advance && stage_valid[4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      read_point <= 2'd0;
      collect_point <= 2'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:0], point_read};
      stage_first <= {stage_first[0], point_read && (read_point == 2'd0)};
      if (point_read) begin
        read_point <= read_point + 2'd1;
      end
      if (collect) begin
        collect_point <= collect_point + 2'd1;
      end
    end
  end

  // INTERPOLATION
  logic [3*OFFSET_W-1:0] offset;
  logic [CP_W-1:0] radius;

  csc_interpolate u_interpolate (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .load_delta   (point_read),
    .load_time    (point_read && (read_point == 2'd0)),
    .load_step    (advance && stage_valid[0]),
    .load_origin  (advance && stage_first[0]),
    .load_offset  (advance && stage_valid[1]),
    .point        (point_data),
    .shutter_time (job_time),
    .origin       (job_origin),
    .offset       (offset),
    .radius       (radius)
  );

  // PROJECTION
  logic [POINT_W-1:0] projected;

  csc_project u_project (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .load_rotation (advance && stage_first[1]),
    .load_product  (advance && stage_valid[2]),
    .load_point    (advance && stage_valid[3]),
    .rotation      (job_rotation),
    .offset        (offset),
    .radius        (radius),
    .point         (projected)
  );

  // JOB TAIL
  // Taken with the read of point 3, which frees the buffer. It moves on to
  // the collector with point 0, before the next job's point 3 is read.
  logic tail_clk;
  logic [TAIL_W-1:0] tail_q;

  csc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      ((point_read && (read_point == 2'd3)) || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= job_tail;
  end

  // COLLECTOR
  logic [3:0] slot_clk;
  logic root_tail_clk;
  logic [TAIL_W-1:0] root_tail_q;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [POINT_W-1:0] slot_q;

    csc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((collect && (collect_point == 2'(k))) || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot_q <= projected;
    end

    assign root_node[POINT_W * k +: POINT_W] = slot_q;
  end

  csc_clock_gate u_root_tail_gate (
    .clk         (clk),
    .enable      ((collect && (collect_point == 2'd0)) || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (root_tail_clk)
  );

  always_ff @(posedge root_tail_clk) begin
    root_tail_q <= tail_q;
  end

  assign root_tag = root_tail_q[B3_TAG_LSB +: TAG_W];
  assign root_t_min = root_tail_q[B3_TMIN_LSB +: T_W];
  assign root_t_max = root_tail_q[B3_TMAX_LSB +: T_W];
  assign root_pad = root_tail_q[B3_PAD_LSB +: PAD_W];

  // ROOT CULL
  // The test takes the cycle after the root is complete. An empty t range
  // shows as an entry distance beyond t_max and culls the root.
  logic [4*CP_W-1:0] root_radius;
  logic [PAD_W:0] root_extent;
  logic slab_pass;
  logic [T_W-1:0] root_t_lo;
  logic root_pass;

  for (genvar k = 0; k < 4; k++) begin : g_root_radius
    assign root_radius[CP_W * k +: CP_W] = root_node[POINT_W * k + 3 * RS_W +: CP_W];
  end

  csc_slab_extent u_root_extent (
    .radius (root_radius),
    .pad    (root_pad),
    .extent (root_extent)
  );

  csc_slab_test u_root_test (
    .node   (root_node),
    .extent (root_extent),
    .t_min  (root_t_min),
    .t_max  (root_t_max),
    .pass   (slab_pass),
    .t_lo   (root_t_lo)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      root_full <= 1'b0;
      root_checked <= 1'b0;
    end else begin
      if (collect && (collect_point == 2'd3)) begin
        root_full <= 1'b1;
      end else if (root_take) begin
        root_full <= 1'b0;
      end
      root_checked <= root_full && !root_take;
    end
  end

  always_ff @(posedge clk) begin
    root_pass <= slab_pass && ($signed(root_t_lo) <= $signed(root_t_max));
  end

  assign root_ready = root_checked && root_pass;
  assign cull_request = root_checked && !root_pass;

endmodule
