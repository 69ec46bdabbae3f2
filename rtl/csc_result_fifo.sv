// Four-entry result FIFO of one tile, one entry for each of its result credits.
module csc_result_fifo
  import csc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  // tile result port
  input  logic                result_valid,
  input  logic [RESULT_W-1:0] result_data,
  output logic                result_credit,

  // FIFO head
  output logic                head_valid,
  output logic [RESULT_W-1:0] head_data,
  input  logic                pop
);

  logic [1:0]          write_pointer_q;
  logic [1:0]          read_pointer_q;
  logic [2:0]          count_q;
  logic [2:0]          count_kept;
  logic [2:0]          count_taken;
  logic [1:0]          read_pointer_next;
  logic [3:0]          entry_load;
  logic [3:0]          entry_clk;
  logic [RESULT_W-1:0] entry0_q;
  logic [RESULT_W-1:0] entry1_q;
  logic [RESULT_W-1:0] entry2_q;
  logic [RESULT_W-1:0] entry3_q;

  // POINTERS
  // The tile sends only while it holds a credit, so the FIFO never overflows.
  // The pop comes late from the merge, so it only selects between values
  // formed ahead.
  assign count_kept = count_q + {2'd0, result_valid};
  assign count_taken = count_kept - 3'd1;
  assign read_pointer_next = read_pointer_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
      result_credit <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, result_valid};
      read_pointer_q <= pop ? read_pointer_next : read_pointer_q;
      count_q <= pop ? count_taken : count_kept;
      result_credit <= pop;
    end
  end

  assign head_valid = count_q != 3'd0;

  always_comb begin
    case (read_pointer_q)
      2'd0:    head_data = entry0_q;
      2'd1:    head_data = entry1_q;
      2'd2:    head_data = entry2_q;
      default: head_data = entry3_q;
    endcase
  end

  // ENTRIES
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_load[i] = result_valid & (write_pointer_q == 2'(i));
    end
  end

  csc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0] | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk[0])
  );

  csc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1] | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk[1])
  );

  csc_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (entry_load[2] | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk[2])
  );

  csc_clock_gate u_entry3_gate (
    .clk         (clk),
    .enable      (entry_load[3] | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk[3])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_q <= result_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_q <= result_data;
  end

  always_ff @(posedge entry_clk[2]) begin
    entry2_q <= result_data;
  end

  always_ff @(posedge entry_clk[3]) begin
    entry3_q <= result_data;
  end

endmodule
