// Probe of what a force reaches: a cell's own input pin, and the bench's fault sites.
`timescale 1ns/1ps

module force_probe_tb;

  logic a = 1'b1;
  logic b = 1'b1;
  logic clk = 1'b0;
  wire first_y;
  wire second_y;
  wire third_y;
  wire [0:0] scan_out;
  wire plain_first_y;
  wire plain_second_y;
  wire plain_third_y;

  // The bench's copy with its fault wires, and the netlist as written.
  probe core (
    .a         (a),
    .b         (b),
    .clk       (clk),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out),
    .first_y   (first_y),
    .second_y  (second_y),
    .third_y   (third_y)
  );

  probe_plain plain (
    .a         (a),
    .b         (b),
    .clk       (clk),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (1'b0),
    .scan_out  (),
    .first_y   (plain_first_y),
    .second_y  (plain_second_y),
    .third_y   (plain_third_y)
  );

  `include "atpg_faults.svh"

  // The bench's input pin fault on its copy. The bad build forces the pin itself on the netlist as
  // written, as a plain force would, and reads that netlist's outputs.
`ifdef PROBE_PIN_FORCE
  wire [2:0] observed = {plain_first_y, plain_second_y, plain_third_y};
`else
  wire [2:0] observed = {first_y, second_y, third_y};
`endif

  task automatic pin_fault();
`ifdef PROBE_PIN_FORCE
    force plain.first.A = 1'b0;
`else
    fault_apply(0);
`endif
  endtask

  task automatic pin_fault_off();
`ifdef PROBE_PIN_FORCE
    release plain.first.A;
`else
    fault_remove(0);
`endif
  endtask

  initial begin
    int failed;
    failed = 0;
    #1;
    if ({first_y, second_y, third_y} !== 3'b110) begin
      $error("FORCE PROBE FAIL: the good circuit gives %b%b%b", first_y, second_y, third_y);
      failed++;
    end

    // A force on a cell's own input pin
    force plain.first.A = 1'b0;
    #1;
    $display("FORCE PROBE: a force on a cell's input pin %s the other loads of its net (second %b, third %b)",
             plain_second_y === 1'b0 ? "reaches" : "does not reach", plain_second_y, plain_third_y);
    release plain.first.A;
    #1;

    // Input pin fault: that pin alone
    pin_fault();
    #1;
    if (observed !== 3'b010) begin
      $display("FORCE PROBE FAIL: first/A stuck at 0 gives first %b second %b third %b, not 0 1 0", observed[2],
               observed[1], observed[0]);
      failed++;
    end
    pin_fault_off();
    #1;

    // Output pin fault: the whole net
    fault_apply(1);
    #1;
    if ({first_y, second_y, third_y} !== 3'b001) begin
      $display("FORCE PROBE FAIL: driver/Y stuck at 0 gives first %b second %b third %b, not 0 0 1", first_y,
               second_y, third_y);
      failed++;
    end
    fault_remove(1);
    #1;
    if ({first_y, second_y, third_y} !== 3'b110) begin
      $display("FORCE PROBE FAIL: the circuit does not return after the faults are removed");
      failed++;
    end

    if (failed != 0) begin
      $fatal(1, "FORCE PROBE FAIL");
    end
    $display("FORCE PROBE PASS: an input pin fault reaches its pin alone, an output pin fault its whole net");
    $finish;
  end

endmodule
