// Simulation model of the ASAP7 integrated clock gate, for the tile testbench.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The latch is written as an event block with a nonblocking load, so that
  // it closes at the rising edge before any register behind it samples.
  logic enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
