// Self-checking testbench of csc_tile against the reference model, through the beat and result ports.
`timescale 1ns/1ps
module csc_tile_tb;
  import csc_pkg::*;
  import csc_model_pkg::*;

  // CLOCK
  // Each half period is a whole number of picoseconds, so that a period such
  // as 1.111 ns runs exactly (555 ps low, then 556 ps high).
  real period_ns = 1.25;            // as requested
  real clock_low_ns;
  real clock_high_ns;
  logic clk = 1'b0;

  initial begin
    longint period_ps;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 2) begin
      $fatal(1, "clock period %0.4f ns cannot be run", period_ns);
    end
    clock_low_ns = real'(period_ps / 2) / 1000.0;
    clock_high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(clock_low_ns) clk = 1'b1;
        #(clock_high_ns) clk = 1'b0;
      end
      watchdog();
    join_none
  end

  // DEVICE
  logic rst_n = 1'b0;
  logic beat_valid = 1'b0;
  logic [1:0] beat_index = 2'd0;
  logic [BEAT_W-1:0] beat_data = '0;
  logic beat_credit;
  logic result_valid;
  logic [RESULT_W-1:0] result_data;
  logic result_credit = 1'b0;
  logic node_done;
  logic [TILE_CHAINS-1:0] scan_out;

  csc_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_credit   (beat_credit),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .node_done     (node_done),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // SETTINGS
  // Everything the bench drives or samples changes at the falling edge.
  string test_name = "random";
  int seed = 1;
  int job_count = 300;
  int errors = 0;
  int gap_percent = 30;             // chance of an idle cycle before a job
  int credit_percent = 50;          // chance a band FIFO entry frees in a cycle
  int credit_delay = 2;             // cycles before a beat credit can be used

  // RANDOM NUMBERS
  // Own generators, one for each process, so that every simulator draws the
  // same jobs and the same timing.
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] gap_state = 32'h2468_ace1;
  logic [31:0] credit_state = 32'h1357_9bdf;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;

    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // JOB LIST
  logic [255:0] job_list [$];
  logic [383:0] segment_list [$];
  logic [11:0] pad_list [$];

  // EXPECTED RESULTS
  logic [RESULT_W-1:0] expected_result [logic [TAG_W-1:0]];
  logic [255:0] job_record [logic [TAG_W-1:0]];
  logic [383:0] segment_record [logic [TAG_W-1:0]];
  logic [11:0] pad_record [logic [TAG_W-1:0]];
  int expected_nodes = 0;
  int seen_nodes = 0;
  int results_seen = 0;
  int jobs_sent = 0;
  int node_histogram [8];

  function automatic logic [15:0] random_range(input int low, input int high);
    return 16'(low + random_below(high - low + 1));
  endfunction

  // JOB BUILDERS
  // A job near the ray: rotation close to a signed permutation, origin
  // close to the curve, so that subdivision goes deep.
  function automatic void make_near_job(input logic [TAG_W-1:0] tag, output logic [255:0] job,
                                        output logic [383:0] segment, output logic [11:0] pad);
    int spread;
    int z_center;
    int perturb;
    logic [15:0] value;

    job = '0;
    segment = '0;
    spread = (32'd1 << (2 + random_below(10))) - 1;
    z_center = random_below(2001) - 1000;
    perturb = random_below(4) * 200;
    job[TAG_LSB +: TAG_W] = tag;
    job[TIME_LSB +: TIME_W] = 12'(next_random());
    for (int j = 0; j < 3; j++) begin
      job[ORG_LSB + 16 * j +: 16] = random_range(-spread / 4, spread / 4);
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        value = random_range(-perturb, perturb);
        if (i == j) begin
          value = value + ((random_below(2) == 1) ? 16'd4096 : -16'd4096);
        end
        job[ROT_LSB + 14 * (3 * i + j) +: 14] = value[13:0];
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        segment[96 * k + 48 * half + 0 +: 12] = 12'(random_range(-spread, spread));
        segment[96 * k + 48 * half + 12 +: 12] = 12'(random_range(-spread, spread));
        segment[96 * k + 48 * half + 24 +: 12] = 12'(random_range(z_center - spread / 2, z_center + spread / 2));
        segment[96 * k + 48 * half + 36 +: 12] = 12'(random_range(-64, spread / 2 + 64));
      end
    end
    // Half of the jobs aim the ray at one control point, for deep subdivision.
    if (random_below(2) == 1) begin
      int point;

      point = random_below(4);
      for (int j = 0; j < 2; j++) begin
        value = 16'($signed(segment[96 * point + 12 * j +: 12]));
        job[ORG_LSB + 16 * j +: 16] = value + random_range(-spread / 16, spread / 16);
      end
    end
    if (random_below(4) == 0) begin
      value = random_range(-2200, 2200);
      job[TMIN_LSB +: 16] = value;
      job[TMAX_LSB +: 16] = value + random_range(-200, 4000);
    end else begin
      job[TMIN_LSB +: 16] = random_range(-3000, 0);
      job[TMAX_LSB +: 16] = random_range(0, 3000);
    end
    pad = 12'(random_below(spread / 8 + 2));
  endfunction

  // A job of random bits, almost always culled, with saturation in the projection.
  function automatic void make_wild_job(input logic [TAG_W-1:0] tag, output logic [255:0] job,
                                        output logic [383:0] segment, output logic [11:0] pad);
    for (int w = 0; w < 8; w++) begin
      job[32 * w +: 32] = next_random();
    end
    for (int w = 0; w < 12; w++) begin
      segment[32 * w +: 32] = next_random();
    end
    job[TAG_LSB +: TAG_W] = tag;
    pad = 12'(next_random());
  endfunction

  task automatic add_job(input logic [255:0] job, input logic [383:0] segment, input logic [11:0] pad);
    logic hit;
    logic [15:0] t;
    logic [2:0] u;
    int nodes;
    logic [TAG_W-1:0] tag;

    tag = job[TAG_LSB +: TAG_W];
    csc_model_cull(job, segment, pad, hit, t, u, nodes);
    if (expected_result.exists(tag)) begin
      $error("tag %0h used twice", tag);
      errors++;
    end
    expected_result[tag] = csc_model_pack_result(tag, hit, t, u);
    job_record[tag] = job;
    segment_record[tag] = segment;
    pad_record[tag] = pad;
    expected_nodes += nodes;
    node_histogram[nodes]++;
    job_list.push_back(job);
    segment_list.push_back(segment);
    pad_list.push_back(pad);
  endtask

  // Near jobs until the model gives the wanted node count.
  task automatic add_job_with_nodes(input logic [TAG_W-1:0] tag, input int wanted);
    logic [255:0] job;
    logic [383:0] segment;
    logic [11:0] pad;
    logic hit;
    logic [15:0] t;
    logic [2:0] u;
    int nodes;

    for (int attempt = 0; attempt < 100000; attempt++) begin
      make_near_job(tag, job, segment, pad);
      csc_model_cull(job, segment, pad, hit, t, u, nodes);
      if (nodes == wanted) begin
        add_job(job, segment, pad);
        return;
      end
    end
    $error("no job with %0d nodes found", wanted);
    errors++;
  endtask

  // DIRECTED CASES
  task automatic add_directed_jobs(input int first_tag);
    logic [255:0] job;
    logic [383:0] segment;
    logic [11:0] pad;
    int tag;

    tag = first_tag;

    // Identical control points, all eight leaves tie and u 0 wins.
    job = '0;
    segment = '0;
    job[TAG_LSB +: TAG_W] = TAG_W'(tag++);
    for (int i = 0; i < 3; i++) begin
      job[ROT_LSB + 14 * (4 * i) +: 14] = 14'd4096;
    end
    job[TMIN_LSB +: 16] = -16'sd100;
    job[TMAX_LSB +: 16] = 16'sd100;
    for (int k = 0; k < 4; k++) begin
      segment[96 * k + 24 +: 12] = 12'd40;
      segment[96 * k + 72 +: 12] = 12'd40;
      segment[96 * k + 36 +: 12] = 12'd5;
      segment[96 * k + 84 +: 12] = 12'd5;
    end
    add_job(job, segment, 12'd3);

    // The same with an empty t range is culled.
    job[TAG_LSB +: TAG_W] = TAG_W'(tag++);
    job[TMIN_LSB +: 16] = 16'sd101;
    add_job(job, segment, 12'd3);

    // The same with t_min equal to t_max at the entry distance.
    job[TAG_LSB +: TAG_W] = TAG_W'(tag++);
    job[TMIN_LSB +: 16] = 16'sd32;
    job[TMAX_LSB +: 16] = 16'sd32;
    add_job(job, segment, 12'd3);

    // A node that spans an empty t range still fails.
    job[TAG_LSB +: TAG_W] = TAG_W'(tag++);
    job[TMIN_LSB +: 16] = 16'sd60;
    job[TMAX_LSB +: 16] = 16'sd30;
    segment[0 * 96 + 24 +: 12] = 12'd0;
    segment[0 * 96 + 72 +: 12] = 12'd0;
    segment[3 * 96 + 24 +: 12] = 12'd100;
    segment[3 * 96 + 72 +: 12] = 12'd100;
    add_job(job, segment, 12'd3);

    // Negative radii leave the padding alone as the extent.
    job[TAG_LSB +: TAG_W] = TAG_W'(tag++);
    job[TMIN_LSB +: 16] = -16'sd100;
    job[TMAX_LSB +: 16] = 16'sd100;
    for (int k = 0; k < 4; k++) begin
      segment[96 * k + 36 +: 12] = -12'sd300;
      segment[96 * k + 84 +: 12] = -12'sd300;
    end
    add_job(job, segment, 12'd0);

    // Far origin, saturated projection, culled.
    job[TAG_LSB +: TAG_W] = TAG_W'(tag++);
    job[ORG_LSB +: 16] = 16'h8000;
    job[ROT_LSB +: 14] = 14'h1fff;
    add_job(job, segment, 12'hfff);

    // Extreme time values on a moving segment.
    for (int time_case = 0; time_case < 2; time_case++) begin
      make_near_job(TAG_W'(tag++), job, segment, pad);
      job[TIME_LSB +: TIME_W] = (time_case == 0) ? 12'd0 : 12'hfff;
      add_job(job, segment, pad);
    end

    // Every node count from 0 to 7, twice.
    for (int round = 0; round < 2; round++) begin
      for (int nodes = 0; nodes <= 7; nodes++) begin
        add_job_with_nodes(TAG_W'(tag++), nodes);
      end
    end
  endtask

  // BEAT DRIVER
  // Four beats in consecutive cycles, only while the band holds a credit.
  int beat_credits = BEAT_CREDITS;
  int credit_pipe [$];
  bit driver_done = 1'b0;
  int first_beat_cycle = -1;
  int cycle = 0;

  function automatic logic [BEAT_W-1:0] beat_of(input logic [255:0] job, input logic [383:0] segment,
                                                 input logic [11:0] pad, input int index);
    logic [BEAT_W-1:0] beat;

    beat = '0;
    case (index)
      0: begin
        beat[B0_ORG_LSB +: 48] = job[ORG_LSB +: 48];
        beat[B0_ROT_LSB +: 126] = job[ROT_LSB +: 126];
        beat[B0_TIME_LSB +: TIME_W] = job[TIME_LSB +: TIME_W];
      end
      1: beat = segment[191:0];
      2: beat = segment[383:192];
      default: begin
        beat[B3_TAG_LSB +: TAG_W] = job[TAG_LSB +: TAG_W];
        beat[B3_TMIN_LSB +: T_W] = job[TMIN_LSB +: T_W];
        beat[B3_TMAX_LSB +: T_W] = job[TMAX_LSB +: T_W];
        beat[B3_PAD_LSB +: PAD_W] = pad;
      end
    endcase
    return beat;
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (beat_credit) begin
      credit_pipe.push_back(cycle + credit_delay);
    end
    while ((credit_pipe.size() > 0) && (credit_pipe[0] <= cycle)) begin
      void'(credit_pipe.pop_front());
      beat_credits++;
    end
  end

  task automatic send_jobs();
    logic [255:0] job;
    logic [383:0] segment;
    logic [11:0] pad;

    while (job_list.size() > 0) begin
      job = job_list.pop_front();
      segment = segment_list.pop_front();
      pad = pad_list.pop_front();
      while (1'b1) begin
        gap_state = xorshift(gap_state);
        if ((beat_credits != 0) && ((gap_state % 100) >= 32'(gap_percent))) begin
          break;
        end
        @(negedge clk);
      end
      beat_credits--;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      for (int index = 0; index < 4; index++) begin
        beat_valid = 1'b1;
        beat_index = 2'(index);
        beat_data = beat_of(job, segment, pad, index);
        @(negedge clk);
      end
      beat_valid = 1'b0;
      beat_index = 2'd0;
      beat_data = BEAT_W'({gap_state, ~gap_state, gap_state, ~gap_state, gap_state, ~gap_state});
      jobs_sent++;
    end
    driver_done = 1'b1;
  endtask

  // RESULT CHECK
  // The band's FIFO for this tile has four entries, which free at random.
  int fifo_count = 0;
  int last_result_cycle = 0;

  always @(negedge clk) begin
    if (rst_n && $isunknown({beat_credit, result_valid, node_done, scan_out})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (rst_n) begin
      if (node_done) begin
        seen_nodes++;
      end
      if (result_valid) begin
        logic [TAG_W-1:0] tag;

        tag = result_data[RES_TAG_LSB +: TAG_W];
        results_seen++;
        last_result_cycle = cycle;
        if (!expected_result.exists(tag)) begin
          $error("result with unexpected tag %0h: %0h", tag, result_data);
          errors++;
        end else begin
          if (result_data !== expected_result[tag]) begin
            $display("job of tag %0h: %0h segment %0h pad %0h", tag, job_record[tag], segment_record[tag], pad_record[tag]);
            $error("tag %0h: result %0h, model %0h", tag, result_data, expected_result[tag]);
            errors++;
          end
          expected_result.delete(tag);
        end
        if (fifo_count == RESULT_CREDITS) begin
          $error("result sent without a credit");
          errors++;
        end
        fifo_count++;
      end
      result_credit = 1'b0;
      credit_state = xorshift(credit_state);
      if ((fifo_count > 0) && ((credit_state % 100) < 32'(credit_percent))) begin
        result_credit = 1'b1;
        fifo_count--;
      end
    end
  end

  // RESET
  task automatic reset_tile(input int cycles);
    rst_n = 1'b0;
    beat_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // Clears the bench's view of the band after a reset in mid-traffic.
  task automatic forget_traffic();
    job_list.delete();
    segment_list.delete();
    pad_list.delete();
    expected_result.delete();
    credit_pipe.delete();
    beat_credits = BEAT_CREDITS;
    fifo_count = 0;
    result_credit = 1'b0;
    expected_nodes = 0;
    seen_nodes = 0;
  endtask

  task automatic wait_for_results(input int limit);
    int start;

    start = cycle;
    while ((expected_result.size() > 0) && (cycle - start < limit)) begin
      @(negedge clk);
    end
    repeat (20) begin
      @(negedge clk);
    end
    if (expected_result.size() > 0) begin
      $error("%0d results missing after %0d cycles", expected_result.size(), limit);
      errors++;
    end
    if (seen_nodes != expected_nodes) begin
      $error("node count %0d, model %0d", seen_nodes, expected_nodes);
      errors++;
    end
  endtask

  // CLOCK PERIOD CHECK
  // Every period between rising edges is measured and compared with the
  // requested period at the end of the run.
  realtime last_rise = -1.0;
  real shortest_period_ns = 0.0;
  real longest_period_ns = 0.0;
  int measured_periods = 0;

  always @(posedge clk) begin
    real measured;

    if (last_rise >= 0.0) begin
      measured = $realtime - last_rise;
      if ((measured_periods == 0) || (measured < shortest_period_ns)) begin
        shortest_period_ns = measured;
      end
      if ((measured_periods == 0) || (measured > longest_period_ns)) begin
        longest_period_ns = measured;
      end
      measured_periods++;
    end
    last_rise = $realtime;
  end

  // The requested period is rounded to whole picoseconds, so it may run half a
  // picosecond off, plus the error of the floating-point times.
  task automatic check_clock_period();
    real tolerance_ns;

    tolerance_ns = 0.0005 + 1.0e-9;
    $display("clock period ran %0.4f to %0.4f ns over %0d cycles, requested %0.4f ns", shortest_period_ns,
             longest_period_ns, measured_periods, period_ns);
    if (measured_periods == 0) begin
      $error("no clock period measured");
      errors++;
    end else if ((shortest_period_ns < period_ns - tolerance_ns) || (longest_period_ns > period_ns + tolerance_ns)) begin
      $error("clock period %0.4f to %0.4f ns, requested %0.4f ns", shortest_period_ns, longest_period_ns, period_ns);
      errors++;
    end
  endtask

  // WATCHDOG
  // 400,000 cycles of the period that runs, started with the clock.
  task automatic watchdog();
    #((clock_low_ns + clock_high_ns) * 400000.0);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int tag;
    logic [255:0] job;
    logic [383:0] segment;
    logic [11:0] pad;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jobs=%d", job_count));
    random_state = random_state ^ 32'(seed * 32'h9e37_79b9);
    gap_state = gap_state ^ 32'(seed * 32'h85eb_ca6b);
    credit_state = credit_state ^ 32'(seed * 32'hc2b2_ae35);
    $display("test %s, seed %0d, %0d contexts", test_name, seed, JOBS_PER_TILE);

    reset_tile(16);
    tag = 1;

    if (test_name == "directed") begin
      add_directed_jobs(tag);
      gap_percent = 0;
      credit_percent = 100;
      send_jobs();
      wait_for_results(20000);
    end else if (test_name == "credits") begin
      // Result credits come back slowly, so results wait in the register.
      for (int n = 0; n < job_count; n++) begin
        make_near_job(TAG_W'(tag++), job, segment, pad);
        add_job(job, segment, pad);
      end
      gap_percent = 0;
      credit_percent = 4;
      send_jobs();
      wait_for_results(40000);
    end else if (test_name == "throughput") begin
      // Three-node jobs sent as fast as credits allow, with result credits
      // back at once. The array needs one job every 8 cycles from each tile.
      for (int n = 0; n < job_count; n++) begin
        add_job_with_nodes(TAG_W'(tag++), 3);
      end
      gap_percent = 0;
      credit_percent = 100;
      credit_delay = 3;
      send_jobs();
      wait_for_results(20000);
      begin
        real cycles_per_job;

        cycles_per_job = real'(last_result_cycle - first_beat_cycle) / real'(job_count);
        $display("three-node jobs: %0.2f cycles a job over %0d jobs", cycles_per_job, job_count);
        $display("FIGURE cycles %0d", last_result_cycle - first_beat_cycle);
        if ((JOBS_PER_TILE >= 2) && (cycles_per_job > 8.0)) begin
          $error("tile takes %0.2f cycles a job, more than 8", cycles_per_job);
          errors++;
        end
      end
    end else if (test_name == "reset") begin
      // Reset in mid-traffic, then a job whose first beat comes in the
      // first cycle after the release.
      for (int n = 0; n < 40; n++) begin
        make_near_job(TAG_W'(tag++), job, segment, pad);
        add_job(job, segment, pad);
      end
      gap_percent = 0;
      fork
        send_jobs();
        begin
          repeat (60) begin
            @(negedge clk);
          end
        end
      join_any
      disable fork;
      reset_tile(16);
      forget_traffic();
      for (int n = 0; n < job_count; n++) begin
        make_near_job(TAG_W'(tag++), job, segment, pad);
        add_job(job, segment, pad);
      end
      send_jobs();
      wait_for_results(20000);
    end else begin
      for (int n = 0; n < job_count; n++) begin
        if (random_below(10) < 2) begin
          make_wild_job(TAG_W'(tag++), job, segment, pad);
        end else begin
          make_near_job(TAG_W'(tag++), job, segment, pad);
        end
        add_job(job, segment, pad);
      end
      send_jobs();
      wait_for_results(20000);
    end

    $display("jobs %0d, results %0d, nodes %0d", jobs_sent, results_seen, seen_nodes);
    $display("jobs by node count 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", node_histogram[0],
             node_histogram[1], node_histogram[2], node_histogram[3], node_histogram[4],
             node_histogram[5], node_histogram[6], node_histogram[7]);
    check_clock_period();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
