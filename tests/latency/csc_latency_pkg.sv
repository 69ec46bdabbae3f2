// Counts shared by the latency monitors of the band and of every tile.
package csc_latency_pkg;

  parameter int DELIVERY_BOUND = 7;
  parameter int STEP_BOUND = 4;
  parameter int HISTOGRAM_BINS = 16;   // last bin takes every larger value
  parameter int MESSAGE_LIMIT = 10;

  // DELIVERY
  longint unsigned jobs_accepted = 0;
  longint unsigned jobs_delivered = 0;
  longint unsigned jobs_lost_in_reset = 0;
  longint unsigned beats_unpaired = 0;
  longint unsigned tag_checks = 0;
  longint unsigned tag_mismatches = 0;
  int delivery_max = 0;
  int delivery_min = 0;
  longint unsigned delivery_histogram [HISTOGRAM_BINS];

  // SUBDIVISION
  longint unsigned nodes_read = 0;
  longint unsigned nodes_written = 0;
  longint unsigned nodes_open = 0;
  longint unsigned nodes_lost_in_reset = 0;
  longint unsigned step_faults = 0;
  int step_max = 0;
  int step_min = 0;
  longint unsigned step_histogram [HISTOGRAM_BINS];

  // UNKNOWN SAMPLES
  longint unsigned unknown_samples = 0;

  // MESSAGES
  int messages = 0;

  function automatic void report_fault(input string text);
    messages++;
    if (messages <= MESSAGE_LIMIT) begin
      $display("latency monitor: %s", text);
    end
  endfunction

  function automatic int histogram_bin(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value >= HISTOGRAM_BINS) begin
      return HISTOGRAM_BINS - 1;
    end
    return value;
  endfunction

endpackage
