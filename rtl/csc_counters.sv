// Event counters of the compute domain.
module csc_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ev_job,
  input  logic        ev_result,
  input  logic        ev_hit,
  input  logic [3:0]  ev_nodes,
  input  logic        ev_fill,
  input  logic        ev_conflict,
  output logic [31:0] jobs,
  output logic [31:0] results,
  output logic [31:0] hits,
  output logic [31:0] nodes,
  output logic [31:0] fills,
  output logic [31:0] conflicts
);

  logic       job_event;
  logic       result_event;
  logic       hit_event;
  logic [3:0] node_events;
  logic       fill_event;
  logic       conflict_event;

  // EVENT REGISTERS
  // Events come from across the band, so they are registered before the adders
  always_ff @(posedge clk) begin
    job_event <= ev_job;
    result_event <= ev_result;
    hit_event <= ev_hit;
    node_events <= ev_nodes;
    fill_event <= ev_fill;
    conflict_event <= ev_conflict;
  end

  // COUNTERS
  csc_event_counter #(.STEP_W(1)) u_jobs (
    .clk(clk),
    .reset_n(reset_n),
    .step(job_event),
    .count(jobs)
  );

  csc_event_counter #(.STEP_W(1)) u_results (
    .clk(clk),
    .reset_n(reset_n),
    .step(result_event),
    .count(results)
  );

  csc_event_counter #(.STEP_W(1)) u_hits (
    .clk(clk),
    .reset_n(reset_n),
    .step(hit_event),
    .count(hits)
  );

  csc_event_counter #(.STEP_W(4)) u_nodes (
    .clk(clk),
    .reset_n(reset_n),
    .step(node_events),
    .count(nodes)
  );

  csc_event_counter #(.STEP_W(1)) u_fills (
    .clk(clk),
    .reset_n(reset_n),
    .step(fill_event),
    .count(fills)
  );

  csc_event_counter #(.STEP_W(1)) u_conflicts (
    .clk(clk),
    .reset_n(reset_n),
    .step(conflict_event),
    .count(conflicts)
  );

endmodule
