// Begonia-CSC top level: the central band and its eight culling tiles.
module begonia_csc
  import csc_pkg::*;
(
  // clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  // job link
  input  logic                  job_valid,
  input  logic [JOB_W-1:0]      job_data,
  output logic                  job_ready,

  // result link
  output logic                  res_valid,
  output logic [RESULT_W-1:0]   res_data,
  input  logic                  res_ready,

  // fill link
  input  logic                  fill_valid,
  input  logic [SEG_ADDR_W-1:0] fill_addr,
  input  logic [1:0]            fill_word,
  input  logic [WORD_W-1:0]     fill_data,
  output logic                  fill_ready,

  // AHB-Lite
  input  logic                  hsel,
  input  logic [7:0]            haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets and configuration
  logic                           reset_n;
  logic                           reset_now_n;
  logic                           cfg_valid;
  logic                           cfg_job_en;
  logic [TILES-1:0]               cfg_tile_en;
  logic [PAD_W-1:0]               cfg_pad;

  // job path
  logic                           in_valid;
  logic [JOB_W-1:0]               in_data;
  logic [6:0]                     queue_stored;
  logic                           head_valid;
  logic [JOB_W-1:0]               head_data;
  logic                           job_request;
  logic                           job_grant;
  logic [TILES-1:0]               tile_pick;
  logic [TILES-1:0]               port_free;

  // fills and banks
  logic                           commit_valid;
  logic [SEG_ADDR_W-1:0]          commit_address;
  logic [SEG_W-1:0]               commit_data;
  logic                           commit_write;
  logic                           pending_valid;
  logic [SEG_ADDR_W-1:0]          pending_address;
  logic                           read_valid;
  logic [SEG_W-1:0]               read_data;

  // tile ports
  logic [TILES-1:0]               beat_valid;
  logic [TILES-1:0][1:0]          beat_index;
  logic [TILES-1:0][BEAT_W-1:0]   beat_data;
  logic [TILES-1:0]               beat_credit;
  logic [TILES-1:0]               result_valid;
  logic [TILES-1:0][RESULT_W-1:0] result_data;
  logic [TILES-1:0]               result_credit;
  logic [TILES-1:0]               node_done;

  // events
  logic                           ev_result;
  logic                           ev_hit;
  logic [3:0]                     ev_nodes;
  logic                           ev_fill;
  logic                           ev_conflict;

  // test
  logic                           gate_test_enable;

  // latency monitor
  logic                           job_accepted;
  logic [TAG_W-1:0]               job_accepted_tag;
  logic [TILES-1:0]               beat0_sent;

  // CLOCK GATE TEST ENABLE
  // Test mode keeps every band gate open in capture as well as in shift, as the tiles do.
  assign gate_test_enable = scan_en || test_mode;

  // CONTROL
  csc_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .test_enable (gate_test_enable),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .reset_n     (reset_n),
    .reset_now_n (reset_now_n),
    .cfg_valid   (cfg_valid),
    .cfg_job_en  (cfg_job_en),
    .cfg_tile_en (cfg_tile_en),
    .cfg_pad     (cfg_pad),
    .ev_job      (in_valid),
    .ev_result   (ev_result),
    .ev_hit      (ev_hit),
    .ev_nodes    (ev_nodes),
    .ev_fill     (ev_fill),
    .ev_conflict (ev_conflict)
  );

  // JOB PORT AND QUEUE
  csc_job_port u_job_port (
    .clk              (clk),
    .reset_n          (reset_n),
    .reset_now_n      (reset_now_n),
    .test_enable      (gate_test_enable),
    .job_valid        (job_valid),
    .job_data         (job_data),
    .job_ready        (job_ready),
    .cfg_valid        (cfg_valid),
    .cfg_job_en       (cfg_job_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .queue_stored     (queue_stored),
    .job_grant        (job_grant),
    .job_accepted     (job_accepted),
    .job_accepted_tag (job_accepted_tag)
  );

  csc_job_queue u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .stored     (queue_stored),
    .head_valid (head_valid),
    .head_data  (head_data),
    .job_grant  (job_grant)
  );

  // DISPATCH
  csc_dispatcher u_dispatcher (
    .clk         (clk),
    .reset_n     (reset_n),
    .cfg_tile_en (cfg_tile_en),
    .head_valid  (head_valid),
    .port_free   (port_free),
    .beat_credit (beat_credit),
    .job_request (job_request),
    .tile_pick   (tile_pick),
    .job_grant   (job_grant)
  );

  // FILLS AND BANKS
  csc_fill_stage u_fill (
    .clk             (clk),
    .reset_n         (reset_n),
    .reset_now_n     (reset_now_n),
    .test_enable     (gate_test_enable),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .cfg_valid       (cfg_valid),
    .commit_valid    (commit_valid),
    .commit_address  (commit_address),
    .commit_data     (commit_data),
    .commit_write    (commit_write),
    .pending_valid   (pending_valid),
    .pending_address (pending_address)
  );

  csc_bank_array u_banks (
    .clk             (clk),
    .reset_n         (reset_n),
    .job_request     (job_request),
    .job_address     (head_data[SEG_ADDR_LSB +: SEG_ADDR_W]),
    .job_grant       (job_grant),
    .commit_valid    (commit_valid),
    .commit_address  (commit_address),
    .commit_data     (commit_data),
    .commit_write    (commit_write),
    .pending_valid   (pending_valid),
    .pending_address (pending_address),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .fill_event      (ev_fill),
    .conflict_event  (ev_conflict)
  );

  // CROSSBAR
  csc_crossbar u_crossbar (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_enable (gate_test_enable),
    .head_valid (head_valid),
    .head_data  (head_data),
    .job_grant  (job_grant),
    .tile_pick  (tile_pick),
    .cfg_pad    (cfg_pad),
    .read_valid (read_valid),
    .read_data  (read_data),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .port_free  (port_free),
    .beat0_sent (beat0_sent)
  );

  // RESULTS
  csc_result_merge u_results (
    .clk           (clk),
    .reset_n       (reset_n),
    .reset_now_n   (reset_now_n),
    .test_enable   (gate_test_enable),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .result_event  (ev_result),
    .hit_event     (ev_hit)
  );

  csc_node_count u_nodes (
    .clk        (clk),
    .reset_n    (reset_n),
    .node_done  (node_done),
    .node_event (ev_nodes)
  );

  // TILES
  csc_tile u_tile0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[0]),
    .beat_index    (beat_index[0]),
    .beat_data     (beat_data[0]),
    .beat_credit   (beat_credit[0]),
    .result_valid  (result_valid[0]),
    .result_data   (result_data[0]),
    .result_credit (result_credit[0]),
    .node_done     (node_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  csc_tile u_tile1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[1]),
    .beat_index    (beat_index[1]),
    .beat_data     (beat_data[1]),
    .beat_credit   (beat_credit[1]),
    .result_valid  (result_valid[1]),
    .result_data   (result_data[1]),
    .result_credit (result_credit[1]),
    .node_done     (node_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  csc_tile u_tile2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[2]),
    .beat_index    (beat_index[2]),
    .beat_data     (beat_data[2]),
    .beat_credit   (beat_credit[2]),
    .result_valid  (result_valid[2]),
    .result_data   (result_data[2]),
    .result_credit (result_credit[2]),
    .node_done     (node_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  csc_tile u_tile3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[3]),
    .beat_index    (beat_index[3]),
    .beat_data     (beat_data[3]),
    .beat_credit   (beat_credit[3]),
    .result_valid  (result_valid[3]),
    .result_data   (result_data[3]),
    .result_credit (result_credit[3]),
    .node_done     (node_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  csc_tile u_tile4 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[4]),
    .beat_index    (beat_index[4]),
    .beat_data     (beat_data[4]),
    .beat_credit   (beat_credit[4]),
    .result_valid  (result_valid[4]),
    .result_data   (result_data[4]),
    .result_credit (result_credit[4]),
    .node_done     (node_done[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  csc_tile u_tile5 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[5]),
    .beat_index    (beat_index[5]),
    .beat_data     (beat_data[5]),
    .beat_credit   (beat_credit[5]),
    .result_valid  (result_valid[5]),
    .result_data   (result_data[5]),
    .result_credit (result_credit[5]),
    .node_done     (node_done[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  csc_tile u_tile6 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[6]),
    .beat_index    (beat_index[6]),
    .beat_data     (beat_data[6]),
    .beat_credit   (beat_credit[6]),
    .result_valid  (result_valid[6]),
    .result_data   (result_data[6]),
    .result_credit (result_credit[6]),
    .node_done     (node_done[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  csc_tile u_tile7 (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid[7]),
    .beat_index    (beat_index[7]),
    .beat_data     (beat_data[7]),
    .beat_credit   (beat_credit[7]),
    .result_valid  (result_valid[7]),
    .result_data   (result_data[7]),
    .result_credit (result_credit[7]),
    .node_done     (node_done[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // TOP CHAINS
  // The top's own chains are stitched in the layout and read 0 until then.
  assign scan_out[TOP_CHAINS-1:2*TILES] = '0;

endmodule
