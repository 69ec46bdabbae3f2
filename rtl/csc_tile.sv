// Begonia-CSC tile: job buffers, front end, subdivision contexts and result register.
module csc_tile
  import csc_pkg::*;
#(
  localparam int CONTEXTS = JOBS_PER_TILE,
  localparam int POINT_W = 3 * RS_W + CP_W,
  localparam int NODE_W = 4 * POINT_W,
  localparam int TAIL_W = B3_PAD_LSB + PAD_W
) (
  // CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // BEATS
  input  logic beat_valid,
  input  logic [1:0] beat_index,
  input  logic [BEAT_W-1:0] beat_data,
  output logic beat_credit,

  // RESULT
  output logic result_valid,
  output logic [RESULT_W-1:0] result_data,
  input  logic result_credit,

  // EVENTS
  output logic node_done,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // RESET AND TEST
  // The reset is registered at the port like every other input, so the
  // tile leaves reset one cycle after rst_n rises.
  logic reset_n;
  logic test_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign test_enable = scan_en || test_mode;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT BUFFERS
  logic job_ready;
  logic point_read;
  logic [1:0] point_index;
  logic [8*CP_W-1:0] point_data;
  logic [TIME_W-1:0] job_time;
  logic [3*ORG_W-1:0] job_origin;
  logic [9*ROT_W-1:0] job_rotation;
  logic [TAIL_W-1:0] job_tail;

  csc_tile_input u_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_credit  (beat_credit),
    .job_ready    (job_ready),
    .point_read   (point_read),
    .point_index  (point_index),
    .point_data   (point_data),
    .job_time     (job_time),
    .job_origin   (job_origin),
    .job_rotation (job_rotation),
    .job_tail     (job_tail)
  );

  // FRONT END
  logic root_ready;
  logic cull_request;
  logic [NODE_W-1:0] root_node;
  logic [TAG_W-1:0] root_tag;
  logic [T_W-1:0] root_t_min;
  logic [T_W-1:0] root_t_max;
  logic [PAD_W-1:0] root_pad;
  logic root_accept;
  logic cull_accept;

  csc_front_end u_front_end (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .job_ready    (job_ready),
    .point_read   (point_read),
    .point_index  (point_index),
    .point_data   (point_data),
    .job_time     (job_time),
    .job_origin   (job_origin),
    .job_rotation (job_rotation),
    .job_tail     (job_tail),
    .root_ready   (root_ready),
    .cull_request (cull_request),
    .root_node    (root_node),
    .root_tag     (root_tag),
    .root_t_min   (root_t_min),
    .root_t_max   (root_t_max),
    .root_pad     (root_pad),
    .root_accept  (root_accept),
    .cull_accept  (cull_accept)
  );

  // SUBDIVISION
  logic [CONTEXTS-1:0] context_done;
  logic [CONTEXTS-1:0][RESULT_W-1:0] context_result;
  logic [CONTEXTS-1:0] context_take;

  csc_subdivide u_subdivide (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .root_ready     (root_ready),
    .root_node      (root_node),
    .root_tag       (root_tag),
    .root_t_min     (root_t_min),
    .root_t_max     (root_t_max),
    .root_pad       (root_pad),
    .root_accept    (root_accept),
    .context_done   (context_done),
    .context_result (context_result),
    .context_take   (context_take),
    .node_done      (node_done)
  );

  // RESULT
  csc_tile_result u_result (
    .clk            (clk),
    .reset_n        (reset_n),
    .context_done   (context_done),
    .context_result (context_result),
    .context_take   (context_take),
    .cull_request   (cull_request),
    .cull_tag       (root_tag),
    .cull_t_max     (root_t_max),
    .cull_accept    (cull_accept),
    .result_credit  (result_credit),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

endmodule
