// ============================================================================
// conv_tail.sv : frequency-domain tail partition
// ============================================================================
module conv_tail
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Accepted input samples from the input stage
  input  logic                    tin_valid,
  input  logic [CHANNEL_BITS-1:0] tin_channel,
  input  logic [COUNT_BITS-1:0]   tin_count,
  input  logic [SAMPLE_BITS-1:0]  tin_data,

  // Tail samples to the combiner
  output logic                    tout_valid,
  output logic [CHANNEL_BITS-1:0] tout_channel,
  output logic [COUNT_BITS-1:0]   tout_count,
  output logic [ACC_BITS-1:0]     tout_data,

  // Configuration, static while the channels that use it are enabled
  input  logic [CHANNELS-1:0]     cfg_enable,
  input  logic [7:0]              cfg_partitions,
  input  logic [39:0]             cfg_dram_base,
  output logic                    cfg_axi_error,
  output logic [23:0]             cfg_cmac_cycles,
  output logic [23:0]             cfg_cmac_count,
  output logic                    tail_idle,

  // AXI4 master, write address
  output logic [3:0]              m_axi_awid,
  output logic [39:0]             m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,

  // AXI4 master, write data
  output logic [127:0]            m_axi_wdata,
  output logic [15:0]             m_axi_wstrb,
  output logic                    m_axi_wlast,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,

  // AXI4 master, write response
  input  logic [3:0]              m_axi_bid,
  input  logic [1:0]              m_axi_bresp,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,

  // AXI4 master, read address
  output logic [3:0]              m_axi_arid,
  output logic [39:0]             m_axi_araddr,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,

  // AXI4 master, read data
  input  logic [3:0]              m_axi_rid,
  input  logic [127:0]            m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,

  // FFT engine request stream
  output logic                    fft_req_valid,
  input  logic                    fft_req_ready,
  output logic [63:0]             fft_req_data,
  output logic                    fft_req_last,
  output logic                    fft_req_inverse,

  // FFT engine response stream
  input  logic                    fft_rsp_valid,
  output logic                    fft_rsp_ready,
  input  logic [63:0]             fft_rsp_data,
  input  logic                    fft_rsp_last,

  // Scan
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  // ==========================================================================
  // Reset capture
  // ==========================================================================
  // The synchronous reset is registered at the boundary like every other
  // input, which adds one cycle to the reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Configuration capture
  // ==========================================================================
  // cfg_axi_error pulses once for every response other than OKAY. The
  // register block keeps the sticky flag, which software clears.
  logic [CHANNELS-1:0] enable;
  logic [7:0]          partitions;
  logic [13:0]         window;
  logic [13:0]         job_window;
  logic                read_error;
  logic                write_error;

  // P and the window may be written once every channel is disabled, while
  // the last job of a channel still runs. The sequencer copies both when a
  // job starts, and the rest of the tail takes them live.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable        <= '0;
      partitions    <= '0;
      window        <= '0;
      cfg_axi_error <= 1'b0;
    end else begin
      enable        <= cfg_enable;
      partitions    <= cfg_partitions;
      window        <= cfg_dram_base[39:26];
      cfg_axi_error <= read_error || write_error;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'b0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, cfg_dram_base[25:0]};

  // ==========================================================================
  // Sample input
  // ==========================================================================
  logic [CHANNELS-1:0]     enable_rise;
  logic                    ready_set;
  logic [CHANNEL_BITS-1:0] ready_channel;
  logic [8:0]              ready_block;
  logic                    queue_full;
  logic                    reads_done;
  logic [CHANNEL_BITS-1:0] reads_channel;
  logic [4:0]              reads_block;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [21:0]             beat_address;
  logic [127:0]            beat_data;
  logic [11:0]             input_queued;
  logic [11:0]             input_done;
  logic                    job_valid;
  logic [33:0]             job_data;
  logic                    zero_valid;
  logic                    read_valid;
  logic [CHANNEL_BITS-1:0] request_channel;
  logic [COUNT_BITS-1:0]   request_count;
  logic                    request_parity;
  logic                    sample_valid;

  conv_tail_input u_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .tin_valid       (tin_valid),
    .tin_channel     (tin_channel),
    .tin_count       (tin_count),
    .tin_data        (tin_data),
    .enable          (enable),
    .partitions      (partitions),
    .enable_rise     (enable_rise),
    .ready_set       (ready_set),
    .ready_channel   (ready_channel),
    .ready_block     (ready_block),
    .queue_full      (queue_full),
    .reads_done      (reads_done),
    .reads_channel   (reads_channel),
    .reads_block     (reads_block),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_address    (beat_address),
    .beat_data       (beat_data),
    .input_queued    (input_queued),
    .job_valid       (job_valid),
    .job_data        (job_data),
    .zero_valid      (zero_valid),
    .read_valid      (read_valid),
    .request_channel (request_channel),
    .request_count   (request_count),
    .request_parity  (request_parity),
    .sample_valid    (sample_valid)
  );

  // ==========================================================================
  // tout
  // ==========================================================================
  logic         tout_read_request;
  logic [21:0]  tout_read_address;
  logic         tout_read_grant;
  logic         tout_return_valid;
  logic [127:0] tout_return_data;
  logic [7:0]   tout_queued;
  logic [7:0]   tout_returned;
  logic [4:0]   tout_write_pointer;
  logic [4:0]   tout_head_pointer;

  conv_tail_tout u_tout (
    .clk             (clk),
    .rst_n           (reset_n),
    .zero_valid      (zero_valid),
    .read_valid      (read_valid),
    .request_channel (request_channel),
    .request_count   (request_count),
    .request_parity  (request_parity),
    .read_request    (tout_read_request),
    .read_address    (tout_read_address),
    .read_grant      (tout_read_grant),
    .return_valid    (tout_return_valid),
    .return_data     (tout_return_data),
    .reads_queued    (tout_queued),
    .reads_returned  (tout_returned),
    .tout_valid      (tout_valid),
    .tout_channel    (tout_channel),
    .tout_count      (tout_count),
    .tout_data       (tout_data),
    .write_pointer   (tout_write_pointer),
    .head_pointer    (tout_head_pointer)
  );

  // ==========================================================================
  // Job sequencer
  // ==========================================================================
  logic         delay_idle;
  logic         spectrum_idle;
  logic         tail_writes_idle;
  logic         job_write_valid;
  logic         job_write_ready;
  logic [2:0]   job_write_id;
  logic [21:0]  job_write_address;
  logic         job_write_half;
  logic         job_write_half_high;
  logic [127:0] job_write_data;

  logic         a_segment_valid;
  logic         a_segment_ready;
  logic [17:0]  a_segment_base;
  logic [21:0]  a_segment_offset;
  logic [20:0]  a_segment_mask;
  logic [16:0]  a_segment_count;
  logic [2:0]   a_segment_id;
  logic         a_entry_valid;
  logic [63:0]  a_entry_data;
  logic         a_sequencer_pop;
  logic         b_segment_valid;
  logic         b_segment_ready;
  logic [21:0]  b_segment_offset;
  logic [16:0]  b_segment_count;
  logic         b_entry_valid;
  logic [63:0]  b_entry_data;

  logic         cmac_start;
  logic [7:0]   cmac_partitions;
  logic [7:0]   cmac_used;
  logic [7:0]   cmac_slot;
  logic         cmac_pop;
  logic         cmac_last;
  logic         y_valid;
  logic [63:0]  y_data;
  logic         y_space;

  logic         request_valid;
  logic         request_ready;
  logic [63:0]  request_data;
  logic         request_last;
  logic         request_inverse;
  logic         response_valid;
  logic [63:0]  response_data;
  logic         response_pop;
  logic [4:0]   queue_write;
  logic [4:0]   queue_read;
  logic [3:0]   sequencer_state;

  conv_tail_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .partitions       (partitions),
    .window           (window),
    .enable           (enable),
    .enable_rise      (enable_rise),
    .job_valid        (job_valid),
    .job_data         (job_data),
    .ready_set        (ready_set),
    .ready_channel    (ready_channel),
    .ready_block      (ready_block),
    .queue_full       (queue_full),
    .reads_done       (reads_done),
    .reads_channel    (reads_channel),
    .reads_block      (reads_block),
    .input_done       (input_done),
    .delay_idle       (delay_idle),
    .spectrum_idle    (spectrum_idle),
    .tail_idle        (tail_writes_idle),
    .tout_queued      (tout_queued),
    .tout_returned    (tout_returned),
    .write_valid      (job_write_valid),
    .write_ready      (job_write_ready),
    .write_id         (job_write_id),
    .write_address    (job_write_address),
    .write_half       (job_write_half),
    .write_half_high  (job_write_half_high),
    .write_data       (job_write_data),
    .a_segment_valid  (a_segment_valid),
    .a_segment_ready  (a_segment_ready),
    .a_segment_base   (a_segment_base),
    .a_segment_offset (a_segment_offset),
    .a_segment_mask   (a_segment_mask),
    .a_segment_count  (a_segment_count),
    .a_segment_id     (a_segment_id),
    .a_entry_valid    (a_entry_valid),
    .a_entry_data     (a_entry_data),
    .a_entry_pop      (a_sequencer_pop),
    .b_segment_valid  (b_segment_valid),
    .b_segment_ready  (b_segment_ready),
    .b_segment_offset (b_segment_offset),
    .b_segment_count  (b_segment_count),
    .cmac_start       (cmac_start),
    .cmac_partitions  (cmac_partitions),
    .cmac_used        (cmac_used),
    .cmac_slot        (cmac_slot),
    .cmac_last        (cmac_last),
    .y_valid          (y_valid),
    .y_data           (y_data),
    .y_space          (y_space),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_data     (request_data),
    .request_last     (request_last),
    .request_inverse  (request_inverse),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_pop     (response_pop),
    .job_window       (job_window),
    .queue_write      (queue_write),
    .queue_read       (queue_read),
    .job_state        (sequencer_state)
  );

  // ==========================================================================
  // CMAC
  // ==========================================================================
  logic         cmac_active;
  logic         x_read;
  logic [7:0]   x_address;
  logic [7:0]   x_release;
  logic [7:0]   x_origin;
  logic [1:0]   x_written;

  conv_tail_cmac u_cmac (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .start       (cmac_start),
    .partitions  (cmac_partitions),
    .used        (cmac_used),
    .slot        (cmac_slot),
    .active      (cmac_active),
    .x_origin    (x_origin),
    .x_written   (x_written),
    .x_read      (x_read),
    .x_address   (x_address),
    .x_release   (x_release),
    .x_data      (a_entry_data),
    .h_valid     (b_entry_valid),
    .h_data      (b_entry_data),
    .pop         (cmac_pop),
    .pop_last    (cmac_last),
    .y_space     (y_space),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .cmac_cycles (cfg_cmac_cycles),
    .cmac_count  (cfg_cmac_count)
  );

  // ==========================================================================
  // Read streams
  // ==========================================================================
  logic         a_burst_valid;
  logic         a_burst_grant;
  logic [21:0]  a_burst_address;
  logic [3:0]   a_burst_length;
  logic         a_burst_skip_first;
  logic         a_burst_skip_last;
  logic [5:0]   a_burst_entries;
  logic [2:0]   a_burst_id;
  logic [8:0]   a_space;
  logic         a_write_valid;
  logic         a_write_low;
  logic         a_write_high;

  logic         b_burst_valid;
  logic         b_burst_grant;
  logic [21:0]  b_burst_address;
  logic [3:0]   b_burst_length;
  logic         b_burst_skip_first;
  logic         b_burst_skip_last;
  logic [5:0]   b_burst_entries;
  logic [2:0]   b_burst_id;
  logic [8:0]   b_space;
  logic         b_write_valid;
  logic         b_write_low;
  logic         b_write_high;
  logic [1:0]   unused_b_written;
  logic [7:0]   b_position;

  logic [127:0] read_data;
  logic [8:0]   a_reserved;
  logic [8:0]   b_reserved;

  conv_tail_burst u_a_burst (
    .clk              (clk),
    .rst_n            (reset_n),
    .segment_valid    (a_segment_valid),
    .segment_ready    (a_segment_ready),
    .segment_base     (a_segment_base),
    .segment_offset   (a_segment_offset),
    .segment_mask     (a_segment_mask),
    .segment_count    (a_segment_count),
    .segment_id       (a_segment_id),
    .space            (a_space),
    .burst_valid      (a_burst_valid),
    .burst_grant      (a_burst_grant),
    .burst_address    (a_burst_address),
    .burst_length     (a_burst_length),
    .burst_skip_first (a_burst_skip_first),
    .burst_skip_last  (a_burst_skip_last),
    .burst_entries    (a_burst_entries),
    .burst_id         (a_burst_id)
  );

  conv_tail_burst u_b_burst (
    .clk              (clk),
    .rst_n            (reset_n),
    .segment_valid    (b_segment_valid),
    .segment_ready    (b_segment_ready),
    .segment_base     (18'd0),
    .segment_offset   (b_segment_offset),
    .segment_mask     (21'h1F_FFFF),
    .segment_count    (b_segment_count),
    .segment_id       (3'd0),
    .space            (b_space),
    .burst_valid      (b_burst_valid),
    .burst_grant      (b_burst_grant),
    .burst_address    (b_burst_address),
    .burst_length     (b_burst_length),
    .burst_skip_first (b_burst_skip_first),
    .burst_skip_last  (b_burst_skip_last),
    .burst_entries    (b_burst_entries),
    .burst_id         (b_burst_id)
  );

  // Delay line, input ring and spectrum share one prefetch buffer. The
  // CMAC reads the delay line from it by position.
  conv_tail_prefetch u_a_prefetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .write_valid    (a_write_valid),
    .write_low      (a_write_low),
    .write_high     (a_write_high),
    .write_data     (read_data),
    .written        (x_written),
    .entry_valid    (a_entry_valid),
    .entry_data     (a_entry_data),
    .entry_pop      (a_sequencer_pop),
    .direct         (cmac_active),
    .direct_read    (x_read),
    .direct_address (x_address),
    .release_count  (x_release),
    .read_position  (x_origin),
    .reserve        (a_burst_grant),
    .reserve_count  (a_burst_entries),
    .space          (a_space),
    .reserved       (a_reserved)
  );

  // Filter spectra, read at the pop like the delay line
  conv_tail_prefetch u_b_prefetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .write_valid    (b_write_valid),
    .write_low      (b_write_low),
    .write_high     (b_write_high),
    .write_data     (read_data),
    .written        (unused_b_written),
    .entry_valid    (b_entry_valid),
    .entry_data     (b_entry_data),
    .entry_pop      (1'b0),
    .direct         (1'b1),
    .direct_read    (cmac_pop),
    .direct_address (b_position),
    .release_count  ({7'd0, cmac_pop}),
    .read_position  (b_position),
    .reserve        (b_burst_grant),
    .reserve_count  (b_burst_entries),
    .space          (b_space),
    .reserved       (b_reserved)
  );

  // ==========================================================================
  // AXI4 master
  // ==========================================================================
  logic [7:0]   write_data_count;
  logic [6:0]   write_outstanding;

  conv_tail_axi_read u_axi_read (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .window            (window),
    .job_window        (job_window),
    .tout_valid        (tout_read_request),
    .tout_address      (tout_read_address),
    .tout_grant        (tout_read_grant),
    .tout_return_valid (tout_return_valid),
    .tout_return_data  (tout_return_data),
    .a_valid           (a_burst_valid),
    .a_address         (a_burst_address),
    .a_length          (a_burst_length),
    .a_skip_first      (a_burst_skip_first),
    .a_skip_last       (a_burst_skip_last),
    .a_id              (a_burst_id),
    .a_grant           (a_burst_grant),
    .a_write_valid     (a_write_valid),
    .a_write_low       (a_write_low),
    .a_write_high      (a_write_high),
    .b_valid           (b_burst_valid),
    .b_address         (b_burst_address),
    .b_length          (b_burst_length),
    .b_skip_first      (b_burst_skip_first),
    .b_skip_last       (b_burst_skip_last),
    .b_id              (b_burst_id),
    .b_grant           (b_burst_grant),
    .b_write_valid     (b_write_valid),
    .b_write_low       (b_write_low),
    .b_write_high      (b_write_high),
    .write_data        (read_data),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .error             (read_error)
  );

  conv_tail_axi_write u_axi_write (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .window         (window),
    .job_window     (job_window),
    .sample_valid   (beat_valid),
    .sample_ready   (beat_ready),
    .sample_address (beat_address),
    .sample_data    (beat_data),
    .job_valid      (job_write_valid),
    .job_ready      (job_write_ready),
    .job_id         (job_write_id),
    .job_address    (job_write_address),
    .job_half       (job_write_half),
    .half_high      (job_write_half_high),
    .job_data       (job_write_data),
    .input_queued   (input_queued),
    .input_done     (input_done),
    .delay_idle     (delay_idle),
    .spectrum_idle  (spectrum_idle),
    .tail_idle      (tail_writes_idle),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .error          (write_error),
    .data_count     (write_data_count),
    .outstanding    (write_outstanding)
  );

  // ==========================================================================
  // FFT engine client
  // ==========================================================================
  conv_tail_fft_port u_fft_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data),
    .request_last    (request_last),
    .request_inverse (request_inverse),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_pop    (response_pop),
    .fft_req_valid   (fft_req_valid),
    .fft_req_ready   (fft_req_ready),
    .fft_req_data    (fft_req_data),
    .fft_req_last    (fft_req_last),
    .fft_req_inverse (fft_req_inverse),
    .fft_rsp_valid   (fft_rsp_valid),
    .fft_rsp_ready   (fft_rsp_ready),
    .fft_rsp_data    (fft_rsp_data),
    .fft_rsp_last    (fft_rsp_last)
  );

  // ==========================================================================
  // Idle status
  // ==========================================================================
  // No reset, so that a spare scan flop without reset can take this bit. The
  // watched registers are all cleared by reset_n, so the flop reads idle from
  // the second edge after reset_n falls.
  always_ff @(posedge clk) begin
    tail_idle <= !(sample_valid || read_valid || beat_valid ||
                   (tout_write_pointer != tout_head_pointer) ||
                   (queue_write != queue_read) || (sequencer_state != 4'd0) ||
                   (write_data_count != 8'd0) || (write_outstanding != 7'd0) ||
                   (a_reserved != 9'd0) || (b_reserved != 9'd0));
  end

endmodule
