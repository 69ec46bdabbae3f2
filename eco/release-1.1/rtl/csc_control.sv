// Control block: compute reset, AHB-Lite registers, configuration and counter crossings.
module csc_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        reset_n,
  output logic        reset_now_n,
  output logic        cfg_valid,
  output logic        cfg_job_en,
  output logic [7:0]  cfg_tile_en,
  output logic [11:0] cfg_pad,
  input  logic        ev_job,
  input  logic        ev_result,
  input  logic        ev_hit,
  input  logic [3:0]  ev_nodes,
  input  logic        ev_fill,
  input  logic        ev_conflict
);

  logic         reset_synced_n;
  logic         reset_stage_n;
  logic         reset_delayed_n;
  logic         reset_last_n;
  logic         compute_running;
  logic         compute_in_reset;
  logic [1:0]   fabric_settle;
  logic         handshake_enable;
  logic         copy_reset_n;
  logic         job_enable;
  logic [7:0]   tile_enable;
  logic [11:0]  padding;
  logic         config_write;
  logic         snapshot_write;
  logic         config_busy;
  logic         snapshot_busy;
  logic [31:0]  jobs;
  logic [31:0]  results;
  logic [31:0]  hits;
  logic [31:0]  nodes;
  logic [31:0]  fills;
  logic [31:0]  conflicts;
  logic [191:0] copy;

  // COMPUTE RESET
  csc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reset_synced_n),
    .rst_stage_n(reset_stage_n)
  );

  // Two plain stages behind the synchronizer, so an assertion near an edge never reaches the band's resets in their setup window
  always_ff @(posedge clk) begin
    reset_delayed_n <= reset_synced_n;
    reset_last_n <= reset_delayed_n;
  end

  assign reset_n = reset_last_n;
  assign reset_now_n = reset_stage_n & reset_last_n;

  // COMPUTE RESET STATUS
  csc_sync u_reset_status_sync (
    .clk(hclk),
    .d(reset_last_n),
    .q(compute_running)
  );

  assign compute_in_reset = ~compute_running;

  // FABRIC SETTLE
  // No round starts in the first two cycles after hresetn, so an acknowledge still in flight from a round that the
  // reset cut short arrives first and is not taken for the next round's. The first stage also clears the counter copy.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_settle <= 2'b00;
    end else begin
      fabric_settle <= {fabric_settle[0], 1'b1};
    end
  end

  assign handshake_enable = fabric_settle[1];
  assign copy_reset_n = fabric_settle[0];

  // AHB-LITE REGISTERS
  csc_ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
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
    .job_enable(job_enable),
    .tile_enable(tile_enable),
    .padding(padding),
    .config_write(config_write),
    .snapshot_write(snapshot_write),
    .compute_in_reset(compute_in_reset),
    .config_busy(config_busy),
    .snapshot_busy(snapshot_busy),
    .jobs(copy[31:0]),
    .results(copy[63:32]),
    .hits(copy[95:64]),
    .nodes(copy[127:96]),
    .fills(copy[159:128]),
    .conflicts(copy[191:160])
  );

  // CONFIGURATION CROSSING
  csc_config_cdc u_config_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .handshake_enable(handshake_enable),
    .test_enable(test_enable),
    .job_enable(job_enable),
    .tile_enable(tile_enable),
    .padding(padding),
    .config_write(config_write),
    .compute_in_reset(compute_in_reset),
    .config_busy(config_busy),
    .clk(clk),
    .reset_n(reset_last_n),
    .cfg_valid(cfg_valid),
    .cfg_job_en(cfg_job_en),
    .cfg_tile_en(cfg_tile_en),
    .cfg_pad(cfg_pad)
  );

  // COUNTERS
  csc_counters u_counters (
    .clk(clk),
    .reset_n(reset_last_n),
    .ev_job(ev_job),
    .ev_result(ev_result),
    .ev_hit(ev_hit),
    .ev_nodes(ev_nodes),
    .ev_fill(ev_fill),
    .ev_conflict(ev_conflict),
    .jobs(jobs),
    .results(results),
    .hits(hits),
    .nodes(nodes),
    .fills(fills),
    .conflicts(conflicts)
  );

  // COUNTER SNAPSHOT CROSSING
  csc_counter_cdc u_counter_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .copy_reset_n(copy_reset_n),
    .handshake_enable(handshake_enable),
    .test_enable(test_enable),
    .snapshot_write(snapshot_write),
    .snapshot_busy(snapshot_busy),
    .copy(copy),
    .clk(clk),
    .reset_n(reset_last_n),
    .counters({conflicts, fills, nodes, hits, results, jobs})
  );

endmodule
