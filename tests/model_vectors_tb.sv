module model_vectors_tb;
  import csc_model_pkg::*;
  import csc_cases_pkg::*;

  localparam int EDGE_KIND = CSC_CASE_KINDS;
  localparam int DIRECTED_KIND = 1000;
  localparam int DIRECTED_MAX = 64;

  int seed;
  int count;
  int directed;
  int vectors;
  int packs;
  int kind;
  string directed_file;
  logic [651:0] directed_memory [DIRECTED_MAX];
  logic [255:0] job;
  logic [383:0] segment;
  logic [11:0] pad;
  logic [27:0] tag;

  // OUTPUT LINES
  task automatic print_vector(input int vector_kind, input logic [255:0] vector_job,
                              input logic [383:0] vector_segment, input logic [11:0] vector_pad);
    logic hit;
    logic [15:0] t;
    logic [2:0] u;
    int nodes;

    csc_model_cull(vector_job, vector_segment, vector_pad, hit, t, u, nodes);
    $display("VEC %0d %h %h %h %0d %h %0d %0d %h", vector_kind, vector_job, vector_segment, vector_pad, hit, t, u,
             nodes, csc_model_result(vector_job, vector_segment, vector_pad));
    vectors = vectors + 1;
  endtask

  // Packs random fields, for the script to pack again.
  task automatic print_pack();
    logic [27:0] tag;
    logic [9:0] seg_addr;
    logic [11:0] time_q;
    logic [15:0] t_min;
    logic [15:0] t_max;
    logic [2:0][15:0] origin;
    logic [8:0][13:0] rotation;
    logic [3:0][3:0][11:0] open_points;
    logic [3:0][3:0][11:0] close_points;
    logic [11:0] beat_pad;
    logic [255:0] packed_job;
    logic [383:0] packed_segment;

    tag = 28'(csc_case_draw());
    seg_addr = 10'(csc_case_draw());
    time_q = 12'(csc_case_draw());
    t_min = 16'(csc_case_draw());
    t_max = 16'(csc_case_draw());
    beat_pad = 12'(csc_case_draw());
    for (int j = 0; j < 3; j++) origin[j] = 16'(csc_case_draw());
    for (int j = 0; j < 9; j++) rotation[j] = 14'(csc_case_draw());
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        open_points[k][c] = 12'(csc_case_draw());
        close_points[k][c] = 12'(csc_case_draw());
      end
    end
    packed_job = csc_pack_job(seg_addr, tag, time_q, origin, rotation, t_min, t_max);
    packed_segment = csc_pack_segment(open_points, close_points);
    $display("PACK %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", tag, seg_addr, time_q, t_min, t_max, origin,
             rotation, open_points, close_points, beat_pad, packed_job, packed_segment,
             csc_pack_beat(packed_job, packed_segment, beat_pad, 0),
             csc_pack_beat(packed_job, packed_segment, beat_pad, 1),
             csc_pack_beat(packed_job, packed_segment, beat_pad, 2),
             csc_pack_beat(packed_job, packed_segment, beat_pad, 3));
    packs = packs + 1;
  endtask

  // EDGE VALUES
  function automatic logic [15:0] edge_value(input int width);
    logic [15:0] value;

    value = 16'(csc_case_draw());
    case (csc_case_range(0, 7))
      0: return 16'd0;
      1: return 16'hffff;
      2: return 16'd1;
      3: return 16'(1 << (width - 1));
      4: return 16'((1 << (width - 1)) - 1);
      5: return 16'(csc_case_range(-40, 40));
      default: return value;
    endcase
  endfunction

  task automatic make_edge();
    for (int w = 0; w < 8; w++) job[32 * w +: 32] = csc_case_draw();
    for (int w = 0; w < 12; w++) segment[32 * w +: 32] = csc_case_draw();
    job[49:38] = 12'(edge_value(12));
    for (int j = 0; j < 3; j++) job[50 + 16 * j +: 16] = edge_value(16);
    for (int j = 0; j < 9; j++) job[98 + 14 * j +: 14] = 14'(edge_value(14));
    job[239:224] = edge_value(16);
    job[255:240] = edge_value(16);
    for (int k = 0; k < 16; k++) begin
      segment[24 * k +: 12] = 12'(edge_value(12));
      segment[24 * k + 12 +: 12] = 12'(edge_value(12));
    end
    pad = 12'(edge_value(12));
  endtask

  // PADDING
  // A hit after three nodes needs a padding that is small against the 12-bit
  // curve frame, and so do the misses after one to three nodes, less so.
  function automatic logic [11:0] draw_pad(input int case_kind);
    int limit;

    limit = 4095;
    if (case_kind >= CSC_CASE_MISS1 && case_kind <= CSC_CASE_MISS3) limit = 2000;
    if (case_kind == CSC_CASE_HIT3) limit = 700;
    if (case_kind == CSC_CASE_EDGE) limit = 700;
    case (csc_case_range(0, 3))
      0: return 12'd0;
      1: return 12'(csc_case_range(0, 16));
      2: return 12'(csc_case_range(0, limit > 300 ? 300 : limit));
      default: return 12'(csc_case_range(0, limit));
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 1000;
    if (!$value$plusargs("directed=%d", directed)) directed = 0;
    if (directed > DIRECTED_MAX) $fatal(1, "at most %0d directed cases", DIRECTED_MAX);
    if (directed > 0) begin
      if (!$value$plusargs("directed_file=%s", directed_file)) $fatal(1, "directed cases need +directed_file");
      $readmemh(directed_file, directed_memory, 0, directed - 1);
    end
    $display("BEGIN seed=%0d count=%0d directed=%0d", seed, count, directed);
    csc_case_seed(32'(seed));
    vectors = 0;
    packs = 0;

    // directed cases
    for (int i = 0; i < directed; i++) begin
      print_vector(DIRECTED_KIND + i, directed_memory[i][255:0], directed_memory[i][639:256],
                   directed_memory[i][651:640]);
    end

    // generated cases of every kind, and edge values
    for (int i = 0; i < count; i++) begin
      kind = i % (CSC_CASE_KINDS + 1);
      if (kind == EDGE_KIND) begin
        make_edge();
      end else begin
        pad = draw_pad(kind);
        tag = 28'(csc_case_draw());
        if (!csc_case_make(kind, pad, 10'(i), tag, job, segment)) begin
          $display("GENFAIL %0d %h", kind, pad);
          $fatal(1, "no case of kind %0d found for padding %0d", kind, pad);
        end
      end
      print_vector(kind, job, segment, pad);
      if (i % 16 == 0) print_pack();
    end

    $display("END vectors=%0d packs=%0d", vectors, packs);
    $finish;
  end

endmodule
