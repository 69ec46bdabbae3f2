// One curve bank: three 256 x 128 macros that hold words 0, 1 and 2 of a segment.
module csc_curve_bank
  import csc_pkg::*;
(
  input  logic              clk,
  input  logic              read,
  input  logic              write,
  input  logic [7:0]        read_row,
  input  logic [7:0]        write_row,
  input  logic [SEG_W-1:0]  write_data,
  output logic [SEG_W-1:0]  read_data
);

  logic       enable;
  logic [7:0] row;

  // A commit writes all three macros in one cycle.
  assign enable = read | write;
  assign row = read ? read_row : write_row;

  csc_sram_256x128 u_word0 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  csc_sram_256x128 u_word1 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

  csc_sram_256x128 u_word2 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (write_data[383:256]),
    .read_data  (read_data[383:256])
  );

endmodule
