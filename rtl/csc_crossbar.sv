// Crossbar: dispatch and segment registers, the broadcast bus and the tile port selects.
module csc_crossbar
  import csc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_enable,

  // queue head and dispatch
  input  logic                         head_valid,
  input  logic [JOB_W-1:0]             head_data,
  input  logic                         job_grant,
  input  logic [TILES-1:0]             tile_pick,
  input  logic [PAD_W-1:0]             cfg_pad,

  // segment read at the last edge
  input  logic                         read_valid,
  input  logic [SEG_W-1:0]             read_data,

  // tile ports
  output logic [TILES-1:0]             beat_valid,
  output logic [TILES-1:0][1:0]        beat_index,
  output logic [TILES-1:0][BEAT_W-1:0] beat_data,
  output logic [TILES-1:0]             port_free,

  // latency monitor
  output logic [TILES-1:0]             beat0_sent
);

  localparam int HEAD_W = ORG_W * 3 + ROT_W * 9 + TIME_W;
  localparam int TAIL_W = TAG_W + 2 * T_W + PAD_W;

  logic [HEAD_W-1:0]   dispatch_head_q;
  logic [TAIL_W-1:0]   dispatch_tail_q;
  logic [TAIL_W-1:0]   tail1_q;
  logic [TAIL_W-1:0]   tail2_q;
  logic [TAIL_W-1:0]   tail3_q;
  logic [SEG_W-1:0]    segment_q;
  logic [BEAT_W-1:0]   segment_high_q;
  logic                dispatched1_q;
  logic                dispatched2_q;
  logic                dispatched3_q;
  logic                dispatch_clk;
  logic                stage1_clk;
  logic                stage2_clk;
  logic                stage3_clk;
  logic [BEAT_W-1:0]   bus_beat0;
  logic [BEAT_W-1:0]   bus_beat1;
  logic [BEAT_W-1:0]   bus_beat2;
  logic [BEAT_W-1:0]   bus_beat3;
  logic [TILES-1:0]    start;

  // DISPATCH REGISTER
  // Loaded with every read of the queue head, so it holds the job at its
  // dispatch edge together with the padding current then.
  csc_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (head_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_head_q <= {head_data[TIME_LSB +: TIME_W], head_data[ROT_LSB +: 9 * ROT_W], head_data[ORG_LSB +: 3 * ORG_W]};
    dispatch_tail_q <= {cfg_pad, head_data[TMAX_LSB +: T_W], head_data[TMIN_LSB +: T_W], head_data[TAG_LSB +: TAG_W]};
  end

  // DISPATCH PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatched1_q <= 1'b0;
      dispatched2_q <= 1'b0;
      dispatched3_q <= 1'b0;
    end else begin
      dispatched1_q <= job_grant;
      dispatched2_q <= dispatched1_q;
      dispatched3_q <= dispatched2_q;
    end
  end

  // SEGMENT REGISTER AND JOB TAIL, EDGE 4
  csc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    segment_q <= read_data;
    tail1_q <= dispatch_tail_q;
  end

  // HIGH HALF COPY AND JOB TAIL, EDGE 5
  // The segment register takes the next job's segment at this edge, so beat 2
  // comes from a copy of the high half.
  csc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (dispatched2_q | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    segment_high_q <= segment_q[SEG_W-1:BEAT_W];
    tail2_q <= tail1_q;
  end

  // JOB TAIL, EDGE 6
  csc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (dispatched3_q | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    tail3_q <= tail2_q;
  end

  // BROADCAST BUS
  assign bus_beat0 = {{(BEAT_W - HEAD_W){1'b0}}, dispatch_head_q};
  assign bus_beat1 = segment_q[BEAT_W-1:0];
  assign bus_beat2 = segment_high_q;
  assign bus_beat3 = {{(BEAT_W - TAIL_W){1'b0}}, tail3_q};

  // PORT SELECTS
  assign start = job_grant ? tile_pick : '0;

  csc_port_select u_port0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[0]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[0]),
    .beat_index (beat_index[0]),
    .beat_data  (beat_data[0]),
    .port_free  (port_free[0])
  );

  csc_port_select u_port1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[1]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[1]),
    .beat_index (beat_index[1]),
    .beat_data  (beat_data[1]),
    .port_free  (port_free[1])
  );

  csc_port_select u_port2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[2]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[2]),
    .beat_index (beat_index[2]),
    .beat_data  (beat_data[2]),
    .port_free  (port_free[2])
  );

  csc_port_select u_port3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[3]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[3]),
    .beat_index (beat_index[3]),
    .beat_data  (beat_data[3]),
    .port_free  (port_free[3])
  );

  csc_port_select u_port4 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[4]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[4]),
    .beat_index (beat_index[4]),
    .beat_data  (beat_data[4]),
    .port_free  (port_free[4])
  );

  csc_port_select u_port5 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[5]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[5]),
    .beat_index (beat_index[5]),
    .beat_data  (beat_data[5]),
    .port_free  (port_free[5])
  );

  csc_port_select u_port6 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[6]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[6]),
    .beat_index (beat_index[6]),
    .beat_data  (beat_data[6]),
    .port_free  (port_free[6])
  );

  csc_port_select u_port7 (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start[7]),
    .bus_beat0  (bus_beat0),
    .bus_beat1  (bus_beat1),
    .bus_beat2  (bus_beat2),
    .bus_beat3  (bus_beat3),
    .beat_valid (beat_valid[7]),
    .beat_index (beat_index[7]),
    .beat_data  (beat_data[7]),
    .port_free  (port_free[7])
  );

  // LATENCY MONITOR
  // Beat 0 is on the port in this cycle and is registered in the tile at the
  // next edge.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      beat0_sent[t] = beat_valid[t] & (beat_index[t] == 2'd0);
    end
  end

endmodule
