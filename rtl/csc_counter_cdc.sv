// Counter snapshot transfer from the compute clock to the fabric clock by a four-phase handshake.
module csc_counter_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         copy_reset_n,
  input  logic         handshake_enable,
  input  logic         test_enable,
  input  logic         snapshot_write,
  output logic         snapshot_busy,
  output logic [191:0] copy,
  input  logic         clk,
  input  logic         reset_n,
  input  logic [191:0] counters
);

  logic         pending;
  logic         request;
  logic         acknowledge_seen;
  logic         idle;
  logic         start;
  logic         capture;
  logic         copy_enable;
  logic         copy_clock;
  logic         request_seen;
  logic         acknowledge;
  logic         load;
  logic         holding_clock;
  logic [191:0] holding;

  // FABRIC SIDE
  assign idle = ~request & ~acknowledge_seen;
  assign start = handshake_enable & pending & idle;
  assign capture = request & acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
    end else begin
      pending <= snapshot_write | (pending & ~start);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_seen);
    end
  end

  assign snapshot_busy = pending | request | acknowledge_seen;

  csc_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // FABRIC COPY
  // Cleared from the registered fabric reset, one cycle behind hresetn, to keep 192 loads off the reset pin's
  // input budget. Reads answer 0 during the reset anyway, and the copy is clear before the first read after it.
  assign copy_enable = capture | ~copy_reset_n;

  csc_clock_gate u_copy_gate (
    .clk(hclk),
    .enable(copy_enable),
    .test_enable(test_enable),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!copy_reset_n) begin
      copy <= 192'd0;
    end else begin
      copy <= holding;
    end
  end

  // COMPUTE SIDE
  csc_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    acknowledge <= reset_n & request_seen;
  end

  // HOLDING REGISTER
  // Loaded once a round, as the acknowledge rises, and never in reset, so the word holds while the fabric takes it
  assign load = reset_n & request_seen & ~acknowledge;

  csc_clock_gate u_holding_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= counters;
  end

  // CHECKS
  // The holding register must stand still through the hclk cycle that ends in the fabric's capture
  holding_stable: assert property (@(posedge hclk) disable iff (!hresetn) capture |-> $stable(holding));

endmodule
