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

  logic [3:0] select_q;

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

  // PORT FREE
  // The port takes a new job at the edge that registers the select of beat 3.
  // Kept in its own register, away from the select lines' fan-out, because it
  // starts the dispatch decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_free <= 1'b1;
    end else if (start) begin
      port_free <= 1'b0;
    end else begin
      port_free <= ~beat_valid | beat_index[1];
    end
  end

  // DATA SELECT
  // One-hot copies of the beat number drive the select, so the index bits
  // that go to the tile carry no select load.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= 4'd0;
    end else if (start) begin
      select_q <= 4'b0001;
    end else begin
      select_q <= {select_q[2:0], 1'b0};
    end
  end

  assign beat_data = ({BEAT_W{select_q[0]}} & bus_beat0)
                   | ({BEAT_W{select_q[1]}} & bus_beat1)
                   | ({BEAT_W{select_q[2]}} & bus_beat2)
                   | ({BEAT_W{select_q[3]}} & bus_beat3);

endmodule
