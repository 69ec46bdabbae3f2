// Latency monitors bound into the band and into the loop of every tile.
bind begonia_csc csc_latency_monitor u_latency_monitor (
  .clk              (clk),
  .reset_n          (reset_n),
  .job_ready        (job_ready),
  .job_accepted     (job_accepted),
  .job_accepted_tag (job_accepted_tag),
  .beat0_sent       (beat0_sent),
  .beat_valid       (beat_valid),
  .beat_index       (beat_index),
  .beat_data        (beat_data)
);

bind csc_subdivide csc_step_monitor u_step_monitor (
  .clk                 (clk),
  .reset_n             (reset_n),
  .stack_read_valid    (stack_read_valid),
  .stack_read_context  (stack_read_context),
  .stack_write_valid   (stack_write_valid),
  .stack_write_context (stack_write_context)
);
