// Testbench of csc_event_counter against a plain 32-bit sum, across the carry between its halves.
`timescale 1ps/1ps

module csc_event_counter_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        single_step = 1'b0;
  logic [3:0]  wide_step = 4'd0;
  logic [31:0] single_count;
  logic [31:0] wide_count;
  logic [31:0] single_model = 32'd0;
  logic [31:0] wide_model = 32'd0;
  int          errors = 0;
  int          boundaries = 0;

  csc_event_counter #(.STEP_W(1)) u_single (
    .clk(clk),
    .reset_n(reset_n),
    .step(single_step),
    .count(single_count)
  );

  csc_event_counter #(.STEP_W(4)) u_wide (
    .clk(clk),
    .reset_n(reset_n),
    .step(wide_step),
    .count(wide_count)
  );

  initial begin
    forever begin
      #625;
      clk = ~clk;
    end
  end

  // REFERENCE
  always @(posedge clk) begin
    if (!reset_n) begin
      single_model <= 32'd0;
      wide_model <= 32'd0;
    end else begin
      single_model <= single_model + 32'(single_step);
      wide_model <= wide_model + 32'(wide_step);
    end
  end

  // STIMULUS AND CHECK
  // Mostly full steps, so both counters pass several 16-bit boundaries, with a reset in the middle
  initial begin
    repeat (3) begin
      @(posedge clk);
    end
    #10;
    reset_n = 1'b1;
    for (int cycle = 0; cycle < 300000; cycle++) begin
      @(posedge clk);
      #10;
      if (single_count !== single_model || wide_count !== wide_model) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR cycle %0d: counts %h %h, expected %h %h", cycle, single_count, wide_count, single_model,
                   wide_model);
        end
      end
      if (single_count[15:0] == 16'd0 && single_count[31:16] != 16'd0 && single_step == 1'b0) begin
        boundaries++;
      end
      single_step = $urandom_range(0, 15) != 0;
      wide_step = $urandom_range(0, 3) == 0 ? 4'($urandom_range(0, 15)) : 4'd15;
      reset_n = cycle != 150000;
    end
    if (wide_count[31:16] < 16'd3 || single_count[31:16] == 16'd0) begin
      errors++;
      $display("ERROR the counters did not cross the halves often enough: %h %h", single_count, wide_count);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("csc_event_counter bench failed");
    end
    $finish;
  end

endmodule
