// West job port: input register, job count and the registered job_ready.
module csc_job_port
  import csc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_now_n,
  input  logic             test_enable,

  // job link pins
  input  logic             job_valid,
  input  logic [JOB_W-1:0] job_data,
  output logic             job_ready,

  // configuration
  input  logic             cfg_valid,
  input  logic             cfg_job_en,

  // to the queue
  output logic             in_valid,
  output logic [JOB_W-1:0] in_data,

  // queue occupancy and dispatch of its head
  input  logic [6:0]       queue_stored,
  input  logic             job_grant,

  // latency monitor
  output logic             job_accepted,
  output logic [TAG_W-1:0] job_accepted_tag
);

  logic       ready_q;
  logic [6:0] count;
  logic       ready_d;
  logic       data_clk;

  // ACCEPTANCE
  // Only the pin is forced low at once by the reset. The block accepts from
  // the registered ready, so the asynchronous assertion reaches no register
  // or clock gate enable. A job taken while the pin is already low is cleared
  // by the synchronous reset before it can be dispatched.
  assign job_ready = ready_q & reset_now_n;
  assign job_accepted = job_valid & ready_q;
  assign job_accepted_tag = job_data[TAG_LSB +: TAG_W];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= job_accepted;
    end
  end

  csc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (job_accepted | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= job_data;
  end

  // JOB COUNT
  // Jobs from acceptance to dispatch, input register included.
  assign count = queue_stored + {6'd0, in_valid};

  // READY
  // High while two more jobs fit into the 64 entries. The pin and the grant
  // only select among compares of registered counts.
  always_comb begin
    case ({job_accepted, job_grant})
      2'b10:   ready_d = count <= 7'd61;
      2'b01:   ready_d = count <= 7'd63;
      default: ready_d = count <= 7'd62;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d & cfg_valid & cfg_job_en;
    end
  end

endmodule
