// Four-state reset check of begonia_csc from an unknown start state.
module csc_reset_xcheck_tb;

  import csc_pkg::*;

  // CLOCKS AND RESETS
  // Periods in ps, with the simulator's time unit set to 1 ps. The clk period comes from
  // +period_ns as in the grade's bench runs (1.25 ns unless given); an odd period in ps gets a
  // high phase 1 ps longer than its low phase.
  localparam real CLK_PERIOD_DEFAULT_NS = 1.25;
  localparam int HCLK_HALF_PS = 1250;
  localparam int HCLK_OFFSET_PS = 310;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;

  // RUN LENGTHS
  localparam int IDLE_CYCLES = 200;
  localparam int ENABLE_CYCLES = 100;
  localparam int JOB_COUNT = 2 * TILES;
  localparam int TRAFFIC_CYCLES = 2000;

  // PORTS
  logic                  clk;
  logic                  rst_n;
  logic                  hclk;
  logic                  hresetn;
  logic                  job_valid;
  logic [JOB_W-1:0]      job_data;
  logic                  job_ready;
  logic                  res_valid;
  logic [RESULT_W-1:0]   res_data;
  logic                  res_ready;
  logic                  fill_valid;
  logic [SEG_ADDR_W-1:0] fill_addr;
  logic [1:0]            fill_word;
  logic [WORD_W-1:0]     fill_data;
  logic                  fill_ready;
  logic                  hsel;
  logic [7:0]            haddr;
  logic [1:0]            htrans;
  logic                  hwrite;
  logic [2:0]            hsize;
  logic [31:0]           hwdata;
  logic                  hready;
  logic                  hreadyout;
  logic                  hresp;
  logic [31:0]           hrdata;
  logic                  scan_en;
  logic                  test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  // RUN STATE
  int                    clk_low_ps;
  int                    clk_high_ps;
  bit                    compute_checked;
  bit                    fabric_checked;
  bit                    in_reset;
  int                    errors;
  int                    results;
  int                    compute_extra;
  int                    fabric_extra;
  bit [JOB_COUNT:1]      tag_seen;
  logic [31:0]           status;

  // DUT
  // No register, memory or macro is initialised, so every one starts unknown.
  begonia_csc dut (.*);

  // CLOCKS
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CLK_PERIOD_DEFAULT_NS;
    end
    clk_low_ps = int'(period_ns * 1000.0) / 2;
    clk_high_ps = int'(period_ns * 1000.0) - clk_low_ps;
    $display("clk period %0d ps (low %0d, high %0d), hclk period %0d ps", clk_low_ps + clk_high_ps,
             clk_low_ps, clk_high_ps, 2 * HCLK_HALF_PS);
    clk = 1'b0;
    forever begin
      #(clk_low_ps) clk = 1'b1;
      #(clk_high_ps) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_PS);
    forever #(HCLK_HALF_PS) hclk = ~hclk;
  end

  // COMPUTE DOMAIN OUTPUTS
  // Sampled at the falling edge, half a cycle after the registers move.
  always @(negedge clk) begin
    if (compute_checked) begin
      if ($isunknown({job_ready, fill_ready, res_valid, scan_out})) begin
        report_error($sformatf("compute outputs unknown: job_ready %b fill_ready %b res_valid %b scan_out %b",
                               job_ready, fill_ready, res_valid, scan_out));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        report_error($sformatf("res_data unknown while res_valid: %h", res_data));
      end
      if (in_reset && {job_ready, fill_ready, res_valid} !== 3'b000) begin
        report_error("a ready or res_valid is high while rst_n is low");
      end
    end
  end

  // FABRIC DOMAIN OUTPUTS
  // hrdata is 0 outside an OKAY read, so it is held to a known value too.
  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown({hreadyout, hresp, hrdata})) begin
        report_error($sformatf("fabric outputs unknown: hreadyout %b hresp %b hrdata %h",
                               hreadyout, hresp, hrdata));
      end
      if (!hresetn && {hreadyout, hresp} !== 2'b10) begin
        report_error("AHB-Lite response other than OKAY while hresetn is low");
      end
    end
  end

  // RESULTS
  // Every job is culled, so its result is a miss with t = t_max = 0, u = 0 and its own tag.
  // A result sampled at the falling edge is taken at the next rising edge.
  always @(negedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_data[RESULT_W-1:TAG_W] !== '0 || res_data[TAG_W-1:0] < 1 || res_data[TAG_W-1:0] > JOB_COUNT) begin
        report_error($sformatf("unexpected result %h", res_data));
      end else if (tag_seen[res_data[TAG_W-1:0]]) begin
        report_error($sformatf("result for tag %0d seen twice", res_data[TAG_W-1:0]));
      end else begin
        tag_seen[res_data[TAG_W-1:0]] = 1'b1;
      end
      results++;
    end
  end

  // STIMULUS
  // +compute_extra and +fabric_extra hold one reset that many cycles past its minimum, so the
  // other domain runs alone meanwhile.
  initial begin
    if (!$value$plusargs("compute_extra=%d", compute_extra)) begin
      compute_extra = 0;
    end
    if (!$value$plusargs("fabric_extra=%d", fabric_extra)) begin
      fabric_extra = 0;
    end
    // inputs known from the start, both resets asserted
    rst_n = 1'b0;
    hresetn = 1'b0;
    job_valid = 1'b0;
    job_data = '0;
    res_ready = 1'b1;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_word = '0;
    fill_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_reset = 1'b1;

    // readies and AHB-Lite answers are checked from the first edge of each clock
    fork
      begin
        @(posedge clk);
        compute_checked = 1'b1;
      end
      begin
        @(posedge hclk);
        fabric_checked = 1'b1;
      end
    join

    // minimum lengths: rst_n released between clk edges, hresetn just after an hclk edge
    fork
      begin
        repeat (RESET_CLK_CYCLES + compute_extra) @(posedge clk);
        #(clk_low_ps / 3);
        rst_n = 1'b1;
        in_reset = 1'b0;
      end
      begin
        repeat (RESET_HCLK_CYCLES + fabric_extra) @(posedge hclk);
        #(HCLK_HALF_PS / 5);
        hresetn = 1'b1;
      end
    join
    $display("rst_n held %0d clk cycles and hresetn %0d hclk cycles, both released at %0t ps",
             RESET_CLK_CYCLES + compute_extra, RESET_HCLK_CYCLES + fabric_extra, $time);

    // IDLE
    // JOB_EN resets to 0, so only the fill port opens, and STATUS shows the block idle
    repeat (IDLE_CYCLES) @(posedge clk);
    if (job_ready !== 1'b0 || fill_ready !== 1'b1) begin
      report_error($sformatf("%0d cycles after reset: job_ready %b (JOB_EN is 0) fill_ready %b",
                             IDLE_CYCLES, job_ready, fill_ready));
    end
    ahb_transfer(1'b0, 8'h0c, 32'd0, status);
    if (status !== 32'h8) report_error($sformatf("STATUS reads %h after reset, 00000008 expected", status));
    $display("idle for %0d cycles, %0d errors so far", IDLE_CYCLES, errors);

    // JOB_EN = 1 opens the job port
    ahb_transfer(1'b1, 8'h00, 32'h0000ff01, status);
    for (int cycle = 0; cycle < ENABLE_CYCLES && job_ready !== 1'b1; cycle++) begin
      @(posedge clk);
    end
    if (job_ready !== 1'b1) begin
      report_error($sformatf("job_ready %b %0d cycles after the write of JOB_EN = 1", job_ready, ENABLE_CYCLES));
    end

    // TRAFFIC
    // One segment of zeros, then two culled jobs a tile, which use every tile's beat and
    // result credits, so an unknown credit shows at the job and result ports.
    for (int word = 0; word < 3; word++) begin
      send_fill(word);
    end
    repeat (8) @(posedge clk);
    for (int tag = 1; tag <= JOB_COUNT; tag++) begin
      send_job(tag);
    end
    for (int cycle = 0; cycle < TRAFFIC_CYCLES && results < JOB_COUNT; cycle++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (results != JOB_COUNT || tag_seen != '1) begin
      report_error($sformatf("%0d results of %0d jobs, tags seen %b", results, JOB_COUNT, tag_seen));
    end
    $display("%0d results of %0d culled jobs", results, JOB_COUNT);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  // Starts once the stimulus has read its plusargs
  initial begin
    #1;
    #((clk_low_ps + clk_high_ps) * (RESET_CLK_CYCLES + compute_extra + 2 * (RESET_HCLK_CYCLES + fabric_extra)
                         + IDLE_CYCLES + ENABLE_CYCLES + TRAFFIC_CYCLES + 200));
    report_error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // TASKS
  task automatic report_error(input string text);
    errors++;
    if (errors <= 10) begin
      $error("%0t ps: %s", $time, text);
    end
  endtask

  // One AHB-Lite transfer, address phase in one hclk cycle and data phase in the next
  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge hclk);
    #(HCLK_HALF_PS / 5);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'd2;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #(HCLK_HALF_PS / 5);
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hwdata = wdata;
    @(negedge hclk);
    rdata = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) report_error($sformatf("AHB-Lite transfer to %h not OKAY", addr));
    @(posedge hclk);
    #(HCLK_HALF_PS / 5);
    hwdata = '0;
  endtask

  task automatic send_fill(input int word);
    #(clk_low_ps / 5);
    fill_valid = 1'b1;
    fill_addr = '0;
    fill_word = word[1:0];
    fill_data = '0;
    do begin
      @(negedge clk);
    end while (fill_ready !== 1'b1);
    @(posedge clk);
    #(clk_low_ps / 5);
    fill_valid = 1'b0;
  endtask

  // Segment 0, time 0, origin and rotation 0, and t_min 1 above t_max 0, so the root is culled
  task automatic send_job(input int tag);
    logic [JOB_W-1:0] job;
    job = '0;
    job[TAG_LSB +: TAG_W] = TAG_W'(tag);
    job[TMIN_LSB +: T_W] = 16'd1;
    job[TMAX_LSB +: T_W] = 16'd0;
    #(clk_low_ps / 5);
    job_valid = 1'b1;
    job_data = job;
    do begin
      @(negedge clk);
    end while (job_ready !== 1'b1);
    @(posedge clk);
    #(clk_low_ps / 5);
    job_valid = 1'b0;
    job_data = '0;
  endtask

endmodule
