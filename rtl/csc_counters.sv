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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jobs <= 32'd0;
      results <= 32'd0;
      hits <= 32'd0;
      nodes <= 32'd0;
      fills <= 32'd0;
      conflicts <= 32'd0;
    end else begin
      jobs <= jobs + {31'd0, job_event};
      results <= results + {31'd0, result_event};
      hits <= hits + {31'd0, hit_event};
      nodes <= nodes + {28'd0, node_events};
      fills <= fills + {31'd0, fill_event};
      conflicts <= conflicts + {31'd0, conflict_event};
    end
  end

endmodule
