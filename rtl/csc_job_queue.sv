// Job queue: a 64-entry FIFO of 256-bit jobs in four register file macros.
module csc_job_queue
  import csc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // from the input register
  input  logic             in_valid,
  input  logic [JOB_W-1:0] in_data,

  // occupancy and queue head
  output logic [6:0]       stored,
  output logic             head_valid,
  output logic [JOB_W-1:0] head_data,
  input  logic             job_grant
);

  logic [5:0] write_pointer_q;
  logic [5:0] read_pointer_q;
  logic [6:0] stored_kept;
  logic [6:0] stored_taken;
  logic [5:0] read_pointer_next;
  logic [5:0] read_address;
  logic       read_enable;

  // READ SELECT
  // The head is read again at every edge while it waits, since a macro output
  // is unknown after an idle cycle. Only entries written at an earlier edge are
  // read, so no address is read and written in one cycle.
  assign read_address = job_grant ? read_pointer_next : read_pointer_q;
  assign read_enable = job_grant ? stored >= 7'd2 : stored >= 7'd1;

  // POINTERS
  // The grant comes late, so it only selects between values formed ahead.
  assign stored_kept = stored + {6'd0, in_valid};
  assign stored_taken = stored_kept - 7'd1;
  assign read_pointer_next = read_pointer_q + 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      stored <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {5'd0, in_valid};
      read_pointer_q <= job_grant ? read_pointer_next : read_pointer_q;
      stored <= job_grant ? stored_taken : stored_kept;
      head_valid <= read_enable;
    end
  end

  // MACROS
  csc_rf_64x64 u_rf0 (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer_q),
    .write_data    (in_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[63:0])
  );

  csc_rf_64x64 u_rf1 (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer_q),
    .write_data    (in_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[127:64])
  );

  csc_rf_64x64 u_rf2 (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer_q),
    .write_data    (in_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[191:128])
  );

  csc_rf_64x64 u_rf3 (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer_q),
    .write_data    (in_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[255:192])
  );

endmodule
