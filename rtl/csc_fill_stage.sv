// East fill port: input register, word staging and the commit register.
module csc_fill_stage
  import csc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  reset_now_n,
  input  logic                  test_enable,

  // fill link pins
  input  logic                  fill_valid,
  input  logic [SEG_ADDR_W-1:0] fill_addr,
  input  logic [1:0]            fill_word,
  input  logic [WORD_W-1:0]     fill_data,
  output logic                  fill_ready,

  input  logic                  cfg_valid,

  // commit register to the banks
  output logic                  commit_valid,
  output logic [SEG_ADDR_W-1:0] commit_address,
  output logic [SEG_W-1:0]      commit_data,
  input  logic                  commit_write,

  // word 2 that will commit and has waited two edges in the input register
  output logic                  pending_valid,
  output logic [SEG_ADDR_W-1:0] pending_address
);

  logic                  ready_q;
  logic                  fill_accepted;
  logic                  input_valid_q;
  logic [SEG_ADDR_W-1:0] input_address_q;
  logic [1:0]            input_word_q;
  logic [WORD_W-1:0]     input_data_q;
  logic                  input_clk;
  logic                  stage0_valid_q;
  logic                  stage1_valid_q;
  logic [SEG_ADDR_W-1:0] stage_address_q;
  logic [WORD_W-1:0]     stage0_data_q;
  logic [WORD_W-1:0]     stage1_data_q;
  logic                  stage0_clk;
  logic                  stage1_clk;
  logic                  commit_clk;
  logic                  address_match;
  logic                  word0_in;
  logic                  word1_in;
  logic                  word2_in;
  logic                  word2_commits;
  logic                  word2_stuck;
  logic                  word2_waited_one_q;
  logic                  word2_waited_two_q;
  logic                  stage0_load;
  logic                  stage1_load;
  logic                  commit_load;
  logic                  commit_full_bound;
  logic                  next_holds_word2;
  logic                  ready_d;

  // ACCEPTANCE
  // Only the pin is forced low at once by the reset. The block accepts from
  // the registered ready, so the asynchronous assertion reaches no register
  // or clock gate enable. A word taken while the pin is already low could
  // write a bank two edges later at the earliest, and the banks take no
  // write while reset_n is low.
  assign fill_ready = ready_q & reset_now_n;
  assign fill_accepted = fill_valid & ready_q;

  // INPUT REGISTER
  // A word 2 that commits stays here while the commit register is full.
  assign word0_in = input_valid_q & (input_word_q == 2'd0);
  assign word1_in = input_valid_q & (input_word_q == 2'd1);
  assign word2_in = input_valid_q & (input_word_q == 2'd2);
  assign word2_stuck = word2_commits & commit_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= fill_accepted | word2_stuck;
    end
  end

  csc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fill_accepted | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_address_q <= fill_addr;
    input_word_q <= fill_word;
    input_data_q <= fill_data;
  end

  // STAGING
  assign address_match = input_address_q == stage_address_q;
  assign stage0_load = word0_in;
  assign stage1_load = word1_in & stage0_valid_q & address_match;
  assign word2_commits = word2_in & stage0_valid_q & stage1_valid_q & address_match;
  assign commit_load = word2_commits & ~commit_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
    end else if (stage0_load) begin
      stage0_valid_q <= 1'b1;
      stage1_valid_q <= 1'b0;
    end else if (stage1_load) begin
      stage1_valid_q <= 1'b1;
    end else if (commit_load) begin
      stage0_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
    end
  end

  csc_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage_address_q <= input_address_q;
    stage0_data_q <= input_data_q;
  end

  csc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data_q <= input_data_q;
  end

  // WORD 2 WAIT
  // A job accepted at or after a word 2's edge is at the queue head two edges
  // later at the earliest, so only a word 2 that has waited here for two
  // edges can hold back a job that must see its segment. A word 2 that waited
  // at both edges is still here and still commits, since ready stays low
  // while one waits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word2_waited_one_q <= 1'b0;
      word2_waited_two_q <= 1'b0;
    end else begin
      word2_waited_one_q <= word2_stuck;
      word2_waited_two_q <= word2_stuck & word2_waited_one_q;
    end
  end

  assign pending_valid = word2_waited_two_q;
  assign pending_address = input_address_q;

  // COMMIT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid <= 1'b0;
    end else if (commit_load) begin
      commit_valid <= 1'b1;
    end else if (commit_write) begin
      commit_valid <= 1'b0;
    end
  end

  csc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_load | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_address <= input_address_q;
    commit_data <= {input_data_q, stage1_data_q, stage0_data_q};
  end

  // READY
  // Low when the input register may hold a word 2 after this edge while the
  // commit register may still be full. The bound ignores a write at this
  // edge, which keeps the bank arbitration off this path and costs at most a
  // cycle of ready.
  assign commit_full_bound = commit_valid | commit_load;
  assign next_holds_word2 = fill_accepted ? fill_word == 2'd2 : word2_stuck;
  assign ready_d = ~(next_holds_word2 & commit_full_bound);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d & cfg_valid;
    end
  end

endmodule
