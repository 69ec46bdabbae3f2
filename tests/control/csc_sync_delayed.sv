// Bench model of the two-flop synchronizer with a crossing delay and a late resolution on its input.
`timescale 1ps/1ps

module csc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // CROSSING
  // Each change of d arrives 0 to one compute period (+clk_ps) later, in order, and one change in two needs one
  // more edge to resolve. These are the bounds of a crossing in the specification, so the bench sees the
  // slowest and fastest cases that the design must allow for.
  int unsigned crossing_max_ps = 1250;

  initial begin
    if ($value$plusargs("clk_ps=%d", crossing_max_ps)) begin
    end
  end

  typedef struct {
    time  at;
    logic value;
  } change_t;

  change_t changes [$];
  time     last_arrival = 0;
  logic    arrived;
  bit      resolve_late = 1'b0;
  logic    first_stage;
  logic    second_stage;

  always @(d) begin
    change_t change;
    change.at = $time + $urandom_range(0, crossing_max_ps);
    if (change.at <= last_arrival) change.at = last_arrival + 1;
    change.value = d;
    last_arrival = change.at;
    changes.push_back(change);
  end

  initial begin
    forever begin
      wait (changes.size() > 0);
      if (changes[0].at > $time) #(changes[0].at - $time);
      arrived = changes[0].value;
      resolve_late = $urandom_range(0, 1);
      void'(changes.pop_front());
    end
  end

  // STAGES
  always @(posedge clk) begin
    if (arrived !== first_stage && resolve_late) begin
      resolve_late = 1'b0;
    end else begin
      first_stage <= arrived;
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
