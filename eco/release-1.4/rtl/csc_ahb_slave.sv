// AHB-Lite slave with the live configuration registers and the register read mux.
module csc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        job_enable,
  output logic [7:0]  tile_enable,
  output logic [11:0] padding,
  output logic        config_write,
  output logic        snapshot_write,
  input  logic        compute_in_reset,
  input  logic        config_busy,
  input  logic        snapshot_busy,
  input  logic        compute_idle,
  input  logic [31:0] jobs,
  input  logic [31:0] results,
  input  logic [31:0] hits,
  input  logic [31:0] nodes,
  input  logic [31:0] fills,
  input  logic [31:0] conflicts
);

  // REGISTER INDEXES
  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] PAD = 6'd1;
  localparam logic [5:0] SNAP = 6'd2;
  localparam logic [5:0] STATUS = 6'd3;
  localparam logic [5:0] JOBS = 6'd4;
  localparam logic [5:0] RESULTS = 6'd5;
  localparam logic [5:0] HITS = 6'd6;
  localparam logic [5:0] NODES = 6'd7;
  localparam logic [5:0] FILLS = 6'd8;
  localparam logic [5:0] CONFLICTS = 6'd9;

  logic [5:0]  index;
  logic        transfer;
  logic        word_access;
  logic        mapped;
  logic        writable;
  logic        legal;
  logic        read_start;
  logic        write_start;
  logic        error_start;
  logic        write_ctrl;
  logic        write_pad;
  logic        write_snap;
  logic        ready;
  logic        response;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        job_enable_next;
  logic [7:0]  tile_enable_next;
  logic [11:0] padding_next;
  logic [31:0] status_value;

  // ADDRESS PHASE DECODE
  // Decoded from the pins, because an IDLE needs its zero-wait OKAY and a bad transfer its ERROR in the next cycle
  assign index = haddr[7:2];
  assign transfer = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign mapped = index <= CONFLICTS;
  assign writable = index <= SNAP;
  assign legal = word_access & mapped & (writable | ~hwrite);
  assign read_start = transfer & legal & ~hwrite;
  assign write_start = transfer & legal & hwrite;
  assign error_start = transfer & ~legal;

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_pad <= 1'b0;
      write_snap <= 1'b0;
    end else begin
      write_ctrl <= write_start & (index == CTRL);
      write_pad <= write_start & (index == PAD);
      write_snap <= write_start & (index == SNAP);
    end
  end

  // ERROR RESPONSE
  // Ready falls only in the first ERROR cycle, and the response stays up through the second
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready <= 1'b1;
      response <= 1'b0;
    end else begin
      ready <= ~error_start;
      response <= error_start | ~ready;
    end
  end

  assign hreadyout = ready;
  assign hresp = response;

  // LIVE CONFIGURATION
  // hwdata is taken from the pins at the end of the write's data phase
  assign job_enable_next = write_ctrl ? hwdata[0] : job_enable;
  assign tile_enable_next = write_ctrl ? hwdata[15:8] : tile_enable;
  assign padding_next = write_pad ? hwdata[11:0] : padding;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      job_enable <= 1'b0;
      tile_enable <= 8'hff;
      padding <= 12'd0;
    end else begin
      job_enable <= job_enable_next;
      tile_enable <= tile_enable_next;
      padding <= padding_next;
    end
  end

  assign config_write = write_ctrl | write_pad;
  assign snapshot_write = write_snap & hwdata[0];

  // READ MUX
  // A read right behind a write sees the written value, and a status read sees the round that the write starts
  assign status_value = {28'd0, compute_idle, snapshot_busy | snapshot_write, config_busy | config_write, compute_in_reset};

  always_comb begin
    case (index)
      CTRL: read_value = {16'd0, tile_enable_next, 7'd0, job_enable_next};
      PAD: read_value = {20'd0, padding_next};
      STATUS: read_value = status_value;
      JOBS: read_value = jobs;
      RESULTS: read_value = results;
      HITS: read_value = hits;
      NODES: read_value = nodes;
      FILLS: read_value = fills;
      CONFLICTS: read_value = conflicts;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_data <= 32'd0;
    end else if (read_start) begin
      read_data <= read_value;
    end else begin
      read_data <= 32'd0;
    end
  end

  assign hrdata = read_data;

endmodule
