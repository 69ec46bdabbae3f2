// Delivery latency monitor of the band, with the report of both latency figures.
module csc_latency_monitor
  import csc_pkg::*;
  import csc_latency_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic job_ready,
  input logic job_accepted,
  input logic [TAG_W-1:0] job_accepted_tag,
  input logic [TILES-1:0] beat0_sent,
  input logic [TILES-1:0] beat_valid,
  input logic [TILES-1:0][1:0] beat_index,
  input logic [TILES-1:0][BEAT_W-1:0] beat_data
);

  typedef struct {
    longint unsigned edge_number;
    logic [TAG_W-1:0] tag;
  } accepted_t;

  longint unsigned edge_number = 0;
  longint unsigned run_length = 0;
  longint unsigned run_max = 0;
  accepted_t waiting [$];
  bit tail_expected [TILES];
  logic [TAG_W-1:0] tail_tag [TILES];

  // DELIVERY
  // A job is accepted at the edge that samples job_accepted, and its tile
  // registers beat 0 at the edge that samples beat0_sent. Jobs leave the
  // queue in order, so each beat 0 belongs to the oldest waiting job. Beat 3
  // carries the tag, which confirms the pairing.
  always @(posedge clk) begin
    accepted_t job;
    int latency;
    int sent_count;

    edge_number++;

    if (reset_n !== 1'b1) begin
      run_length = 0;
      jobs_lost_in_reset += waiting.size();
      waiting.delete();
      for (int t = 0; t < TILES; t++) begin
        tail_expected[t] = 1'b0;
      end
    end else if ($isunknown({job_ready, job_accepted, beat0_sent, beat_valid})) begin
      unknown_samples++;
      report_fault($sformatf("acceptance or beat valid unknown at edge %0d", edge_number));
    end else begin

      // beat 3 tags
      for (int t = 0; t < TILES; t++) begin
        if (beat_valid[t] && beat_index[t] == 2'd3) begin
          if (!tail_expected[t]) begin
            beats_unpaired++;
            report_fault($sformatf("tile %0d: beat 3 at edge %0d without a beat 0", t, edge_number));
          end else begin
            tag_checks++;
            if (beat_data[t][B3_TAG_LSB +: TAG_W] !== tail_tag[t]) begin
              tag_mismatches++;
              report_fault($sformatf("tile %0d: beat 3 at edge %0d carries tag %07h, the paired job %07h", t,
                                     edge_number, beat_data[t][B3_TAG_LSB +: TAG_W], tail_tag[t]));
            end
          end
          tail_expected[t] = 1'b0;
        end
      end

      // beat 0 sends
      sent_count = $countones(beat0_sent);
      if (sent_count > 1) begin
        report_fault($sformatf("%0d beat 0 sends at edge %0d, paired in tile order", sent_count, edge_number));
      end
      for (int t = 0; t < TILES; t++) begin
        if (beat0_sent[t]) begin
          if (waiting.size() == 0) begin
            beats_unpaired++;
            report_fault($sformatf("tile %0d: beat 0 at edge %0d with no job waiting", t, edge_number));
          end else begin
            job = waiting.pop_front();
            latency = int'(edge_number - job.edge_number);
            jobs_delivered++;
            delivery_histogram[histogram_bin(latency)]++;
            if (jobs_delivered == 1 || latency > delivery_max) delivery_max = latency;
            if (jobs_delivered == 1 || latency < delivery_min) delivery_min = latency;
            tail_expected[t] = 1'b1;
            tail_tag[t] = job.tag;
          end
        end
      end

      // acceptance
      // The longest run of acceptances at consecutive edges shows that the
      // workload streamed one job a cycle.
      if (job_accepted && job_ready) begin
        job.edge_number = edge_number;
        job.tag = job_accepted_tag;
        waiting.push_back(job);
        jobs_accepted++;
        run_length++;
        if (run_length > run_max) run_max = run_length;
      end else begin
        run_length = 0;
      end
    end
  end

  // REPORT
  final begin
    bit delivery_pass;
    bit step_pass;

    delivery_pass = jobs_delivered > 0 && waiting.size() == 0 && beats_unpaired == 0 && tag_mismatches == 0
                    && unknown_samples == 0 && delivery_max <= DELIVERY_BOUND;
    step_pass = nodes_written > 0 && nodes_open == 0 && step_faults == 0 && unknown_samples == 0
                && step_max <= STEP_BOUND;

    $display("latency: %0d jobs accepted, %0d delivered, %0d never delivered, %0d lost in a reset", jobs_accepted,
             jobs_delivered, waiting.size(), jobs_lost_in_reset);
    $display("latency: %0d beats without a job, %0d tags checked at beat 3, %0d mismatched", beats_unpaired,
             tag_checks, tag_mismatches);
    $display("latency: %0d nodes read, %0d written back, %0d still in the loop, %0d lost in a reset, %0d faults",
             nodes_read, nodes_written, nodes_open, nodes_lost_in_reset, step_faults);
    $display("latency: %0d unknown samples, %0d monitor messages", unknown_samples, messages);
    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
      if (delivery_histogram[bin] != 0 && bin == HISTOGRAM_BINS - 1) begin
        $display("HISTOGRAM delivery_latency %0d+ %0d", bin, delivery_histogram[bin]);
      end else if (delivery_histogram[bin] != 0) begin
        $display("HISTOGRAM delivery_latency %0d %0d", bin, delivery_histogram[bin]);
      end
    end
    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
      if (step_histogram[bin] != 0 && bin == HISTOGRAM_BINS - 1) begin
        $display("HISTOGRAM subdivision_step %0d+ %0d", bin, step_histogram[bin]);
      end else if (step_histogram[bin] != 0) begin
        $display("HISTOGRAM subdivision_step %0d %0d", bin, step_histogram[bin]);
      end
    end
    $display("FIGURE delivery_latency_max %0d", delivery_max);
    $display("FIGURE delivery_latency_min %0d", delivery_min);
    $display("FIGURE delivery_jobs %0d", jobs_delivered);
    $display("FIGURE accepted_jobs %0d", jobs_accepted);
    $display("FIGURE accepted_run_max %0d", run_max);
    $display("FIGURE delivery_undelivered %0d", waiting.size());
    $display("FIGURE subdivision_step_max %0d", step_max);
    $display("FIGURE subdivision_step_min %0d", step_min);
    $display("FIGURE subdivision_nodes %0d", nodes_written);
    $display("FIGURE subdivision_open %0d", nodes_open);
    $display("FIGURE monitor_faults %0d", beats_unpaired + tag_mismatches + step_faults + unknown_samples);
    $display("LATENCY %s delivery_latency_max %0d bound %0d", delivery_pass ? "PASS" : "FAIL", delivery_max,
             DELIVERY_BOUND);
    $display("LATENCY %s subdivision_step_max %0d bound %0d", step_pass ? "PASS" : "FAIL", step_max, STEP_BOUND);
  end

endmodule
