// ============================================================================
// conv_tail_axi_write.sv : AXI4 write queue and write scoreboard
// ============================================================================
module conv_tail_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [13:0]  window,
  input  logic [13:0]  job_window,

  // Sample beats, always full strobes
  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic [21:0]  sample_address,
  input  logic [127:0] sample_data,

  // Job writes. A half write stores one 8-byte value in the half that
  // half_high selects.
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_id,
  input  logic [21:0]  job_address,
  input  logic         job_half,
  input  logic         half_high,
  input  logic [127:0] job_data,

  // Scoreboard
  output logic [11:0]  input_queued,
  output logic [11:0]  input_done,
  output logic         delay_idle,
  output logic         spectrum_idle,
  output logic         tail_idle,

  // AXI4 write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic         error,

  // Write counts, for the idle status
  output logic [7:0]   data_count,
  output logic [6:0]   outstanding
);

  localparam logic [2:0] ID_INPUT    = 3'd1;
  localparam logic [2:0] ID_DELAY    = 3'd2;
  localparam logic [2:0] ID_SPECTRUM = 3'd3;
  localparam logic [2:0] ID_TAIL     = 3'd4;

  // ==========================================================================
  // Queue entry
  // ==========================================================================
  logic         unused_address_full;
  logic [6:0]   address_count;
  logic [7:0]   data_write_pointer;
  logic [7:0]   data_read_pointer;
  logic         data_issue;
  logic         address_issue;
  logic         push;
  logic         push_sample;
  logic [2:0]   push_id;
  logic [21:0]  push_address;
  logic         push_half;
  logic         push_high;
  logic [127:0] push_data;
  logic         job_room;

  // Sample beats cannot wait for long, so job writes take at most 8 of the
  // 64 address entries and leave the rest to samples during a write stall.
  // Both readies are registered from the counts and this cycle's push;
  // leaving out the pops makes them late by a cycle at worst.
  assign job_ready   = job_room && !sample_valid;
  assign push_sample = sample_valid && sample_ready;
  assign push        = push_sample || (job_valid && job_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count   <= '0;
      sample_ready <= 1'b0;
      job_room     <= 1'b0;
    end else begin
      data_count   <= data_count + {7'd0, push} - {7'd0, data_issue};
      sample_ready <= push ? ((address_count < 7'd63) && (data_count < 8'd127)) :
                             ((address_count < 7'd64) && (data_count < 8'd128));
      job_room     <= push ? ((address_count < 7'd7) && (data_count < 8'd125)) :
                             ((address_count < 7'd8) && (data_count < 8'd126));
    end
  end

  assign push_id      = push_sample ? ID_INPUT : job_id;
  assign push_address = push_sample ? sample_address : job_address;
  assign push_half    = !push_sample && job_half;
  assign push_high    = !push_sample && half_high;
  assign push_data    = push_sample ? sample_data : job_data;

  // ==========================================================================
  // Address queue
  // ==========================================================================
  logic [26:0] address_head;
  logic        address_empty;
  logic        address_slice_ready;
  logic [13:0] issue_window;
  logic [39:0] address_slice_out;
  logic [3:0]  data_ahead;
  logic        data_slice_ready;
  logic        ahead_full;

  // data_ahead counts the issued writes whose beat has not entered the W
  // slice. A beat in the slice's spare register is not presented yet either,
  // so the limit of eight writes is reached one earlier while it is full.
  assign ahead_full    = data_ahead[3] || ((data_ahead[2:0] == 3'd7) && !data_slice_ready);
  assign address_issue = !address_empty && address_slice_ready && !ahead_full &&
                         (outstanding < 7'd64);

  conv_tail_fifo #(.WIDTH(27), .DEPTH_BITS(6)) u_address_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_high, push_half, push_id, push_address}),
    .pop       (address_issue),
    .head      (address_head),
    .empty     (address_empty),
    .full      (unused_address_full),
    .count     (address_count)
  );

  // Sample beats take the live window and job writes their job's window.
  // The window enters the slice with the address, because DRAM_BASE may be
  // written while a write waits for AWREADY and AWADDR must then hold.
  assign issue_window = (address_head[24:22] == ID_INPUT) ? window : job_window;

  conv_tail_skid #(.WIDTH(40)) u_address_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (address_issue),
    .in_ready  (address_slice_ready),
    .in_data   ({issue_window, 1'b0, address_head[24:0]}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (address_slice_out)
  );

  assign m_axi_awid    = address_slice_out[25:22];
  assign m_axi_awaddr  = {address_slice_out[39:26], address_slice_out[21:0], 4'd0};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'd1;

  // ==========================================================================
  // Data queue on the two staging RFs
  // ==========================================================================
  logic [1:0]   half_head;
  logic         half_empty;
  logic         unused_half_full;
  logic [3:0]   half_count;
  logic         head_presented;
  logic         data_output_valid;
  logic         data_take;
  logic [1:0]   data_output_half;
  logic [63:0]  low_read_data;
  logic [63:0]  high_read_data;
  logic [15:0]  data_strobe;
  logic [143:0] data_slice_out;

  // The strobe kind of each write moves from the address queue into this
  // queue as its address enters the AW slice. The newest address may still
  // wait in the slice's spare register, so a beat is read only for an older
  // one, which is in the output register or gone. This never waits for
  // AWREADY.
  conv_tail_fifo #(.WIDTH(2), .DEPTH_BITS(3)) u_half_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (address_issue),
    .push_data (address_head[26:25]),
    .pop       (data_issue),
    .head      (half_head),
    .empty     (half_empty),
    .full      (unused_half_full),
    .count     (half_count)
  );

  assign head_presented = address_slice_ready ? !half_empty : (half_count > 4'd1);
  assign data_take      = data_output_valid && data_slice_ready;
  assign data_issue     = head_presented && (!data_output_valid || data_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write_pointer <= '0;
      data_read_pointer  <= '0;
      data_output_valid  <= 1'b0;
      data_ahead         <= '0;
    end else begin
      data_ahead <= data_ahead + {3'd0, address_issue} - {3'd0, data_take};
      if (push)
        data_write_pointer <= data_write_pointer + 8'd1;
      if (data_issue)
        data_read_pointer <= data_read_pointer + 8'd1;
      if (data_issue)
        data_output_valid <= 1'b1;
      else if (data_take)
        data_output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_issue)
      data_output_half <= half_head;
  end

  conv_rf_128x64 u_stage_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (data_issue),
    .read_address  (data_read_pointer[6:0]),
    .read_data     (low_read_data),
    .write_enable  (push),
    .write_address (data_write_pointer[6:0]),
    .write_data    (push_data[63:0])
  );

  conv_rf_128x64 u_stage_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (data_issue),
    .read_address  (data_read_pointer[6:0]),
    .read_data     (high_read_data),
    .write_enable  (push),
    .write_address (data_write_pointer[6:0]),
    .write_data    (push_data[127:64])
  );

  assign data_strobe = !data_output_half[0] ? 16'hFFFF : (data_output_half[1] ? 16'hFF00 : 16'h00FF);

  conv_tail_skid #(.WIDTH(144)) u_data_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (data_output_valid),
    .in_ready  (data_slice_ready),
    .in_data   ({data_strobe, high_read_data, low_read_data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (data_slice_out)
  );

  assign m_axi_wstrb = data_slice_out[143:128];
  assign m_axi_wdata = data_slice_out[127:0];
  assign m_axi_wlast = 1'b1;

  // ==========================================================================
  // Write responses
  // ==========================================================================
  logic       ready;
  logic       response_valid;
  logic [3:0] response_id;
  logic [1:0] response_code;
  logic       response_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      ready          <= 1'b1;
      response_valid <= m_axi_bvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    response_id   <= m_axi_bid;
    response_code <= m_axi_bresp;
  end

  assign m_axi_bready   = ready;
  assign response_known = (response_id >= {1'b0, ID_INPUT}) && (response_id <= {1'b0, ID_TAIL});

  // ==========================================================================
  // Scoreboard per region
  // ==========================================================================
  logic [11:0] delay_queued;
  logic [11:0] delay_done;
  logic [11:0] spectrum_queued;
  logic [11:0] spectrum_done;
  logic [11:0] tail_queued;
  logic [11:0] tail_done;
  logic        response_done;

  assign response_done = response_valid && response_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_queued    <= '0;
      input_done      <= '0;
      delay_queued    <= '0;
      delay_done      <= '0;
      spectrum_queued <= '0;
      spectrum_done   <= '0;
      tail_queued     <= '0;
      tail_done       <= '0;
      outstanding     <= '0;
      error           <= 1'b0;
    end else begin
      if (push && (push_id == ID_INPUT))
        input_queued <= input_queued + 12'd1;
      if (push && (push_id == ID_DELAY))
        delay_queued <= delay_queued + 12'd1;
      if (push && (push_id == ID_SPECTRUM))
        spectrum_queued <= spectrum_queued + 12'd1;
      if (push && (push_id == ID_TAIL))
        tail_queued <= tail_queued + 12'd1;

      if (response_done && (response_id[2:0] == ID_INPUT))
        input_done <= input_done + 12'd1;
      if (response_done && (response_id[2:0] == ID_DELAY))
        delay_done <= delay_done + 12'd1;
      if (response_done && (response_id[2:0] == ID_SPECTRUM))
        spectrum_done <= spectrum_done + 12'd1;
      if (response_done && (response_id[2:0] == ID_TAIL))
        tail_done <= tail_done + 12'd1;

      outstanding <= outstanding + {6'd0, address_issue} - {6'd0, response_done};
      error       <= response_valid && ((response_code != 2'd0) || !response_known);
    end
  end

  assign delay_idle    = (delay_queued == delay_done);
  assign spectrum_idle = (spectrum_queued == spectrum_done);
  assign tail_idle     = (tail_queued == tail_done);

endmodule
