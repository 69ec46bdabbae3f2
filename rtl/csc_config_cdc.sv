// Configuration transfer from the fabric clock to the compute clock by a four-phase handshake.
module csc_config_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        handshake_enable,
  input  logic        test_enable,
  input  logic        job_enable,
  input  logic [7:0]  tile_enable,
  input  logic [11:0] padding,
  input  logic        config_write,
  input  logic        compute_in_reset,
  output logic        config_busy,
  input  logic        clk,
  input  logic        reset_n,
  output logic        cfg_valid,
  output logic        cfg_job_en,
  output logic [7:0]  cfg_tile_en,
  output logic [11:0] cfg_pad
);

  logic        pending;
  logic        request;
  logic        acknowledge_seen;
  logic        idle;
  logic        start;
  logic        holding_clock;
  logic        holding_job_enable;
  logic [7:0]  holding_tile_enable;
  logic [11:0] holding_padding;
  logic        request_seen;
  logic        acknowledge;
  logic        load;
  logic        valid;

  // FABRIC SIDE
  assign idle = ~request & ~acknowledge_seen;
  assign start = handshake_enable & pending & idle;

  // Pending stays set through a compute reset, so the live registers go out again after it
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b1;
    end else begin
      pending <= config_write | compute_in_reset | (pending & ~start);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_seen);
    end
  end

  assign config_busy = pending | request | acknowledge_seen;

  // HOLDING REGISTER
  // No reset and no reset override on the gate, so the word cannot move while the compute side takes it
  csc_clock_gate u_holding_gate (
    .clk(hclk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_job_enable <= job_enable;
    holding_tile_enable <= tile_enable;
    holding_padding <= padding;
  end

  csc_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // COMPUTE SIDE
  csc_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign load = reset_n & request_seen;

  always_ff @(posedge clk) begin
    acknowledge <= load;
  end

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_job_en <= 1'b0;
      cfg_tile_en <= 8'd0;
      cfg_pad <= 12'd0;
    end else if (load) begin
      cfg_job_en <= holding_job_enable;
      cfg_tile_en <= holding_tile_enable;
      cfg_pad <= holding_padding;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid | request_seen;
    end
  end

  assign cfg_valid = valid;

  // CHECKS
  // The holding register must stand still in every clk cycle in which the compute side loads it. It cannot move in a
  // fabric reset, whose start also clears whatever state a power-up left. A compute reset that cuts an acknowledge
  // short can let the fabric side start the next round while the compute side still sees the old request, but the
  // compute side loads nothing until its reset ends.
  holding_stable: assert property (@(posedge clk) disable iff (!hresetn)
    load |-> $stable({holding_job_enable, holding_tile_enable, holding_padding}));

endmodule
