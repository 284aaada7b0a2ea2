// ============================================================================
// conv_tail_axi_read.sv : AXI4 read address arbiter and read data router
// ============================================================================
module conv_tail_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [13:0]  window,
  input  logic [13:0]  job_window,

  // Tail sample reads
  input  logic         tout_valid,
  input  logic [21:0]  tout_address,
  output logic         tout_grant,
  output logic         tout_return_valid,
  output logic [127:0] tout_return_data,

  // Stream A bursts (input ring, delay line, spectrum)
  input  logic         a_valid,
  input  logic [21:0]  a_address,
  input  logic [3:0]   a_length,
  input  logic         a_skip_first,
  input  logic         a_skip_last,
  input  logic [2:0]   a_id,
  output logic         a_grant,
  output logic         a_write_valid,
  output logic         a_write_low,
  output logic         a_write_high,

  // Stream B bursts (filter spectra)
  input  logic         b_valid,
  input  logic [21:0]  b_address,
  input  logic [3:0]   b_length,
  input  logic         b_skip_first,
  input  logic         b_skip_last,
  input  logic [2:0]   b_id,
  output logic         b_grant,
  output logic         b_write_valid,
  output logic         b_write_low,
  output logic         b_write_high,

  // Read data shared by both streams
  output logic [127:0] write_data,

  // AXI4 read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         error
);

  localparam logic [3:0] ID_FILTER = 4'd0;
  localparam logic [3:0] ID_TAIL   = 4'd4;

  // ==========================================================================
  // Address arbitration
  // ==========================================================================
  logic        slice_ready;
  logic        a_info_full;
  logic        b_info_full;
  logic        a_ok;
  logic        b_ok;
  logic        prefer_b;
  logic        any_grant;
  logic [3:0]  request_id;
  logic [13:0] request_window;
  logic [21:0] request_address;
  logic [3:0]  request_length;
  logic [43:0] slice_out;

  // Tail sample reads first, then the two streams in turn
  assign a_ok       = a_valid && !a_info_full;
  assign b_ok       = b_valid && !b_info_full;
  assign tout_grant = slice_ready && tout_valid;
  assign a_grant    = slice_ready && !tout_valid && a_ok && (!b_ok || !prefer_b);
  assign b_grant    = slice_ready && !tout_valid && b_ok && (!a_ok || prefer_b);
  assign any_grant  = tout_grant || a_grant || b_grant;

  // Tail sample reads serve the enabled channels and take the live window.
  // Job reads take their job's window. The window enters the slice with the
  // address, because DRAM_BASE may be written while a read waits for
  // ARREADY and ARADDR must then hold.
  always_comb begin
    if (tout_valid) begin
      request_id      = ID_TAIL;
      request_window  = window;
      request_address = tout_address;
      request_length  = 4'd0;
    end else if (a_grant) begin
      request_id      = {1'b0, a_id};
      request_window  = job_window;
      request_address = a_address;
      request_length  = a_length;
    end else begin
      request_id      = {1'b0, b_id};
      request_window  = job_window;
      request_address = b_address;
      request_length  = b_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_b <= 1'b0;
    else if (a_grant)
      prefer_b <= 1'b1;
    else if (b_grant)
      prefer_b <= 1'b0;
  end

  conv_tail_skid #(.WIDTH(44)) u_address_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (any_grant),
    .in_ready  (slice_ready),
    .in_data   ({request_window, request_id, request_length, request_address}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (slice_out)
  );

  assign m_axi_arid    = slice_out[29:26];
  assign m_axi_arlen   = {4'd0, slice_out[25:22]};
  assign m_axi_araddr  = {slice_out[43:30], slice_out[21:0], 4'd0};
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;

  // ==========================================================================
  // Burst information per stream
  // ==========================================================================
  logic [1:0] a_info;
  logic [1:0] b_info;
  logic       a_info_pop;
  logic       b_info_pop;
  logic       a_info_empty;
  logic       b_info_empty;
  logic [5:0] unused_a_info_count;
  logic [5:0] unused_b_info_count;

  conv_tail_fifo #(.WIDTH(2), .DEPTH_BITS(5)) u_a_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (a_grant),
    .push_data ({a_skip_first, a_skip_last}),
    .pop       (a_info_pop),
    .head      (a_info),
    .empty     (a_info_empty),
    .full      (a_info_full),
    .count     (unused_a_info_count)
  );

  conv_tail_fifo #(.WIDTH(2), .DEPTH_BITS(5)) u_b_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (b_grant),
    .push_data ({b_skip_first, b_skip_last}),
    .pop       (b_info_pop),
    .head      (b_info),
    .empty     (b_info_empty),
    .full      (b_info_full),
    .count     (unused_b_info_count)
  );

  // ==========================================================================
  // Read data capture
  // ==========================================================================
  logic         ready;
  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [127:0] beat_data;
  logic [1:0]   beat_response;
  logic         beat_last;

  // Every burst has its space reserved before issue, so RREADY stays high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready      <= 1'b1;
      beat_valid <= m_axi_rvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id       <= m_axi_rid;
    beat_data     <= m_axi_rdata;
    beat_response <= m_axi_rresp;
    beat_last     <= m_axi_rlast;
  end

  assign m_axi_rready = ready;

  // ==========================================================================
  // Routing by ID
  // ==========================================================================
  logic beat_a;
  logic beat_b;
  logic beat_tout;
  logic a_first;
  logic b_first;

  assign beat_b    = beat_valid && (beat_id == ID_FILTER) && !b_info_empty;
  assign beat_a    = beat_valid && (beat_id >= 4'd1) && (beat_id <= 4'd3) && !a_info_empty;
  assign beat_tout = beat_valid && (beat_id == ID_TAIL);

  assign a_write_valid = beat_a;
  assign a_write_low   = !(a_first && a_info[1]);
  assign a_write_high  = !(beat_last && a_info[0]);
  assign a_info_pop    = beat_a && beat_last;

  assign b_write_valid = beat_b;
  assign b_write_low   = !(b_first && b_info[1]);
  assign b_write_high  = !(beat_last && b_info[0]);
  assign b_info_pop    = beat_b && beat_last;

  assign write_data        = beat_data;
  assign tout_return_valid = beat_tout;
  assign tout_return_data  = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_first <= 1'b1;
      b_first <= 1'b1;
      error   <= 1'b0;
    end else begin
      if (beat_a)
        a_first <= beat_last;
      if (beat_b)
        b_first <= beat_last;
      error <= beat_valid && ((beat_response != 2'd0) || !(beat_a || beat_b || beat_tout));
    end
  end

endmodule
