// Curve banks with the arbitration between job reads and segment commits.
module csc_bank_array
  import csc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // job at the queue head
  input  logic                  job_request,
  input  logic [SEG_ADDR_W-1:0] job_address,
  output logic                  job_grant,

  // commit register and a word 2 that has waited behind it
  input  logic                  commit_valid,
  input  logic [SEG_ADDR_W-1:0] commit_address,
  input  logic [SEG_W-1:0]      commit_data,
  output logic                  commit_write,
  input  logic                  pending_valid,
  input  logic [SEG_ADDR_W-1:0] pending_address,

  // segment read at the last edge
  output logic                  read_valid,
  output logic [SEG_W-1:0]      read_data,

  // events
  output logic                  fill_event,
  output logic                  conflict_event
);

  logic [2:0]       wait_q;
  logic             commit_forced;
  logic             same_bank;
  logic             same_segment;
  logic             pending_segment;
  logic             commit_first;
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [1:0]       read_bank_q;
  logic [SEG_W-1:0] bank_data [4];
  logic [SEG_W-1:0] west_data;
  logic [SEG_W-1:0] east_data;

  // ARBITRATION
  // A job read goes before a commit to its bank, unless the commit has lost
  // four times or holds the job's segment. A word 2 that has waited two
  // edges behind the commit register also holds the job back, so a job
  // accepted at or after that word 2 still sees its segment.
  assign commit_forced = wait_q == 3'd4;
  assign same_bank = commit_valid & (commit_address[1:0] == job_address[1:0]);
  assign same_segment = same_bank & (commit_address[SEG_ADDR_W-1:2] == job_address[SEG_ADDR_W-1:2]);
  assign pending_segment = pending_valid & (pending_address == job_address);
  assign commit_first = same_segment | (same_bank & commit_forced);
  assign job_grant = job_request & ~commit_first & ~pending_segment;

  // No commit writes while reset_n is low. The fill port's pin falls at once
  // with rst_n, but its input register takes words until reset_n lands, and
  // none of them may reach a bank.
  assign commit_write = commit_valid & ~(job_grant & same_bank) & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_q <= 3'd0;
    end else if (commit_write) begin
      wait_q <= 3'd0;
    end else if (commit_valid) begin
      wait_q <= wait_q + 3'd1;
    end
  end

  // BANK ENABLES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = job_grant & (job_address[1:0] == 2'(b));
      bank_write[b] = commit_write & (commit_address[1:0] == 2'(b));
    end
  end

  // BANKS
  csc_curve_bank u_bank0 (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .read_row   (job_address[SEG_ADDR_W-1:2]),
    .write_row  (commit_address[SEG_ADDR_W-1:2]),
    .write_data (commit_data),
    .read_data  (bank_data[0])
  );

  csc_curve_bank u_bank1 (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .read_row   (job_address[SEG_ADDR_W-1:2]),
    .write_row  (commit_address[SEG_ADDR_W-1:2]),
    .write_data (commit_data),
    .read_data  (bank_data[1])
  );

  csc_curve_bank u_bank2 (
    .clk        (clk),
    .read       (bank_read[2]),
    .write      (bank_write[2]),
    .read_row   (job_address[SEG_ADDR_W-1:2]),
    .write_row  (commit_address[SEG_ADDR_W-1:2]),
    .write_data (commit_data),
    .read_data  (bank_data[2])
  );

  csc_curve_bank u_bank3 (
    .clk        (clk),
    .read       (bank_read[3]),
    .write      (bank_write[3]),
    .read_row   (job_address[SEG_ADDR_W-1:2]),
    .write_row  (commit_address[SEG_ADDR_W-1:2]),
    .write_data (commit_data),
    .read_data  (bank_data[3])
  );

  // READ SELECT
  // Banks 0 and 1, and 2 and 3, are selected beside their own pair first, so
  // only one segment a side runs to the centre.
  always_ff @(posedge clk) begin
    if (job_grant) begin
      read_bank_q <= job_address[1:0];
    end
  end

  assign west_data = read_bank_q[0] ? bank_data[1] : bank_data[0];
  assign east_data = read_bank_q[0] ? bank_data[3] : bank_data[2];
  assign read_data = read_bank_q[1] ? east_data : west_data;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      fill_event <= 1'b0;
      conflict_event <= 1'b0;
    end else begin
      read_valid <= job_grant;
      fill_event <= commit_write;
      conflict_event <= job_request & ~job_grant;
    end
  end

endmodule
