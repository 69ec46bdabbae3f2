// Unit testbench of csc_control: AHB-Lite protocol, both crossings and both resets.
`timescale 1ps/1ps

module csc_control_tb;

  // CLOCKS
  int unsigned clk_ps = 1250;
  int unsigned hclk_ps = 2500;
  int unsigned hclk_phase_ps = 0;
  int unsigned seed = 1;
  string test_name = "all";

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // Inputs move this long after their edge, tests act a little earlier than the bus master
  localparam int unsigned TEST_DELAY = 5;
  localparam int unsigned DRIVE_DELAY = 10;

  // DUT SIGNALS
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = 8'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd0;
  logic [31:0] hwdata = 32'd0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        reset_n;
  logic        reset_now_n;
  logic        cfg_valid;
  logic        cfg_job_en;
  logic [7:0]  cfg_tile_en;
  logic [11:0] cfg_pad;
  logic        ev_job = 1'b0;
  logic        ev_result = 1'b0;
  logic        ev_hit = 1'b0;
  logic [3:0]  ev_nodes = 4'd0;
  logic        ev_fill = 1'b0;
  logic        ev_conflict = 1'b0;

  csc_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .test_enable(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .reset_n(reset_n),
    .reset_now_n(reset_now_n),
    .cfg_valid(cfg_valid),
    .cfg_job_en(cfg_job_en),
    .cfg_tile_en(cfg_tile_en),
    .cfg_pad(cfg_pad),
    .ev_job(ev_job),
    .ev_result(ev_result),
    .ev_hit(ev_hit),
    .ev_nodes(ev_nodes),
    .ev_fill(ev_fill),
    .ev_conflict(ev_conflict)
  );

  // REGISTER MAP
  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_PAD = 8'h04;
  localparam logic [7:0] A_SNAP = 8'h08;
  localparam logic [7:0] A_STATUS = 8'h0c;
  localparam logic [7:0] A_JOBS = 8'h10;
  localparam logic [7:0] A_CONFLICTS = 8'h24;
  localparam logic [20:0] RESET_CONFIG = {1'b0, 8'hff, 12'd0};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // CLOCK GENERATION
  // The period is read here too, so that the first half period already has it and every edge lies at a whole
  // or half period (off_clock_edge counts on that). The high half takes the odd picosecond, so that a period
  // such as 1,111 ps is kept exactly.
  initial begin
    if ($value$plusargs("clk_ps=%d", clk_ps)) begin
    end
    forever begin
      #(clk_ps / 2);
      clk = 1'b1;
      #(clk_ps - clk_ps / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(hclk_phase_ps);
    forever begin
      #(hclk_ps / 2);
      hclk = ~hclk;
    end
  end

  // BUS MASTER
  // A transfer's expectation is formed when its address phase is taken, from the register model at that edge
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [7:0]  addr;
    bit [31:0] wdata;
    int        other_wait;
    bit        ours;
    bit        error;
    bit        in_reset;
    bit        check;
    bit [31:0] expect_data;
    bit [31:0] got;
    bit        got_error;
    bit        done;
    time       taken;
    bit        check_config;
    bit        expect_config;
  } transfer_t;

  localparam int QUEUE = 8192;
  transfer_t queue [QUEUE];
  int pushed = 0;
  int presented = 0;
  int completed = 0;

  // register model of the fabric side
  bit        model_job_en = 1'b0;
  bit [7:0]  model_tile_en = 8'hff;
  bit [11:0] model_pad = 12'd0;
  int        snap_writes = 0;
  time       last_snap_write = 0;

  // every configuration the live registers have held
  bit [20:0] live_history [$];

  function automatic bit [20:0] model_config();
    return {model_job_en, model_tile_en, model_pad};
  endfunction

  function automatic bit legal_transfer(input transfer_t t);
    return t.size == 3'd2 && t.addr[1:0] == 2'd0 && t.addr[7:2] <= 6'd9 && (!t.write || t.addr[7:2] <= 6'd2);
  endfunction

  function automatic int push(input bit sel, input bit [1:0] trans, input bit write, input bit [2:0] size,
                              input bit [7:0] addr, input bit [31:0] wdata, input int other_wait);
    transfer_t t;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.addr = addr;
    t.wdata = wdata;
    t.other_wait = other_wait;
    t.ours = 1'b0;
    t.error = 1'b0;
    t.in_reset = 1'b0;
    t.check = 1'b0;
    t.expect_data = 32'd0;
    t.got = 32'd0;
    t.got_error = 1'b0;
    t.done = 1'b0;
    t.taken = 0;
    t.check_config = 1'b0;
    t.expect_config = 1'b0;
    queue[pushed % QUEUE] = t;
    pushed++;
    return pushed - 1;
  endfunction

  // STATUS[1] covers a round from the write that starts it until two hclk cycles after it has ended. The
  // round is the configuration crossing's own state, pending or in transfer, at this edge and the two
  // before (cleared by the fabric reset), and a CTRL or PAD write in its data phase starts one.
  bit [2:0] round_edges = 3'b000;
  bit       config_write_before = 1'b0;

  // TILE_EN RULE
  // A CTRL write clears a TILE_EN bit only if the block is drained at the edge that ends its data phase:
  // JOB_EN 0 before the write, no round at this edge or in its tail, and IDLE 1 as the slave sees it at
  // this edge. IDLE is also held to the jobs in flight over its specified lag, as a STATUS read would be.
  bit       idle_at_edge = 1'b0;
  int       guard_counts [4] = '{0, 0, 0, 0};
  localparam int GUARD_TAKEN = 0;
  localparam int GUARD_JOB_EN = 1;
  localparam int GUARD_ROUND = 2;
  localparam int GUARD_IDLE = 3;

  // accept one transfer at an edge
  task automatic accept(input int index, input bit reset_at_edge);
    transfer_t t;
    t = queue[index % QUEUE];
    t.ours = t.sel;
    t.in_reset = reset_at_edge;
    t.taken = $time - DRIVE_DELAY;
    t.check_config = t.sel && t.trans[1] && !reset_at_edge && !t.write && t.addr == A_STATUS && legal_transfer(t);
    t.expect_config = |round_edges || config_write_before;
    t.error = t.sel && t.trans[1] && !reset_at_edge && !legal_transfer(t);
    t.check = 1'b1;
    t.expect_data = 32'd0;
    if (t.sel && t.trans[1] && !reset_at_edge && !t.error && !t.write) begin
      case (t.addr)
        A_CTRL: t.expect_data = {16'd0, model_tile_en, 7'd0, model_job_en};
        A_PAD: t.expect_data = {20'd0, model_pad};
        A_SNAP: t.expect_data = 32'd0;
        default: t.check = 1'b0;
      endcase
    end
    queue[index % QUEUE] = t;
  endtask

  // a write takes effect at the end of its data phase
  task automatic complete_write(input int index);
    transfer_t t;
    t = queue[index % QUEUE];
    if (t.ours && t.trans[1] && t.write && !t.error && !t.in_reset) begin
      case (t.addr)
        A_CTRL: begin
          write_tile_en(t.wdata, $time - DRIVE_DELAY);
          model_job_en = t.wdata[0];
          live_history.push_back(model_config());
        end
        A_PAD: begin
          model_pad = t.wdata[11:0];
          live_history.push_back(model_config());
        end
        A_SNAP: begin
          if (t.wdata[0]) begin
            snap_writes++;
            last_snap_write = $time;
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // The write whose data phase ends at edge, with the drained state that the rule samples there
  task automatic write_tile_en(input bit [31:0] wdata, input time edge_time);
    int busy;
    int idle;
    int drained;
    logic [7:0] tile_enable;
    logic [7:0] free;
    busy = |round_edges ? csc_model_pkg::CSC_YES : csc_model_pkg::CSC_NO;
    idle = idle_at_edge ? csc_model_pkg::CSC_YES : csc_model_pkg::CSC_NO;
    guard_idle_check(edge_time, idle_at_edge);
    drained = csc_model_pkg::csc_model_drained(model_job_en, busy, idle);
    if ((~wdata[15:8] & model_tile_en) != 8'd0) begin
      if (drained == csc_model_pkg::CSC_YES) guard_counts[GUARD_TAKEN]++;
      else if (model_job_en) guard_counts[GUARD_JOB_EN]++;
      else if (busy == csc_model_pkg::CSC_YES) guard_counts[GUARD_ROUND]++;
      else guard_counts[GUARD_IDLE]++;
    end
    tile_enable = model_tile_en;
    free = 8'h00;
    csc_model_pkg::csc_model_tile_enable(wdata[15:8], drained, tile_enable, free);
    model_tile_en = tile_enable;
  endtask

  int  address_index = -1;
  int  data_index = -1;
  int  data_cycle = 0;
  bit  bus_ready = 1'b1;

  initial begin
    forever begin
      bit reset_at_edge;
      bit ready_now;
      bit config_write_now;
      @(posedge hclk);
      reset_at_edge = !hresetn;
      round_edges = {round_edges[1:0], dut.u_config_cdc.config_busy === 1'b1 && !reset_at_edge};
      idle_at_edge = dut.idle_seen === 1'b1;
      #(DRIVE_DELAY);

      // end of the data phase that was in progress
      if (bus_ready && data_index >= 0) begin
        if (!reset_at_edge) begin
          complete_write(data_index);
        end
        queue[data_index % QUEUE].done = 1'b1;
        completed++;
        data_index = -1;
      end
      if (reset_at_edge) begin
        model_job_en = 1'b0;
        model_tile_en = 8'hff;
        model_pad = 12'd0;
        if (live_history.size() == 0 || live_history[live_history.size() - 1] != RESET_CONFIG) begin
          live_history.push_back(RESET_CONFIG);
        end
        if (data_index >= 0) begin
          queue[data_index % QUEUE].done = 1'b1;
          completed++;
          data_index = -1;
        end
      end

      // address phase taken at this edge
      config_write_now = 1'b0;
      if (bus_ready) begin
        if (address_index >= 0) begin
          accept(address_index, reset_at_edge);
          data_index = address_index;
          data_cycle = 0;
          config_write_now = queue[data_index % QUEUE].sel && queue[data_index % QUEUE].trans[1] &&
                             queue[data_index % QUEUE].write && !queue[data_index % QUEUE].error && !reset_at_edge &&
                             (queue[data_index % QUEUE].addr == A_CTRL || queue[data_index % QUEUE].addr == A_PAD);
        end
        if (presented < pushed) begin
          address_index = presented;
          presented++;
        end else begin
          address_index = -1;
        end
      end else begin
        data_cycle++;
      end
      config_write_before = config_write_now;

      // data phase response in this cycle
      ready_now = 1'b1;
      if (data_index >= 0 && queue[data_index % QUEUE].ours) begin
        transfer_t t;
        t = queue[data_index % QUEUE];
        if (t.error) begin
          if (data_cycle == 0) begin
            if (hreadyout !== 1'b0 || hresp !== 1'b1) begin
              fail($sformatf("ERROR first cycle: hreadyout %b hresp %b addr %h size %0d write %b", hreadyout, hresp,
                             t.addr, t.size, t.write));
            end
            ready_now = 1'b0;
          end else begin
            if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
              fail($sformatf("ERROR second cycle: hreadyout %b hresp %b", hreadyout, hresp));
            end
            queue[data_index % QUEUE].got_error = 1'b1;
          end
          if (hrdata !== 32'd0) begin
            fail($sformatf("hrdata %h during ERROR", hrdata));
          end
        end else begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            fail($sformatf("OKAY expected: hreadyout %b hresp %b addr %h", hreadyout, hresp, t.addr));
          end
          queue[data_index % QUEUE].got = hrdata;
          if (t.check && hrdata !== t.expect_data) begin
            fail($sformatf("read %h: hrdata %h, expected %h (trans %0d write %b reset %b)", t.addr, hrdata,
                           t.expect_data, t.trans, t.write, t.in_reset));
          end
          if (t.addr == A_STATUS && t.trans[1] && !t.write && !t.in_reset && data_cycle == 0) begin
            idle_check(t.taken, hrdata);
          end
          if (t.check_config && hrdata[1] !== t.expect_config) begin
            fail($sformatf("STATUS %h: bit 1 should be %b for the configuration round", hrdata, t.expect_config));
          end
        end
        ready_now = hreadyout;
      end else begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
          fail($sformatf("idle outputs: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
        end
        if (data_index >= 0) begin
          ready_now = data_cycle >= queue[data_index % QUEUE].other_wait;
        end
      end

      // drive the bus for this cycle
      bus_ready = ready_now;
      hready = ready_now;
      if (data_index >= 0 && queue[data_index % QUEUE].write) begin
        hwdata = queue[data_index % QUEUE].wdata;
      end else begin
        hwdata = $urandom();
      end
      if (address_index >= 0) begin
        hsel = queue[address_index % QUEUE].sel;
        htrans = queue[address_index % QUEUE].trans;
        hwrite = queue[address_index % QUEUE].write;
        hsize = queue[address_index % QUEUE].size;
        haddr = queue[address_index % QUEUE].addr;
      end else begin
        hsel = 1'b0;
        htrans = 2'd0;
        hwrite = $urandom_range(0, 1);
        hsize = $urandom_range(0, 7);
        haddr = $urandom_range(0, 255);
      end
    end
  end

  // MASTER TASKS
  task automatic wait_done(input int index);
    int guard;
    guard = 0;
    while (!(queue[index % QUEUE].done)) begin
      @(posedge hclk);
      guard++;
      if (guard > 1000) begin
        fail("transfer never completed");
        return;
      end
    end
  endtask

  task automatic write_reg(input bit [7:0] addr, input bit [31:0] data);
    int index;
    index = push(1'b1, 2'd2, 1'b1, 3'd2, addr, data, 0);
    wait_done(index);
  endtask

  task automatic read_reg(input bit [7:0] addr, output bit [31:0] data);
    int index;
    index = push(1'b1, 2'd2, 1'b0, 3'd2, addr, 32'd0, 0);
    wait_done(index);
    data = queue[index % QUEUE].got;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (completed < pushed || address_index >= 0) begin
      @(posedge hclk);
      guard++;
      if (guard > 20000) begin
        fail("bus never drained");
        return;
      end
    end
  endtask

  // wait until STATUS shows no configuration or snapshot in progress
  task automatic wait_status_clear(input bit [31:0] mask);
    bit [31:0] status;
    int guard;
    guard = 0;
    status = 32'hffffffff;
    while ((status & mask) != 0) begin
      read_reg(A_STATUS, status);
      if (status[31:4] != 0) begin
        fail($sformatf("STATUS high bits %h", status));
      end
      guard++;
      if (guard > 500) begin
        fail($sformatf("STATUS %h never cleared under mask %h", status, mask));
        return;
      end
    end
  endtask

  task automatic check_config(input string where);
    if (cfg_valid !== 1'b1) begin
      fail($sformatf("%s: cfg_valid %b", where, cfg_valid));
    end
    if ({cfg_job_en, cfg_tile_en, cfg_pad} !== model_config()) begin
      fail($sformatf("%s: compute configuration %h, live %h", where, {cfg_job_en, cfg_tile_en, cfg_pad},
                     model_config()));
    end
  endtask

  // COUNTER MODEL
  // Tracks the counters cycle by cycle from the events driven and reset_n as seen after each edge
  localparam int HISTORY = 4096;
  bit [191:0] counter_history [HISTORY];
  time        counter_time [HISTORY];
  int         counter_edges = 0;
  bit [191:0] model_counters = 192'd0;
  bit [8:0]   model_events = 9'd0;
  bit         reset_n_seen = 1'b0;
  bit         events_on = 1'b1;

  function automatic bit [191:0] add_events(input bit [191:0] counters, input bit [8:0] events);
    bit [191:0] next;
    next[31:0] = counters[31:0] + 32'(events[0]);
    next[63:32] = counters[63:32] + 32'(events[1]);
    next[95:64] = counters[95:64] + 32'(events[2]);
    next[127:96] = counters[127:96] + 32'(events[6:3]);
    next[159:128] = counters[159:128] + 32'(events[7]);
    next[191:160] = counters[191:160] + 32'(events[8]);
    return next;
  endfunction

  // JOBS IN FLIGHT MODEL
  // The block's count at its ports. A job or result event at an edge stands for a transfer one clk cycle
  // earlier, and rst_n empties the block at once. Events are driven only outside both compute resets,
  // and a result only for a job in flight, as the block's ports allow.
  typedef struct {
    time at;
    int  count;
  } flight_t;

  flight_t flight_history [$];
  int      model_flight = 0;
  time     flight_reset_time = 0;
  int      idle_reads [2] = '{0, 0};

  // JOB PORT MODEL
  // In port mode the events come from a model of the block's job port instead: job_ready registered from
  // the compute configuration, a job offered at every edge, and each result some cycles later.
  localparam int RESULT_MIN = 4;
  localparam int RESULT_MAX = 40;
  bit      port_mode = 1'b0;
  bit      port_offer = 1'b0;
  bit      random_jobs_on = 1'b1;
  bit      job_port_ready = 1'b0;
  time     last_accept = 0;
  int      accepted_jobs = 0;
  int      result_waits [$];

  function automatic void flight_push(input time at, input int count);
    flight_t entry;
    entry.at = at;
    entry.count = count;
    flight_history.push_back(entry);
    while (flight_history.size() > 1 && flight_history[1].at + 200_000 < $time) begin
      void'(flight_history.pop_front());
    end
  endfunction

  task automatic flight_events(input bit job, input bit result, input time port_time);
    if (port_time < flight_reset_time || (!job && !result)) begin
      return;
    end
    model_flight = model_flight + int'(job) - int'(result);
    if (model_flight < 0) begin
      fail("bench fault: a result event with no job in flight");
      model_flight = 0;
    end
    flight_push(port_time, model_flight);
  endtask

  // Fewest and most jobs in flight between two times; a change exactly at the start counts with the state
  // before it
  function automatic void flight_range(input time from_time, input time to_time, output int low, output int high);
    low = 0;
    high = 0;
    foreach (flight_history[i]) begin
      if (flight_history[i].at < from_time) begin
        low = flight_history[i].count;
        high = flight_history[i].count;
      end else if (flight_history[i].at <= to_time) begin
        if (flight_history[i].count < low) low = flight_history[i].count;
        if (flight_history[i].count > high) high = flight_history[i].count;
      end
    end
  endfunction

  function automatic int flight_at(input time at);
    int low;
    int high;
    flight_range(at, at, low, high);
    return high;
  endfunction

  // SPECIFIED BOUNDS
  // Every bound is taken from the run's own periods, Tc of clk and Th of hclk, and the crossing bound B,
  // which is one compute period. A STATUS read shows IDLE as it stood 2 Th + Tc to 4 Th + B + Tc before the
  // edge that ended its address phase.
  function automatic time clk_period();
    return clk_ps;
  endfunction

  // The clock process rounds each half period down to the picosecond
  function automatic time hclk_period();
    return 2 * (hclk_ps / 2);
  endfunction

  function automatic time crossing_bound();
    return clk_period();
  endfunction

  function automatic time idle_lag_min();
    return 2 * hclk_period() + clk_period();
  endfunction

  function automatic time idle_lag_max();
    return 4 * hclk_period() + crossing_bound() + clk_period();
  endfunction

  task automatic idle_check(input time taken, input bit [31:0] status);
    int low;
    int high;
    if (taken < idle_lag_max()) begin
      return;
    end
    flight_range(taken - idle_lag_max(), taken - idle_lag_min(), low, high);
    if (status[3] === 1'b1 && low != 0) begin
      fail($sformatf("STATUS %h reads IDLE with %0d to %0d jobs in flight %0t to %0t ps before the read", status,
                     low, high, idle_lag_max(), idle_lag_min()));
    end
    if (status[3] !== 1'b1 && high == 0) begin
      fail($sformatf("STATUS %h does not read IDLE with no job in flight %0t to %0t ps before the read", status,
                     idle_lag_max(), idle_lag_min()));
    end
    idle_reads[status[3] === 1'b1]++;
  endtask

  // IDLE as the TILE_EN rule samples it at a write's edge, held to the same lag as a STATUS read. A compute
  // reset sets the idle flip-flop up to two clk cycles later than a transfer would.
  task automatic guard_idle_check(input time edge_time, input bit idle);
    int low;
    int high;
    time from_time;
    if (edge_time < idle_lag_max() + 2 * clk_period()) begin
      return;
    end
    from_time = edge_time - idle_lag_max();
    if (flight_reset_time <= edge_time && flight_reset_time + 2 * clk_period() > from_time) begin
      from_time = from_time - 2 * clk_period();
    end
    flight_range(from_time, edge_time - idle_lag_min(), low, high);
    if (idle && low != 0) begin
      fail($sformatf("IDLE is 1 at the CTRL write's edge with %0d to %0d jobs in flight %0t to %0t ps before", low, high,
                     edge_time - from_time, idle_lag_min()));
    end
    if (!idle && high == 0) begin
      fail($sformatf("IDLE is 0 at the CTRL write's edge with no job in flight %0t to %0t ps before", edge_time - from_time,
                     idle_lag_min()));
    end
  endtask

  always @(negedge rst_n) begin
    model_flight = 0;
    flight_reset_time = $time;
    flight_push($time, 0);
    result_waits.delete();
  end

  initial begin
    flight_push(0, 0);
    forever begin
      bit [8:0] driven;
      bit ready_next;
      bit port_open;
      bit accepted;
      bit result_due;
      @(posedge clk);
      driven = {ev_conflict, ev_fill, ev_nodes, ev_hit, ev_result, ev_job};
      ready_next = cfg_valid === 1'b1 && cfg_job_en === 1'b1 && reset_now_n === 1'b1;
      port_open = job_port_ready && reset_now_n === 1'b1;
      #(DRIVE_DELAY);
      flight_events(driven[0], driven[1], $time - DRIVE_DELAY - clk_ps);

      // Job port: a job is offered at every edge, taken while the registered ready is high
      accepted = port_mode && port_offer && port_open;
      job_port_ready = ready_next;
      if (accepted) begin
        last_accept = $time - DRIVE_DELAY;
        accepted_jobs++;
        result_waits.push_back($urandom_range(RESULT_MIN, RESULT_MAX));
      end
      result_due = 1'b0;
      foreach (result_waits[i]) begin
        if (result_waits[i] > 0) result_waits[i]--;
      end
      if (result_waits.size() > 0 && result_waits[0] == 0) begin
        void'(result_waits.pop_front());
        result_due = 1'b1;
      end

      if (reset_n_seen) begin
        model_counters = add_events(model_counters, model_events);
      end else begin
        model_counters = 192'd0;
      end
      model_events = driven;
      reset_n_seen = reset_n;
      counter_history[counter_edges % HISTORY] = model_counters;
      counter_time[counter_edges % HISTORY] = $time;
      counter_edges++;
      if (port_mode) begin
        ev_job = accepted;
        ev_result = result_due;
        ev_hit = result_due && $urandom_range(0, 1);
        ev_nodes = 4'd0;
        ev_fill = 1'b0;
        ev_conflict = 1'b0;
      end else if (events_on && rst_n === 1'b1 && reset_n === 1'b1) begin
        // Fewer jobs than results, so the count keeps coming back to zero
        ev_job = random_jobs_on && $urandom_range(0, 9) < 3;
        ev_result = model_flight > 0 && $urandom_range(0, 1);
        ev_hit = $urandom_range(0, 1);
        ev_nodes = 4'($urandom_range(0, 8));
        ev_fill = $urandom_range(0, 3) == 0;
        ev_conflict = $urandom_range(0, 7) == 0;
      end else begin
        ev_job = 1'b0;
        ev_result = 1'b0;
        ev_hit = 1'b0;
        ev_nodes = 4'd0;
        ev_fill = 1'b0;
        ev_conflict = 1'b0;
      end
    end
  end

  task automatic read_counters(output bit [191:0] value);
    bit [31:0] word;
    for (int i = 0; i < 6; i++) begin
      read_reg(A_JOBS + 8'(4 * i), word);
      value[32 * i +: 32] = word;
    end
  endtask

  // the copy must be one cycle's counters, from between the request and the end of the round
  task automatic check_snapshot(input time from_time, input time to_time, input string where);
    bit [191:0] value;
    bit found;
    read_counters(value);
    found = 1'b0;
    for (int i = 0; i < HISTORY && i < counter_edges; i++) begin
      int slot;
      slot = (counter_edges - 1 - i) % HISTORY;
      if (counter_time[slot] + clk_ps >= from_time && counter_time[slot] <= to_time) begin
        if (counter_history[slot] == value) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: snapshot %h matches no cycle between %0t and %0t", where, value, from_time, to_time));
    end
  endtask

  task automatic snapshot(input string where);
    time requested;
    write_reg(A_SNAP, 32'd1);
    requested = $time;
    wait_status_clear(32'h4);
    check_snapshot(requested, $time, where);
  endtask

  // COMPUTE CONFIGURATION MONITOR
  // A shadow configuration that was never live would be a torn transfer. Nothing is judged before the first
  // release of both resets, because a run may start from random state, reset pipeline included.
  bit compute_reset_seen = 1'b0;
  bit started = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (!compute_reset_seen) begin
        compute_reset_seen = started;
      end else if (cfg_valid === 1'b1) begin
        bit found;
        found = 1'b0;
        foreach (live_history[i]) begin
          if (live_history[i] == {cfg_job_en, cfg_tile_en, cfg_pad}) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("compute configuration %h was never live", {cfg_job_en, cfg_tile_en, cfg_pad}));
        end
      end else if (reset_n === 1'b1 && {cfg_job_en, cfg_tile_en, cfg_pad} !== 21'd0) begin
        fail($sformatf("configuration %h without cfg_valid", {cfg_job_en, cfg_tile_en, cfg_pad}));
      end
    end
  end

  // COMPUTE RESET MONITOR
  // reset_n follows rst_n four edges after its release and falls within three edges of its assertion
  int unsigned edges_since_release = 0;
  int unsigned edges_since_assert = 0;

  always @(negedge rst_n) begin
    edges_since_assert = 0;
    #1;
    if (reset_now_n !== 1'b0) begin
      fail("reset_now_n did not fall with rst_n");
    end
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
  end

  initial begin
    forever begin
      @(posedge clk);
      edges_since_release++;
      edges_since_assert++;
      #(DRIVE_DELAY);
      if (test_mode == 1'b0 && $time > 0) begin
        if (rst_n === 1'b1 && edges_since_release >= 4 && reset_n !== 1'b1) begin
          fail($sformatf("reset_n still low %0d edges after rst_n release", edges_since_release));
        end
        if (rst_n === 1'b1 && edges_since_release < 4 && reset_n === 1'b1 && edges_since_assert < 100) begin
          fail($sformatf("reset_n released %0d edges after rst_n", edges_since_release));
        end
        if (rst_n === 1'b0 && edges_since_assert >= 3 && reset_n !== 1'b0) begin
          fail("reset_n not asserted three edges after rst_n");
        end
        if (rst_n === 1'b0 && reset_now_n !== 1'b0) begin
          fail("reset_now_n high while rst_n low");
        end
        if (rst_n === 1'b1 && reset_n === 1'b1 && reset_now_n !== 1'b1) begin
          fail("reset_now_n low while reset_n high");
        end
      end
    end
  end

  // RESET HELPERS
  localparam int RESET_CLK_CYCLES = 16;

  task automatic pulse_fabric_reset(input int cycles);
    @(posedge hclk);
    #(TEST_DELAY);
    hresetn = 1'b0;
    repeat (cycles) begin
      @(posedge hclk);
    end
    #(TEST_DELAY);
    hresetn = 1'b1;
  endtask

  // rst_n moves at a random point of the clk period
  // an edge of rst_n between a clk edge and the monitors' sampling would make the bench's own edge count a race
  task automatic off_clock_edge();
    int unsigned offset;
    offset = int'($time % clk_ps);
    if (offset >= clk_ps / 2) begin
      offset = offset - clk_ps / 2;
    end
    if (offset <= DRIVE_DELAY) begin
      #(DRIVE_DELAY + 1 - offset);
    end
  endtask

  task automatic pulse_compute_reset(input int cycles);
    #($urandom_range(0, clk_ps - 1));
    off_clock_edge();
    rst_n = 1'b0;
    #(cycles * clk_ps + $urandom_range(0, clk_ps - 1));
    off_clock_edge();
    rst_n = 1'b1;
  endtask

  task automatic check_status_reset(input bit expected, input string where);
    bit [31:0] status;
    read_reg(A_STATUS, status);
    if (status[0] !== expected) begin
      fail($sformatf("%s: STATUS %h, compute reset bit expected %b", where, status, expected));
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    bit [31:0] value;
    if ($isunknown({hreadyout, hresp, hrdata, reset_n, reset_now_n, cfg_valid, cfg_job_en, cfg_tile_en, cfg_pad})) begin
      fail("an output is unknown after reset");
    end
    read_reg(A_CTRL, value);
    if (value !== 32'h0000ff00) begin
      fail($sformatf("CTRL reset value %h", value));
    end
    read_reg(A_PAD, value);
    if (value !== 32'd0) begin
      fail($sformatf("PAD reset value %h", value));
    end
    wait_status_clear(32'h7);
    for (int i = 0; i < 6; i++) begin
      read_reg(A_JOBS + 8'(4 * i), value);
      if (value !== 32'd0) begin
        fail($sformatf("counter %0d reads %h after reset", i, value));
      end
    end
    check_config("after power-up");
  endtask

  task automatic test_ahb_directed();
    int index;
    bit [31:0] status;
    // IDLE and BUSY back to back, selected and not
    void'(push(1'b1, 2'd0, 1'b0, 3'd2, A_CTRL, 32'd0, 0));
    void'(push(1'b1, 2'd1, 1'b1, 3'd2, A_PAD, 32'hfff, 0));
    void'(push(1'b1, 2'd0, 1'b1, 3'd0, A_CTRL, 32'd0, 0));
    void'(push(1'b0, 2'd0, 1'b0, 3'd2, A_CTRL, 32'd0, 0));
    void'(push(1'b1, 2'd1, 1'b0, 3'd2, A_CTRL, 32'd0, 0));
    // write then read back in the next cycle, and the status bit of the round it starts
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CTRL, 32'hffff_a5fe, 0));
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_CTRL, 32'd0, 0));
    drain();
    wait_status_clear(32'h6);
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_PAD, 32'h1234_5abc, 0));
    index = push(1'b1, 2'd2, 1'b0, 3'd2, A_STATUS, 32'd0, 0);
    void'(push(1'b1, 2'd3, 1'b0, 3'd2, A_PAD, 32'd0, 0));
    drain();
    status = queue[index % QUEUE].got;
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS right after a PAD write shows no configuration pending: %h", status));
    end
    // and a snapshot request shows in the status read right behind it
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_SNAP, 32'd1, 0));
    index = push(1'b1, 2'd2, 1'b0, 3'd2, A_STATUS, 32'd0, 0);
    drain();
    status = queue[index % QUEUE].got;
    if (status[2] !== 1'b1) begin
      fail($sformatf("STATUS right after a SNAP write shows no snapshot pending: %h", status));
    end
    // byte and halfword sizes, misaligned and unmapped addresses, writes to read-only registers
    void'(push(1'b1, 2'd2, 1'b1, 3'd0, A_CTRL, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd1, A_PAD, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b0, 3'd0, A_CTRL, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CTRL + 8'd2, 32'h0, 0));
    void'(push(1'b1, 2'd3, 1'b0, 3'd2, A_PAD + 8'd1, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd3, A_PAD, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, 8'h28, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, 8'hfc, 32'h0, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_STATUS, 32'hffff_ffff, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_JOBS, 32'hffff_ffff, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CONFLICTS, 32'hffff_ffff, 0));
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_CTRL, 32'd0, 0));
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_PAD, 32'd0, 0));
    // wait states from another slave, with our transfers held behind them
    void'(push(1'b0, 2'd2, 1'b0, 3'd2, A_CTRL, 32'd0, 3));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_PAD, 32'h0000_0777, 0));
    void'(push(1'b0, 2'd2, 1'b1, 3'd2, A_PAD, 32'd0, 2));
    void'(push(1'b1, 2'd2, 1'b1, 3'd0, A_PAD, 32'h0, 0));
    void'(push(1'b0, 2'd3, 1'b0, 3'd2, A_PAD, 32'd0, 1));
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_PAD, 32'd0, 0));
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_SNAP, 32'd0, 0));
    drain();
    wait_status_clear(32'h2);
    check_config("after directed AHB transfers");
  endtask

  task automatic test_ahb_random(input int count);
    for (int i = 0; i < count; i++) begin
      int kind;
      bit [7:0] addr;
      kind = $urandom_range(0, 9);
      addr = 8'(4 * $urandom_range(0, 10));
      case (kind)
        0: void'(push(1'b1, 2'($urandom_range(0, 1)), $urandom_range(0, 1), 3'($urandom_range(0, 7)),
                      8'($urandom_range(0, 255)), $urandom(), 0));
        1: void'(push(1'b0, 2'($urandom_range(0, 3)), $urandom_range(0, 1), 3'd2, addr, $urandom(),
                      $urandom_range(0, 3)));
        2: void'(push(1'b1, 2'($urandom_range(2, 3)), $urandom_range(0, 1), 3'($urandom_range(0, 7)),
                      8'($urandom_range(0, 255)), $urandom(), 0));
        3, 4: void'(push(1'b1, 2'($urandom_range(2, 3)), 1'b1, 3'd2, 8'(4 * $urandom_range(0, 1)), $urandom(), 0));
        5: void'(push(1'b1, 2'($urandom_range(2, 3)), 1'b1, 3'd2, A_SNAP, $urandom() & 32'hffff_fffe, 0));
        default: void'(push(1'b1, 2'($urandom_range(2, 3)), 1'b0, 3'd2, addr, 32'd0, 0));
      endcase
    end
    drain();
    wait_status_clear(32'h2);
    check_config("after random AHB transfers");
  endtask

  task automatic test_config_rounds();
    // back-to-back writes land inside one round, the last values must arrive
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 1 + round; i++) begin
        void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CTRL, $urandom(), 0));
        void'(push(1'b1, 2'd3, 1'b1, 3'd2, A_PAD, $urandom(), 0));
      end
      drain();
      repeat ($urandom_range(0, 12)) begin
        @(posedge hclk);
      end
      if (round % 2 == 1) begin
        wait_status_clear(32'h2);
        check_config($sformatf("configuration round %0d", round));
      end
    end
    wait_status_clear(32'h2);
    check_config("after configuration rounds");
  endtask

  task automatic test_snapshots();
    bit [191:0] earlier;
    bit [191:0] after;
    for (int i = 0; i < 6; i++) begin
      snapshot($sformatf("snapshot %0d", i));
    end
    // bit 0 clear asks for nothing
    read_counters(earlier);
    write_reg(A_SNAP, 32'hffff_fffe);
    repeat (20) begin
      @(posedge hclk);
    end
    wait_status_clear(32'h4);
    read_counters(after);
    if (earlier !== after) begin
      fail("SNAP write with bit 0 clear changed the copy");
    end
    // requests back to back
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_SNAP, 32'd1, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_SNAP, 32'd1, 0));
    void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_SNAP, 32'd1, 0));
    drain();
    wait_status_clear(32'h4);
  endtask

  task automatic test_compute_reset();
    bit [31:0] value;
    time released;
    bit [191:0] counters;
    // configuration in flight, then a compute reset alone while the fabric keeps reading
    write_reg(A_CTRL, 32'h0000_3c01);
    write_reg(A_PAD, 32'h0000_0155);
    fork
      begin
        pulse_compute_reset(16);
        released = $time;
        if (cfg_valid !== 1'b0) begin
          fail("cfg_valid high right after the compute reset");
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          read_reg(A_CTRL, value);
          if (value !== {16'd0, model_tile_en, 7'd0, model_job_en}) begin
            fail("CTRL read during compute reset");
          end
        end
      end
    join
    wait_status_clear(32'h3);
    check_config("after compute reset");
    // counters restart from 0: a snapshot now holds at most the cycles since release
    snapshot("after compute reset");
    read_counters(counters);
    if (counters[31:0] > 32'(($time - released) / clk_ps + 4)) begin
      fail($sformatf("JOBS %0d after a compute reset", counters[31:0]));
    end
    // status shows the reset, and a snapshot asked during it completes after it. The reset lasts 50 ns at either
    // clk period, since the fabric traffic inside it takes about 20 hclk cycles.
    fork
      pulse_compute_reset((50_000 + clk_ps - 1) / clk_ps);
      begin
        repeat (8) begin
          @(posedge hclk);
        end
        check_status_reset(1'b1, "during compute reset");
        write_reg(A_SNAP, 32'd1);
        // back-to-back configuration writes with no acknowledge to wait for
        void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CTRL, 32'h0000_5a01, 0));
        void'(push(1'b1, 2'd3, 1'b1, 3'd2, A_PAD, 32'h0000_0abc, 0));
        void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CTRL, 32'h0000_c300, 0));
        void'(push(1'b1, 2'd3, 1'b1, 3'd2, A_PAD, 32'h0000_0def, 0));
        drain();
        if (rst_n !== 1'b0) begin
          fail("the configuration writes did not land inside the compute reset");
        end
      end
    join
    released = $time;
    wait_status_clear(32'h7);
    check_snapshot(released, $time, "snapshot asked during a compute reset");
    check_config("after second compute reset");
  endtask

  task automatic test_fabric_reset();
    bit [31:0] value;
    bit [191:0] earlier;
    bit [191:0] after;
    int index;
    write_reg(A_CTRL, 32'h0000_0f00);
    write_reg(A_PAD, 32'h0000_0aaa);
    snapshot("before fabric reset");
    read_counters(earlier);
    wait_status_clear(32'h2);
    check_config("before fabric reset");
    // transfers during the reset get OKAY with no effect, the first one after it is served
    fork
      pulse_fabric_reset(4);
      begin
        @(posedge hclk);
        #(TEST_DELAY);
        void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_PAD, 32'h0000_0123, 0));
        void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_PAD, 32'd0, 0));
        void'(push(1'b1, 2'd2, 1'b0, 3'd3, A_PAD, 32'd0, 0));
        void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_SNAP, 32'd1, 0));
      end
    join
    // first cycle after release
    index = push(1'b1, 2'd2, 1'b1, 3'd2, A_PAD, 32'h0000_0321, 0);
    void'(push(1'b1, 2'd2, 1'b0, 3'd2, A_PAD, 32'd0, 0));
    drain();
    if (queue[index % QUEUE].in_reset) begin
      fail("the write after the fabric reset was not presented in the first cycle after it");
    end
    read_reg(A_PAD, value);
    if (value !== 32'h0000_0321) begin
      fail($sformatf("PAD %h after the write in the first cycle after fabric reset", value));
    end
    read_reg(A_CTRL, value);
    if (value !== 32'h0000_ff00) begin
      fail($sformatf("CTRL %h after fabric reset", value));
    end
    if (reset_n !== 1'b1) begin
      fail("fabric reset reached the compute reset");
    end
    read_counters(after);
    if (after !== 192'd0) begin
      fail("counter copy not cleared by the fabric reset");
    end
    wait_status_clear(32'h6);
    check_config("after fabric reset");
    // compute counters kept running through it
    snapshot("after fabric reset");
    read_counters(after);
    if (after[31:0] < earlier[31:0]) begin
      fail("JOBS went back across a fabric reset");
    end
  endtask

  // a reset of either side in every cycle of a configuration round and of a snapshot round, and a write in the
  // first cycle after a fabric reset while an acknowledge from the cut round may still be on its way
  task automatic test_reset_sweep();
    for (int offset = 0; offset < 24; offset++) begin
      for (int which = 0; which < 3; which++) begin
        time requested;
        write_reg(A_CTRL, $urandom() & 32'h0000_ff01);
        write_reg(A_SNAP, 32'd1);
        requested = $time;
        repeat (offset) begin
          @(posedge clk);
        end
        #($urandom_range(0, clk_ps - 1));
        case (which)
          0: pulse_compute_reset(16);
          1: begin
            pulse_fabric_reset(4);
            if (offset % 2 == 1) begin
              void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_CTRL, $urandom(), 0));
            end
          end
          default: begin
            fork
              pulse_compute_reset(16);
              begin
                pulse_fabric_reset(4);
                if (offset % 2 == 1) begin
                  void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_PAD, $urandom(), 0));
                end
              end
            join
          end
        endcase
        drain();
        wait_status_clear(32'h7);
        if (which != 0 && offset % 2 == 0 && model_config() != RESET_CONFIG) begin
          fail("the bench model missed the fabric reset");
        end
        check_config($sformatf("reset sweep offset %0d kind %0d", offset, which));
        if (which == 0) begin
          check_snapshot(requested, $time, $sformatf("snapshot across compute reset, offset %0d", offset));
        end
        write_reg(A_PAD, $urandom());
        snapshot($sformatf("snapshot after reset sweep offset %0d kind %0d", offset, which));
        wait_status_clear(32'h2);
        check_config($sformatf("write after reset sweep offset %0d kind %0d", offset, which));
      end
    end
  endtask

  // in test mode the reset pin reaches reset_n through the two plain stages
  task automatic test_test_mode();
    @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    if (reset_now_n !== 1'b0) begin
      fail("reset_now_n in test mode");
    end

    // Held for its minimum length, which the fabric side needs to see it through a slow crossing
    repeat (RESET_CLK_CYCLES) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    if (reset_n !== 1'b0) begin
      fail("reset_n in test mode, asserted");
    end
    rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    if (reset_n !== 1'b0) begin
      fail("reset_n released one edge after rst_n in test mode");
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    if (reset_n !== 1'b1 || reset_now_n !== 1'b1) begin
      fail("reset_n not released two edges after rst_n in test mode");
    end
    repeat (4) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    wait_status_clear(32'h3);
    check_config("after test mode reset");
  endtask

  // DRAIN PROCEDURE
  // With the job port model, the procedure of the interface note: CTRL read and written back with
  // JOB_EN = 0, STATUS until bit 1 reads 0, then until bit 3 reads 1. From the read that ends it no job may
  // be accepted and none may be in flight (ECO-4). The last job is accepted at most one clk cycle after
  // JOB_EN = 0 takes effect, and STATUS[1] must not read 0 within 6 Th + 2 Tc of that edge. Reads are either
  // one at a time or one started at every hclk edge.
  function automatic time last_accept_delay();
    return clk_period();
  endfunction

  function automatic time config_clear_earliest();
    return 6 * hclk_period() + 2 * clk_period();
  endfunction

  int  drains = 0;
  time drain_clear_min = 0;

  task automatic poll_status(input int bit_index, input bit want, input bit dense, input int limit,
                             inout int reads [$], output bit found, output int last);
    int pending [$];
    int index;
    found = 1'b0;
    for (int i = 0; i < limit && !found; i++) begin
      pending.push_back(push(1'b1, 2'd2, 1'b0, 3'd2, A_STATUS, 32'd0, 0));
      if (dense) begin
        @(posedge hclk);
      end else begin
        wait_done(pending[pending.size() - 1]);
      end
      while (pending.size() > 0 && queue[pending[0] % QUEUE].done) begin
        index = pending.pop_front();
        reads.push_back(index);
        if (!found && queue[index % QUEUE].got[bit_index] === want) begin
          found = 1'b1;
          last = index;
        end
      end
    end
    foreach (pending[i]) begin
      wait_done(pending[i]);
      reads.push_back(pending[i]);
    end
  endtask

  task automatic drain_once(input bit dense, input string where);
    bit [31:0] value;
    int reads [$];
    int step2_last;
    int step3_last;
    int accepted_at_end;
    time end_taken;
    time shadow_edge;
    time taken;
    bit found;

    // Step 1
    read_reg(A_CTRL, value);
    value[0] = 1'b0;
    write_reg(A_CTRL, value);

    // Step 2
    poll_status(1, 1'b0, dense, 200, reads, found, step2_last);
    if (!found) begin
      fail($sformatf("%s: STATUS[1] never read 0", where));
      return;
    end

    // Step 3
    poll_status(3, 1'b1, dense, 4000, reads, found, step3_last);
    if (!found) begin
      fail($sformatf("%s: IDLE never read 1", where));
      return;
    end
    end_taken = queue[step3_last % QUEUE].taken;
    accepted_at_end = accepted_jobs;
    drains++;

    // The guarantee
    if (flight_at(end_taken) != 0) begin
      fail($sformatf("%s: %0d jobs in flight at the read that ended the procedure", where, flight_at(end_taken)));
    end
    if (last_accept >= end_taken) fail($sformatf("%s: a job accepted after the read that ended the procedure", where));
    taken = queue[step2_last % QUEUE].taken;
    if (queue[step2_last % QUEUE].got[3] === 1'b1 && flight_at(taken) != 0) begin
      fail($sformatf("%s: the read that ended step 2 shows IDLE with jobs in flight", where));
    end
    shadow_edge = last_accept - last_accept_delay();
    foreach (reads[i]) begin
      taken = queue[reads[i] % QUEUE].taken;
      if (queue[reads[i] % QUEUE].got[1] === 1'b0 && taken < shadow_edge + config_clear_earliest()) begin
        fail($sformatf("%s: STATUS[1] read 0 %0t ps after the last acceptance less one clk cycle, %0t ps at least", where,
                       taken - shadow_edge, config_clear_earliest()));
      end
    end
    taken = queue[step2_last % QUEUE].taken;
    if (drain_clear_min == 0 || taken - shadow_edge < drain_clear_min) drain_clear_min = taken - shadow_edge;

    // Nothing is taken and nothing comes back afterwards
    repeat (60) @(posedge clk);
    if (accepted_jobs != accepted_at_end) fail($sformatf("%s: jobs accepted after the drain", where));
    if (model_flight != 0) fail($sformatf("%s: results after the drain", where));

    // JOB_EN = 1 again
    read_reg(A_CTRL, value);
    value[0] = 1'b1;
    write_reg(A_CTRL, value);
  endtask

  // Waits until no job is in flight or due, past the events already driven
  task automatic wait_no_flight();
    int guard;
    repeat (2) begin
      @(posedge clk);
    end
    guard = 0;
    while ((model_flight != 0 || result_waits.size() != 0) && guard < 10000) begin
      @(posedge clk);
      guard++;
    end
    repeat (2) begin
      @(posedge clk);
    end
  endtask

  task automatic test_drain(input int count);
    bit [31:0] value;
    int guard;

    // Random events end with their jobs before the port model takes over
    random_jobs_on = 1'b0;
    wait_no_flight();
    port_mode = 1'b1;
    port_offer = 1'b1;
    write_reg(A_CTRL, 32'h0000ff01);
    wait_status_clear(32'h2);
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(10, 60)) begin
        @(posedge clk);
      end
      drain_once(i % 2 == 0, $sformatf("drain %0d", i));
      guard = 0;
      while (!job_port_ready && guard < 1000) begin
        @(posedge clk);
        guard++;
      end
    end
    port_offer = 1'b0;
    wait_no_flight();
    port_mode = 1'b0;
    random_jobs_on = 1'b1;
    $display("drain: %0d drains, STATUS[1] read 0 at the earliest %0t after JOB_EN = 0 took effect (%0t ps at least)",
             drains, drain_clear_min, config_clear_earliest());
  endtask

  // TILE_EN RULE
  // CTRL writes that clear TILE_EN bits with JOB_EN 1, inside a round, with jobs in flight and on a drained
  // block, among sets and PAD writes, with the job port model taking jobs at random. Each write is read
  // back, and the register and the compute configuration follow the rule at the write's edge. Each reason
  // for a refusal, and the taken clear, must come up.
  task automatic test_guard(input int count);
    bit [31:0] value;
    int counts_before [4];
    random_jobs_on = 1'b0;
    wait_no_flight();
    port_mode = 1'b1;
    counts_before = guard_counts;
    for (int i = 0; i < count; i++) begin
      port_offer = $urandom_range(0, 3) == 0;
      case ($urandom_range(0, 5))
        0: write_reg(A_CTRL, 32'h0000_ff01);
        1: begin
          void'(push(1'b1, 2'd2, 1'b1, 3'd2, A_PAD, $urandom(), 0));
          write_reg(A_CTRL, {16'd0, 8'($urandom()), 8'd0});
        end
        2: write_reg(A_CTRL, {16'd0, 8'($urandom()), 7'($urandom()), 1'b1});
        3: begin
          // Jobs taken, then JOB_EN 0, and a clear as soon as STATUS[1] reads 0
          port_offer = 1'b1;
          write_reg(A_CTRL, 32'h0000_ff01);
          repeat ($urandom_range(8, 20)) begin
            @(posedge hclk);
          end
          write_reg(A_CTRL, {16'd0, model_tile_en, 8'd0});
          wait_status_clear(32'h2);
          write_reg(A_CTRL, {16'd0, 8'($urandom()), 8'd0});
        end
        default: write_reg(A_CTRL, {16'($urandom()), 8'($urandom()), 8'($urandom()) & 8'hfe});
      endcase
      read_reg(A_CTRL, value);
      repeat ($urandom_range(0, 1) ? $urandom_range(0, 4) : $urandom_range(5, 40)) begin
        @(posedge hclk);
      end
    end
    port_offer = 1'b0;
    wait_no_flight();
    port_mode = 1'b0;
    random_jobs_on = 1'b1;
    wait_status_clear(32'h2);
    check_config("after the TILE_EN rule");
    $display("tile enable: %0d clears taken, %0d refused for JOB_EN 1, %0d for a round, %0d for IDLE 0",
             guard_counts[GUARD_TAKEN] - counts_before[GUARD_TAKEN], guard_counts[GUARD_JOB_EN] - counts_before[GUARD_JOB_EN],
             guard_counts[GUARD_ROUND] - counts_before[GUARD_ROUND], guard_counts[GUARD_IDLE] - counts_before[GUARD_IDLE]);
    for (int k = 0; k < 4; k++) begin
      if (guard_counts[k] - counts_before[k] < count / 30) begin
        fail($sformatf("only %0d writes of %0d met the rule's case %0d", guard_counts[k] - counts_before[k], count, k));
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(50_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $error("csc_control bench hung");
    $finish;
  end

  // MAIN
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("clk_ps=%d", clk_ps)) begin
    end
    if ($value$plusargs("hclk_ps=%d", hclk_ps)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    void'($urandom(seed));
    hclk_phase_ps = $urandom_range(0, hclk_ps - 1);
    live_history.push_back(RESET_CONFIG);
    $display("seed %0d clk %0d ps hclk %0d ps phase %0d ps test %s", seed, clk_ps, hclk_ps, hclk_phase_ps, test_name);

    // both resets from the start
    #(20 * clk_ps);
    @(posedge hclk);
    #(TEST_DELAY);
    hresetn = 1'b1;
    #($urandom_range(0, clk_ps - 1));
    off_clock_edge();
    rst_n = 1'b1;
    started = 1'b1;

    test_reset_values();
    if (test_name == "all" || test_name == "ahb") begin
      $display("%0t ps: test_ahb_directed", $time);
      test_ahb_directed();
      $display("%0t ps: test_ahb_random", $time);
      test_ahb_random(400);
    end
    if (test_name == "all" || test_name == "config") begin
      $display("%0t ps: test_config_rounds", $time);
      test_config_rounds();
    end
    if (test_name == "all" || test_name == "snapshot") begin
      $display("%0t ps: test_snapshots", $time);
      test_snapshots();
    end
    if (test_name == "all" || test_name == "drain") begin
      $display("%0t ps: test_drain", $time);
      test_drain(40);
    end
    if (test_name == "all" || test_name == "guard") begin
      $display("%0t ps: test_guard", $time);
      test_guard(300);
    end
    if (test_name == "all" || test_name == "resets") begin
      $display("%0t ps: test_compute_reset", $time);
      test_compute_reset();
      $display("%0t ps: test_fabric_reset", $time);
      test_fabric_reset();
      $display("%0t ps: test_test_mode", $time);
      test_test_mode();
      $display("%0t ps: test_reset_sweep", $time);
      test_reset_sweep();
    end
    drain();
    $display("%0d STATUS reads with IDLE 1 and %0d with IDLE 0 held to the model", idle_reads[1], idle_reads[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("csc_control bench failed");
    end
    $finish;
  end

endmodule
