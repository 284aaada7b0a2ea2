// ============================================================================
// conv_top.sv : 16-channel low-latency convolution engine
// ============================================================================
module conv_top
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Sample input, west
  input  logic                    sample_valid,
  input  logic [CHANNEL_BITS-1:0] sample_channel,
  input  logic [SAMPLE_BITS-1:0]  sample_data,

  // Result output, east
  output logic                    result_valid,
  output logic [CHANNEL_BITS-1:0] result_channel,
  output logic [SAMPLE_BITS-1:0]  result_data,

  // FFT engine request stream, north
  output logic                    fft_req_valid,
  input  logic                    fft_req_ready,
  output logic [63:0]             fft_req_data,
  output logic                    fft_req_last,
  output logic                    fft_req_inverse,

  // FFT engine response stream, north
  input  logic                    fft_rsp_valid,
  output logic                    fft_rsp_ready,
  input  logic [63:0]             fft_rsp_data,
  input  logic                    fft_rsp_last,

  // AXI4 master, north
  output logic [3:0]              m_axi_awid,
  output logic [39:0]             m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [127:0]            m_axi_wdata,
  output logic [15:0]             m_axi_wstrb,
  output logic                    m_axi_wlast,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  input  logic [3:0]              m_axi_bid,
  input  logic [1:0]              m_axi_bresp,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  output logic [3:0]              m_axi_arid,
  output logic [39:0]             m_axi_araddr,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  input  logic [3:0]              m_axi_rid,
  input  logic [127:0]            m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,

  // AHB-Lite slave, south
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    ahb_hsel,
  input  logic [15:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,

  // Test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [23:0]             scan_in,
  output logic [23:0]             scan_out
);

  localparam int SUM_BITS = ACC_BITS + 3;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                  core_reset_sync_n;
  logic                  core_reset_n;
  logic                  reset_west_n;
  logic                  reset_east_n;
  logic [CLUSTERS-1:0]   cluster_reset_n;
  logic                  tail_reset_n;
  logic                  hclk_reset_sync_n;
  logic                  hclk_reset_n;

  conv_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_reset_sync_n)
  );

  conv_reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (hclk_reset_sync_n)
  );

  // Two register stages to every core destination. Each partition registers
  // rst_n once more, so the partitions leave reset one clk edge after the top.
  always_ff @(posedge clk) begin
    core_reset_n    <= core_reset_sync_n;
    reset_west_n    <= core_reset_n;
    reset_east_n    <= core_reset_n;
    cluster_reset_n <= {CLUSTERS{core_reset_n}};
    tail_reset_n    <= core_reset_n;
  end

  always_ff @(posedge hclk) begin
    hclk_reset_n <= hclk_reset_sync_n;
  end

  // ==========================================================================
  // Input stage and sample chain
  // ==========================================================================

  logic                                  accept_valid;
  logic [CHANNEL_BITS-1:0]               accept_channel;
  logic [COUNT_BITS-1:0]                 accept_count;
  logic [SAMPLE_BITS-1:0]                accept_data;
  logic [CHANNELS-1:0]                   tail_enable;
  logic                                  drop_event;
  logic [CHANNELS-1:0]                   channel_active;
  logic                                  result_retire;
  logic [CHANNEL_BITS-1:0]               retire_channel;
  logic [CHANNELS-1:0]                   channel_busy;

  logic [CLUSTERS-1:0]                   chain_valid;
  logic [CLUSTERS-1:0][CHANNEL_BITS-1:0] chain_channel;
  logic [CLUSTERS-1:0][COUNT_BITS-1:0]   chain_count;
  logic [CLUSTERS-1:0][SAMPLE_BITS-1:0]  chain_data;

  conv_input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (reset_west_n),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_data    (sample_data),
    .channel_active (channel_active),
    .result_retire  (result_retire),
    .retire_channel (retire_channel),
    .accept_valid   (accept_valid),
    .accept_channel (accept_channel),
    .accept_count   (accept_count),
    .accept_data    (accept_data),
    .tail_enable    (tail_enable),
    .channel_busy   (channel_busy),
    .drop_event     (drop_event)
  );

  assign chain_valid[0]   = accept_valid;
  assign chain_channel[0] = accept_channel;
  assign chain_count[0]   = accept_count;
  assign chain_data[0]    = accept_data;

  // ==========================================================================
  // Clusters
  // ==========================================================================

  logic [CLUSTERS-1:0]                   part_valid;
  logic [CLUSTERS-1:0][CHANNEL_BITS-1:0] part_channel;
  logic [CLUSTERS-1:0][COUNT_BITS-1:0]   part_count;
  logic [CLUSTERS-1:0][ACC_BITS-1:0]     part_data;

  logic [CLUSTERS-1:0]                   cfg_req;
  logic [1:0]                            cfg_op;
  logic [CHANNEL_BITS-1:0]               cfg_channel;
  logic [TAP_BITS-1:0]                   cfg_tap;
  logic [COEF_BITS-1:0]                  cfg_wdata;
  logic [CLUSTERS-1:0]                   cfg_ack;
  logic [CLUSTERS-1:0][COEF_BITS-1:0]    cfg_rdata;
  logic [CLUSTERS-1:0]                   cfg_clearing;

  // Outputs that the top leaves unused: the sample chain out of C3 and the
  // pass flags of C1 to C3
  logic                                  last_valid;
  logic [CHANNEL_BITS-1:0]               last_channel;
  logic [COUNT_BITS-1:0]                 last_count;
  logic [SAMPLE_BITS-1:0]                last_data;
  logic [CLUSTERS-1:0]                   pass_active;

  conv_cluster u_cluster0 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[0]),
    .smp_in_valid    (chain_valid[0]),
    .smp_in_channel  (chain_channel[0]),
    .smp_in_count    (chain_count[0]),
    .smp_in_data     (chain_data[0]),
    .smp_out_valid   (chain_valid[1]),
    .smp_out_channel (chain_channel[1]),
    .smp_out_count   (chain_count[1]),
    .smp_out_data    (chain_data[1]),
    .part_valid      (part_valid[0]),
    .part_channel    (part_channel[0]),
    .part_count      (part_count[0]),
    .part_data       (part_data[0]),
    .cfg_req         (cfg_req[0]),
    .cfg_op          (cfg_op),
    .cfg_channel     (cfg_channel),
    .cfg_tap         (cfg_tap),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_clearing    (cfg_clearing[0]),
    .cfg_pass_active (pass_active[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  conv_cluster u_cluster1 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[1]),
    .smp_in_valid    (chain_valid[1]),
    .smp_in_channel  (chain_channel[1]),
    .smp_in_count    (chain_count[1]),
    .smp_in_data     (chain_data[1]),
    .smp_out_valid   (chain_valid[2]),
    .smp_out_channel (chain_channel[2]),
    .smp_out_count   (chain_count[2]),
    .smp_out_data    (chain_data[2]),
    .part_valid      (part_valid[1]),
    .part_channel    (part_channel[1]),
    .part_count      (part_count[1]),
    .part_data       (part_data[1]),
    .cfg_req         (cfg_req[1]),
    .cfg_op          (cfg_op),
    .cfg_channel     (cfg_channel),
    .cfg_tap         (cfg_tap),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_clearing    (cfg_clearing[1]),
    .cfg_pass_active (pass_active[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  conv_cluster u_cluster2 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[2]),
    .smp_in_valid    (chain_valid[2]),
    .smp_in_channel  (chain_channel[2]),
    .smp_in_count    (chain_count[2]),
    .smp_in_data     (chain_data[2]),
    .smp_out_valid   (chain_valid[3]),
    .smp_out_channel (chain_channel[3]),
    .smp_out_count   (chain_count[3]),
    .smp_out_data    (chain_data[3]),
    .part_valid      (part_valid[2]),
    .part_channel    (part_channel[2]),
    .part_count      (part_count[2]),
    .part_data       (part_data[2]),
    .cfg_req         (cfg_req[2]),
    .cfg_op          (cfg_op),
    .cfg_channel     (cfg_channel),
    .cfg_tap         (cfg_tap),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_clearing    (cfg_clearing[2]),
    .cfg_pass_active (pass_active[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  conv_cluster u_cluster3 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[3]),
    .smp_in_valid    (chain_valid[3]),
    .smp_in_channel  (chain_channel[3]),
    .smp_in_count    (chain_count[3]),
    .smp_in_data     (chain_data[3]),
    .smp_out_valid   (last_valid),
    .smp_out_channel (last_channel),
    .smp_out_count   (last_count),
    .smp_out_data    (last_data),
    .part_valid      (part_valid[3]),
    .part_channel    (part_channel[3]),
    .part_count      (part_count[3]),
    .part_data       (part_data[3]),
    .cfg_req         (cfg_req[3]),
    .cfg_op          (cfg_op),
    .cfg_channel     (cfg_channel),
    .cfg_tap         (cfg_tap),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_clearing    (cfg_clearing[3]),
    .cfg_pass_active (pass_active[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // ==========================================================================
  // Tail
  // ==========================================================================

  logic                    tout_valid;
  logic [CHANNEL_BITS-1:0] tout_channel;
  logic [COUNT_BITS-1:0]   tout_count;
  logic [ACC_BITS-1:0]     tout_data;
  logic [7:0]              partitions;
  logic [39:0]             dram_base;
  logic                    axi_error;
  logic [23:0]             cmac_cycles;
  logic [23:0]             cmac_count;
  logic                    tail_idle;
  logic [39:0]             tail_awaddr;
  logic [7:0]              tail_awlen;
  logic [2:0]              tail_awsize;
  logic [1:0]              tail_awburst;
  logic                    tail_wlast;
  logic [39:0]             tail_araddr;
  logic [7:0]              tail_arlen;
  logic [2:0]              tail_arsize;
  logic [1:0]              tail_arburst;

  conv_tail u_tail (
    .clk             (clk),
    .rst_n           (tail_reset_n),
    .tin_valid       (accept_valid),
    .tin_channel     (accept_channel),
    .tin_count       (accept_count),
    .tin_data        (accept_data),
    .tout_valid      (tout_valid),
    .tout_channel    (tout_channel),
    .tout_count      (tout_count),
    .tout_data       (tout_data),
    .cfg_enable      (tail_enable),
    .cfg_partitions  (partitions),
    .cfg_dram_base   (dram_base),
    .cfg_axi_error   (axi_error),
    .cfg_cmac_cycles (cmac_cycles),
    .cfg_cmac_count  (cmac_count),
    .tail_idle       (tail_idle),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (tail_awaddr),
    .m_axi_awlen     (tail_awlen),
    .m_axi_awsize    (tail_awsize),
    .m_axi_awburst   (tail_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (tail_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (tail_araddr),
    .m_axi_arlen     (tail_arlen),
    .m_axi_arsize    (tail_arsize),
    .m_axi_arburst   (tail_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .fft_req_valid   (fft_req_valid),
    .fft_req_ready   (fft_req_ready),
    .fft_req_data    (fft_req_data),
    .fft_req_last    (fft_req_last),
    .fft_req_inverse (fft_req_inverse),
    .fft_rsp_valid   (fft_rsp_valid),
    .fft_rsp_ready   (fft_rsp_ready),
    .fft_rsp_data    (fft_rsp_data),
    .fft_rsp_last    (fft_rsp_last),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // Fixed AXI4 fields
  // The tail issues 16-byte aligned INCR bursts of at most 16 beats and
  // single-beat writes. These fields are tied here, since a partition's
  // constant pins carry no timing arc to the ports.
  assign m_axi_awaddr  = {tail_awaddr[39:4], 4'b0000};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wlast   = 1'b1;
  assign m_axi_araddr  = {tail_araddr[39:4], 4'b0000};
  assign m_axi_arlen   = {4'b0000, tail_arlen[3:0]};
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;

  // Chains 20 to 23 of the top are stitched by the flow
  assign scan_out[23:20] = '0;

  // ==========================================================================
  // Top channel stages
  // ==========================================================================

  logic [CLUSTERS-1:0]                   stage_part_valid;
  logic [CLUSTERS-1:0][CHANNEL_BITS-1:0] stage_part_channel;
  logic [CLUSTERS-1:0][COUNT_BITS-1:0]   stage_part_count;
  logic [CLUSTERS-1:0][ACC_BITS-1:0]     stage_part_data;
  logic                                  stage_tail_valid;
  logic [CHANNEL_BITS-1:0]               stage_tail_channel;
  logic [COUNT_BITS-1:0]                 stage_tail_count;
  logic [ACC_BITS-1:0]                   stage_tail_data;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_part_stage
    conv_tag_stage u_part_stage (
      .clk         (clk),
      .rst_n       (reset_east_n),
      .in_valid    (part_valid[k]),
      .in_channel  (part_channel[k]),
      .in_count    (part_count[k]),
      .in_data     (part_data[k]),
      .out_valid   (stage_part_valid[k]),
      .out_channel (stage_part_channel[k]),
      .out_count   (stage_part_count[k]),
      .out_data    (stage_part_data[k])
    );
  end

  conv_tag_stage u_tail_stage (
    .clk         (clk),
    .rst_n       (reset_east_n),
    .in_valid    (tout_valid),
    .in_channel  (tout_channel),
    .in_count    (tout_count),
    .in_data     (tout_data),
    .out_valid   (stage_tail_valid),
    .out_channel (stage_tail_channel),
    .out_count   (stage_tail_count),
    .out_data    (stage_tail_data)
  );

  // ==========================================================================
  // Combiner, result queue and output stage
  // ==========================================================================

  logic                    select_valid;
  logic                    select_tail;
  logic [CHANNEL_BITS-1:0] select_channel;
  logic [COUNT_BITS-1:0]   select_count;
  logic [ACC_BITS-1:0]     select_data;
  logic                    head_valid;
  logic [CHANNEL_BITS-1:0] head_channel;
  logic [SUM_BITS-1:0]     head_sum;
  logic                    head_underrun;
  logic [5:0]              shift;
  logic                    underrun_event;
  logic                    saturate_valid;
  logic [CHANNEL_BITS-1:0] saturate_channel;

  conv_combiner u_combiner (
    .clk            (clk),
    .rst_n          (reset_east_n),
    .scan_en        (scan_en),
    .part_valid     (stage_part_valid),
    .part_channel   (stage_part_channel),
    .part_count     (stage_part_count),
    .part_data      (stage_part_data),
    .tail_valid     (stage_tail_valid),
    .tail_channel   (stage_tail_channel),
    .tail_count     (stage_tail_count),
    .tail_data      (stage_tail_data),
    .select_valid   (select_valid),
    .select_tail    (select_tail),
    .select_channel (select_channel),
    .select_count   (select_count),
    .select_data    (select_data)
  );

  conv_result_queue #(
    .SUM_BITS (SUM_BITS)
  ) u_result_queue (
    .clk            (clk),
    .rst_n          (reset_east_n),
    .scan_en        (scan_en),
    .accept_valid   (accept_valid),
    .accept_channel (accept_channel),
    .accept_count   (accept_count),
    .select_valid   (select_valid),
    .select_tail    (select_tail),
    .select_channel (select_channel),
    .select_count   (select_count),
    .select_data    (select_data),
    .head_valid     (head_valid),
    .head_channel   (head_channel),
    .head_sum       (head_sum),
    .head_underrun  (head_underrun)
  );

  conv_output_stage #(
    .SUM_BITS (SUM_BITS)
  ) u_output_stage (
    .clk              (clk),
    .rst_n            (reset_east_n),
    .head_valid       (head_valid),
    .head_channel     (head_channel),
    .head_sum         (head_sum),
    .head_underrun    (head_underrun),
    .shift            (shift),
    .underrun_event   (underrun_event),
    .saturate_valid   (saturate_valid),
    .saturate_channel (saturate_channel),
    .result_valid     (result_valid),
    .result_channel   (result_channel),
    .result_data      (result_data)
  );

  // Departure of a result, back to the in-flight counts in the west
  always_ff @(posedge clk) begin
    if (!reset_east_n)
      result_retire <= 1'b0;
    else
      result_retire <= saturate_valid;
  end

  always_ff @(posedge clk) begin
    retire_channel <= saturate_channel;
  end

  // ==========================================================================
  // AHB-Lite slave and bus crossing
  // ==========================================================================

  logic        access_start;
  logic [15:2] access_address;
  logic        access_write;
  logic        access_ready;
  logic        access_done;
  logic        access_abort;
  logic        core_in_reset;
  logic        bus_request;
  logic [15:2] bus_address;
  logic        bus_write;
  logic [31:0] bus_write_data;
  logic        bus_acknowledge;
  logic        bus_ready;
  logic [31:0] bus_read_data;

  logic        register_request;
  logic [15:2] register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_busy;
  logic        register_done;
  logic [31:0] register_read_data;

  conv_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .rst_n          (hclk_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[15:2]),
    .ahb_transfer   (ahb_htrans[1]),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .access_ready   (access_ready),
    .access_done    (access_done),
    .access_abort   (access_abort),
    .core_in_reset  (core_in_reset),
    .access_start   (access_start),
    .access_address (access_address),
    .access_write   (access_write)
  );

  conv_bus_crossing_hclk u_bus_crossing_hclk (
    .hclk              (hclk),
    .rst_n             (hclk_reset_n),
    .access_start      (access_start),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (ahb_hwdata),
    .access_ready      (access_ready),
    .access_done       (access_done),
    .access_abort      (access_abort),
    .access_read_data  (ahb_hrdata),
    .core_in_reset     (core_in_reset),
    .request           (bus_request),
    .held_address      (bus_address),
    .held_write        (bus_write),
    .held_write_data   (bus_write_data),
    .acknowledge       (bus_acknowledge),
    .core_ready        (bus_ready),
    .core_reset_n      (reset_east_n),
    .held_read_data    (bus_read_data)
  );

  conv_bus_crossing_core u_bus_crossing_core (
    .clk                 (clk),
    .rst_n               (reset_east_n),
    .hclk_reset_n        (hclk_reset_n),
    .request             (bus_request),
    .held_address        (bus_address),
    .held_write          (bus_write),
    .held_write_data     (bus_write_data),
    .acknowledge         (bus_acknowledge),
    .ready               (bus_ready),
    .held_read_data      (bus_read_data),
    .register_request    (register_request),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_busy       (register_busy),
    .register_done       (register_done),
    .register_read_data  (register_read_data)
  );

  // ==========================================================================
  // Registers and channel control
  // ==========================================================================

  logic [CHANNELS-1:0]     enable;
  logic                    clearing;
  logic                    coef_request;
  logic                    coef_write;
  logic [1:0]              coef_cluster;
  logic [CHANNEL_BITS-1:0] coef_channel;
  logic [TAP_BITS-1:0]     coef_tap;
  logic [COEF_BITS-1:0]    coef_write_data;
  logic                    coef_done;
  logic [COEF_BITS-1:0]    coef_read_data;

  conv_registers u_registers (
    .clk                 (clk),
    .rst_n               (reset_east_n),
    .register_request    (register_request),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_busy       (register_busy),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_cluster        (coef_cluster),
    .coef_channel        (coef_channel),
    .coef_tap            (coef_tap),
    .coef_write_data     (coef_write_data),
    .coef_done           (coef_done),
    .coef_read_data      (coef_read_data),
    .drop_event          (drop_event),
    .underrun_event      (underrun_event),
    .clearing            (clearing),
    .pass_active         (pass_active[0]),
    .axi_error           (axi_error),
    .tail_idle           (tail_idle),
    .cmac_cycles         (cmac_cycles),
    .cmac_count          (cmac_count),
    .enable              (enable),
    .shift               (shift),
    .partitions          (partitions),
    .dram_base           (dram_base)
  );

  conv_channel_control u_channel_control (
    .clk             (clk),
    .rst_n           (reset_east_n),
    .enable          (enable),
    .active          (channel_active),
    .clearing        (clearing),
    .channel_busy    (channel_busy),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_cluster    (coef_cluster),
    .coef_channel    (coef_channel),
    .coef_tap        (coef_tap),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .cfg_req         (cfg_req),
    .cfg_op          (cfg_op),
    .cfg_channel     (cfg_channel),
    .cfg_tap         (cfg_tap),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_clearing    (cfg_clearing)
  );

endmodule
