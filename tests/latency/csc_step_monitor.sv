// Subdivision step monitor, bound into the loop of every tile.
module csc_step_monitor
  import csc_pkg::*;
  import csc_latency_pkg::*;
#(
  localparam int CONTEXTS = JOBS_PER_TILE,
  localparam int CONTEXT_W = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input logic clk,
  input logic reset_n,
  input logic stack_read_valid,
  input logic [CONTEXT_W-1:0] stack_read_context,
  input logic stack_write_valid,
  input logic [CONTEXT_W-1:0] stack_write_context
);

  longint unsigned edge_number = 0;
  longint unsigned read_edge [CONTEXTS];
  bit node_open [CONTEXTS];

  // STEP
  // A node is read in the cycle before the edge that samples the read, and
  // its children are in the stack from the edge that samples the write. The
  // step counts both ends, so a read in cycle c whose children can be read
  // in cycle c + 4 gives 4. Reads are taken before write backs, so a read of
  // a context in the cycle of its own write back is a fault.
  always @(posedge clk) begin
    int step;
    int context_index;

    edge_number++;

    if (reset_n !== 1'b1) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (node_open[i]) begin
          nodes_open--;
          nodes_lost_in_reset++;
        end
        node_open[i] = 1'b0;
      end
    end else begin

      // read
      if ($isunknown(stack_read_valid) || (stack_read_valid && $isunknown(stack_read_context))) begin
        unknown_samples++;
        report_fault($sformatf("%m: stack read unknown at edge %0d", edge_number));
      end else if (stack_read_valid) begin
        context_index = int'(stack_read_context);
        if (context_index >= CONTEXTS) begin
          step_faults++;
          report_fault($sformatf("%m: read of context %0d at edge %0d", context_index, edge_number));
        end else if (node_open[context_index]) begin
          step_faults++;
          report_fault($sformatf("%m: context %0d read again at edge %0d before its write back", context_index,
                                 edge_number));
        end else begin
          node_open[context_index] = 1'b1;
          read_edge[context_index] = edge_number;
          nodes_open++;
          nodes_read++;
        end
      end

      // write back
      if ($isunknown(stack_write_valid) || (stack_write_valid && $isunknown(stack_write_context))) begin
        unknown_samples++;
        report_fault($sformatf("%m: stack write unknown at edge %0d", edge_number));
      end else if (stack_write_valid) begin
        context_index = int'(stack_write_context);
        if (context_index >= CONTEXTS || !node_open[context_index]) begin
          step_faults++;
          report_fault($sformatf("%m: context %0d written back at edge %0d without a node read", context_index,
                                 edge_number));
        end else begin
          step = int'(edge_number - read_edge[context_index]) + 1;
          node_open[context_index] = 1'b0;
          nodes_open--;
          nodes_written++;
          step_histogram[histogram_bin(step)]++;
          if (nodes_written == 1 || step > step_max) step_max = step;
          if (nodes_written == 1 || step < step_min) step_min = step;
        end
      end
    end
  end

endmodule
