// Beat input register and the two job buffers of the tile.
module csc_tile_input
  import csc_pkg::*;
#(
  localparam int HEAD_W = B0_TIME_LSB + TIME_W,
  localparam int TAIL_W = B3_PAD_LSB + PAD_W,
  localparam int CONTROL_POINT_W = 8 * CP_W
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // BEAT PORT
  input  logic beat_valid,
  input  logic [1:0] beat_index,
  input  logic [BEAT_W-1:0] beat_data,
  output logic beat_credit,

  // FRONT END
  output logic job_ready,
  input  logic point_read,
  input  logic [1:0] point_index,
  output logic [CONTROL_POINT_W-1:0] point_data,
  output logic [TIME_W-1:0] job_time,
  output logic [3*ORG_W-1:0] job_origin,
  output logic [9*ROT_W-1:0] job_rotation,
  output logic [TAIL_W-1:0] job_tail
);

  // INPUT REGISTER
  logic beat_valid_q;
  logic [1:0] beat_index_q;
  logic [BEAT_W-1:0] beat_data_q;

  always_ff @(posedge clk) begin
    beat_valid_q <= beat_valid;
    beat_index_q <= beat_index;
    beat_data_q <= beat_data;
  end

  // BUFFER POINTERS
  logic write_buffer;
  logic read_buffer;
  logic [1:0] ready;
  logic release_buffer;
  logic [1:0][3:0] beat_write;

  assign release_buffer = point_read && (point_index == 2'd3);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        beat_write[b][k] = beat_valid_q && (beat_index_q == 2'(k)) && (write_buffer == 1'(b));
      end
    end
  end

  // A job may start once beats 0 and 1 are in, since beats come in
  // consecutive cycles and the front end reads one point a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      ready <= 2'b00;
      beat_credit <= 1'b0;
    end else begin
      if (beat_valid_q && (beat_index_q == 2'd3)) begin
        write_buffer <= !write_buffer;
      end
      if (release_buffer) begin
        read_buffer <= !read_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (beat_write[b][1]) begin
          ready[b] <= 1'b1;
        end else if (release_buffer && (read_buffer == 1'(b))) begin
          ready[b] <= 1'b0;
        end
      end
      beat_credit <= release_buffer;
    end
  end

  // BUFFERS
  logic [HEAD_W-1:0] head [2];
  logic [BEAT_W-1:0] first_points [2];
  logic [BEAT_W-1:0] last_points [2];
  logic [TAIL_W-1:0] tail [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [3:0] beat_clk;

    for (genvar k = 0; k < 4; k++) begin : g_gate
      csc_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_write[b][k] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (beat_clk[k])
      );
    end

    logic [HEAD_W-1:0] head_q;
    logic [BEAT_W-1:0] first_points_q;
    logic [BEAT_W-1:0] last_points_q;
    logic [TAIL_W-1:0] tail_q;

    always_ff @(posedge beat_clk[0]) begin
      head_q <= beat_data_q[HEAD_W-1:0];
    end

    always_ff @(posedge beat_clk[1]) begin
      first_points_q <= beat_data_q;
    end

    always_ff @(posedge beat_clk[2]) begin
      last_points_q <= beat_data_q;
    end

    always_ff @(posedge beat_clk[3]) begin
      tail_q <= beat_data_q[TAIL_W-1:0];
    end

    assign head[b] = head_q;
    assign first_points[b] = first_points_q;
    assign last_points[b] = last_points_q;
    assign tail[b] = tail_q;
  end

  // READ PORT
  assign job_ready = ready[read_buffer];
  assign job_time = head[read_buffer][B0_TIME_LSB +: TIME_W];
  assign job_origin = head[read_buffer][B0_ORG_LSB +: 3*ORG_W];
  assign job_rotation = head[read_buffer][B0_ROT_LSB +: 9*ROT_W];
  assign job_tail = tail[read_buffer];

  always_comb begin
    case (point_index)
      2'd0: point_data = first_points[read_buffer][0 +: CONTROL_POINT_W];
      2'd1: point_data = first_points[read_buffer][CONTROL_POINT_W +: CONTROL_POINT_W];
      2'd2: point_data = last_points[read_buffer][0 +: CONTROL_POINT_W];
      default: point_data = last_points[read_buffer][CONTROL_POINT_W +: CONTROL_POINT_W];
    endcase
  end

endmodule
