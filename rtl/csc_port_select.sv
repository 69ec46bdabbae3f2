// Beat select of one tile port, placed at the tile's edge of the band.
module csc_port_select
  import csc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              start,

  // broadcast bus
  input  logic [BEAT_W-1:0] bus_beat0,
  input  logic [BEAT_W-1:0] bus_beat1,
  input  logic [BEAT_W-1:0] bus_beat2,
  input  logic [BEAT_W-1:0] bus_beat3,

  // tile port
  output logic              beat_valid,
  output logic [1:0]        beat_index,
  output logic [BEAT_W-1:0] beat_data,

  output logic              port_free
);

  // SELECT LINES
  // Only the select lines are registered here. The data goes from the bus
  // through the select into the tile's input register in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else if (start) begin
      beat_valid <= 1'b1;
      beat_index <= 2'd0;
    end else if (beat_valid) begin
      beat_valid <= beat_index != 2'd3;
      beat_index <= beat_index + 2'd1;
    end
  end

  assign port_free = ~beat_valid | (beat_index == 2'd3);

  // DATA SELECT
  always_comb begin
    case (beat_index)
      2'd0:    beat_data = bus_beat0;
      2'd1:    beat_data = bus_beat1;
      2'd2:    beat_data = bus_beat2;
      default: beat_data = bus_beat3;
    endcase
  end

endmodule
