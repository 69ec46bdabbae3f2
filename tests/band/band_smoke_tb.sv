// Directed smoke test of the band: beats at the tile ports against the jobs and segments sent.
`timescale 1ps/1ps
module band_smoke_tb;
  import csc_pkg::*;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  always #625 clk = ~clk;
  always #1250 hclk = ~hclk;

  logic          job_valid = 1'b0;
  logic [255:0]  job_data = '0;
  logic          job_ready;
  logic          res_valid;
  logic [47:0]   res_data;
  logic          res_ready = 1'b1;
  logic          fill_valid = 1'b0;
  logic [9:0]    fill_addr = '0;
  logic [1:0]    fill_word = '0;
  logic [127:0]  fill_data = '0;
  logic          fill_ready;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;
  logic [17:0]   scan_out;
  logic          hsel = 1'b0;
  logic [1:0]    htrans = 2'd0;
  logic          hwrite = 1'b0;
  logic [7:0]    haddr = 8'd0;
  logic [31:0]   hwdata = 32'd0;

  begonia_csc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .job_valid  (job_valid),
    .job_data   (job_data),
    .job_ready  (job_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_word  (fill_word),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // SEGMENT VERSIONS
  // Every committed segment is kept, so a job may be checked against the
  // version current at its acceptance or any later one.
  logic [383:0] versions [1024][$];
  logic [9:0]   staged_address;
  bit           staged0;
  bit           staged1;
  logic [127:0] staged_word0;
  logic [127:0] staged_word1;

  // JOBS IN ACCEPTANCE ORDER
  typedef struct {
    logic [255:0] data;
    int           accept_cycle;
    int           first_version;
  } job_t;

  job_t         accepted_jobs [$];
  job_t         on_port [TILES];
  bit           tags_open [logic [27:0]];
  int           accepted = 0;
  int           results = 0;
  int           latency_max = 0;
  int           latency_min = 1000;
  int           ready_low = 0;
  bit           steady = 1'b0;
  int           conflicts = 0;
  int           commits = 0;

  function automatic bit segment_ok(job_t j, logic [191:0] beat, bit high);
    logic [9:0] address;
    address = j.data[9:0];
    if (versions[address].size() == 0) return 1'b1;
    for (int v = j.first_version - 1; v < versions[address].size(); v++) begin
      if ((high ? versions[address][v][383:192] : versions[address][v][191:0]) === beat) return 1'b1;
    end
    return 1'b0;
  endfunction

  // PORT MONITOR
  // Fills are taken first, so a word 2 at a job's own edge counts for it.
  always @(posedge clk) begin
    if (rst_n) begin
      if (fill_valid && fill_ready) begin
        case (fill_word)
          2'd0: begin
            staged_address = fill_addr;
            staged0 = 1'b1;
            staged1 = 1'b0;
            staged_word0 = fill_data;
          end
          2'd1: begin
            if (staged0 && staged_address == fill_addr) begin
              staged1 = 1'b1;
              staged_word1 = fill_data;
            end
          end
          2'd2: begin
            if (staged0 && staged1 && staged_address == fill_addr) begin
              versions[fill_addr].push_back({fill_data, staged_word1, staged_word0});
              staged0 = 1'b0;
              staged1 = 1'b0;
            end
          end
          default: ;
        endcase
      end

      if (job_valid && job_ready) begin
        job_t j;
        j.data = job_data;
        j.accept_cycle = cycle;
        j.first_version = versions[job_data[9:0]].size();
        accepted_jobs.push_back(j);
        tags_open[job_data[37:10]] = 1'b1;
        accepted++;
      end

      if (dut.job_accepted !== (job_valid & job_ready)) begin
        $error("latency monitor: acceptance signal differs from the port");
        errors++;
      end

      if (steady && !job_ready) ready_low++;
      conflicts += dut.ev_conflict;
      commits += dut.ev_fill;

      // beats registered by the tiles at this edge
      for (int t = 0; t < TILES; t++) begin
        if (dut.beat_valid[t]) begin
          logic [191:0] beat;
          beat = dut.beat_data[t];
          if (dut.beat_index[t] == 2'd0) begin
            int latency;
            if (accepted_jobs.size() == 0) begin
              $error("tile %0d: beat 0 without an accepted job", t);
              errors++;
            end else begin
              on_port[t] = accepted_jobs.pop_front();
              latency = cycle - on_port[t].accept_cycle;
              if (latency > latency_max) latency_max = latency;
              if (latency < latency_min) latency_min = latency;
              if (!dut.beat0_sent[t]) begin
                $error("latency monitor: beat 0 on tile %0d not flagged", t);
                errors++;
              end
              if (beat !== {6'd0, on_port[t].data[49:38], on_port[t].data[223:98], on_port[t].data[97:50]}) begin
                $error("tile %0d: beat 0 differs", t);
                errors++;
              end
            end
          end else if (dut.beat_index[t] == 2'd1) begin
            if (!segment_ok(on_port[t], beat, 1'b0)) begin
              $error("tile %0d: beat 1 differs from segment %h", t, on_port[t].data[9:0]);
              errors++;
            end
          end else if (dut.beat_index[t] == 2'd2) begin
            if (!segment_ok(on_port[t], beat, 1'b1)) begin
              $error("tile %0d: beat 2 differs from segment %h", t, on_port[t].data[9:0]);
              errors++;
            end
          end else begin
            if (beat !== {120'd0, 12'd0, on_port[t].data[255:224], on_port[t].data[37:10]}) begin
              $error("tile %0d: beat 3 differs", t);
              errors++;
            end
          end
        end
      end

      if (res_valid && res_ready) begin
        if (!tags_open.exists(res_data[27:0])) begin
          $error("result with a tag that is not open: %h", res_data[27:0]);
          errors++;
        end else begin
          tags_open.delete(res_data[27:0]);
        end
        results++;
      end
    end
  end

  // DRIVERS
  // Inputs change 10 ps after the edge, away from the registers that sample them.
  logic [27:0] next_tag = 28'd1;
  logic [9:0]  loaded [$];
  logic [9:0]  in_bank [4][$];

  task automatic send_fill(logic [9:0] address, logic [1:0] word, logic [127:0] data);
    if (clk) #10;
    fill_valid <= 1'b1;
    fill_addr <= address;
    fill_word <= word;
    fill_data <= data;
    do @(posedge clk); while (!fill_ready);
    #10;
    fill_valid <= 1'b0;
  endtask

  task automatic send_segment(logic [9:0] address);
    send_fill(address, 2'd0, {$urandom, $urandom, $urandom, $urandom});
    send_fill(address, 2'd1, {$urandom, $urandom, $urandom, $urandom});
    send_fill(address, 2'd2, {$urandom, $urandom, $urandom, $urandom});
  endtask

  task automatic send_job(logic [9:0] address);
    if (clk) #10;
    job_valid <= 1'b1;
    job_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, next_tag, address};
    next_tag = next_tag + 28'd1;
    do @(posedge clk); while (!job_ready);
    #10;
    job_valid <= 1'b0;
  endtask

  function automatic logic [9:0] pick(int bank);
    return in_bank[bank][$urandom % in_bank[bank].size()];
  endfunction

  // SEQUENCE
  initial begin
    repeat (20) @(posedge clk);
    #10;
    rst_n <= 1'b1;
    hresetn <= 1'b1;

    // JOB_EN resets to 0: CTRL = JOB_EN 1, every tile enabled
    @(posedge hclk);
    #10;
    hsel <= 1'b1;
    htrans <= 2'd2;
    hwrite <= 1'b1;
    haddr <= 8'h00;
    @(posedge hclk);
    #10;
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwrite <= 1'b0;
    hwdata <= 32'h0000_ff01;
    @(posedge hclk);
    wait (job_ready === 1'b1);
    @(posedge clk);

    // load 24 segments a bank
    for (int i = 0; i < 96; i++) begin
      logic [9:0] address;
      address[1:0] = 2'(i % 4);
      address[9:2] = 8'((i * 37 + 5) % 256);
      send_segment(address);
      loaded.push_back(address);
      in_bank[i % 4].push_back(address);
    end
    repeat (20) @(posedge clk);

    // stream one job a cycle
    repeat (100) send_job(loaded[$urandom % loaded.size()]);
    steady = 1'b1;
    latency_max = 0;
    repeat (1500) send_job(loaded[$urandom % loaded.size()]);
    steady = 1'b0;
    $display("stream: latency %0d to %0d, job_ready low in %0d cycles", latency_min, latency_max, ready_low);
    if (latency_max > 7) begin
      $error("delivery latency %0d over 7 cycles without conflicts", latency_max);
      errors++;
    end
    if (ready_low != 0) begin
      $error("job_ready low in steady state");
      errors++;
    end

    // jobs, stalls at the result port and fills with dropped words
    fork
      begin
        repeat (800) begin
          send_job(loaded[$urandom % loaded.size()]);
          repeat ($urandom % 3) @(posedge clk);
        end
      end
      begin
        repeat (80) begin
          logic [9:0] address;
          address = loaded[$urandom % loaded.size()];
          case ($urandom % 6)
            0: send_fill(address, 2'd1, {4{$urandom}});
            1: send_fill(address, 2'd3, {4{$urandom}});
            2: begin
              send_fill(address, 2'd0, {4{$urandom}});
              send_fill(address + 10'd4, 2'd1, {4{$urandom}});
              send_fill(address, 2'd2, {4{$urandom}});
            end
            3: begin
              send_fill(address, 2'd0, {4{$urandom}});
              send_fill(address, 2'd2, {4{$urandom}});
            end
            default: begin
              send_fill(address, 2'd0, {4{$urandom}});
              repeat ($urandom % 3) @(posedge clk);
              send_fill(address, 2'd1, {4{$urandom}});
              repeat ($urandom % 3) @(posedge clk);
              send_fill(address, 2'd2, {4{$urandom}});
            end
          endcase
          repeat ($urandom % 6) @(posedge clk);
        end
      end
      begin
        repeat (3000) begin
          @(posedge clk);
          #10;
          res_ready <= ($urandom % 4) != 0;
        end
        #10;
        res_ready <= 1'b1;
      end
    join

    // commits that wait behind bank 0 jobs, with jobs to their segments at
    // the edge of their word 2
    for (int i = 0; i < 40; i++) begin
      logic [9:0] a;
      logic [9:0] b;
      a = pick(0);
      b = pick(i % 2);
      while (b == a) b = pick(0);
      fork
        begin
          send_segment(a);
          send_segment(b);
        end
        begin
          send_job(pick(0));
          send_job(pick(0));
          send_job((i % 4 < 2) ? a : pick(0));
          send_job(pick(0));
          send_job(pick(0));
          send_job(b);
          send_job(a);
          repeat (8) send_job(pick(0));
        end
      join
      repeat (40) @(posedge clk);
    end

    repeat (2000) @(posedge clk);
    $display("jobs %0d, results %0d, open %0d, commits %0d, conflicts %0d, errors %0d", accepted, results, tags_open.num(), commits, conflicts, errors);
    if (tags_open.num() != 0 || accepted_jobs.size() != 0) begin
      $error("jobs without a result or without beats");
      errors++;
    end
    if (conflicts == 0) begin
      $error("no bank conflict was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BAND SMOKE PASS");
    end else begin
      $display("BAND SMOKE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #30ms;
    $error("watchdog");
    $display("BAND SMOKE FAIL");
    $finish;
  end

endmodule
