// ============================================================================
// conv_tb.sv : self-checking top-level testbench of the engine
// ============================================================================
`timescale 1ns/1ps
module conv_tb;
  import conv_tb_pkg::*;

  // ===========================================================================
  // Register map and bench constants
  // ===========================================================================
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_ENABLE           = 16'h0004;
  localparam logic [15:0] REG_SHIFT            = 16'h0008;
  localparam logic [15:0] REG_PARTITIONS       = 16'h000c;
  localparam logic [15:0] REG_DRAM_BASE_LO     = 16'h0010;
  localparam logic [15:0] REG_DRAM_BASE_HI     = 16'h0014;
  localparam logic [15:0] REG_STATUS           = 16'h0018;
  localparam logic [15:0] REG_DROP_COUNT       = 16'h001c;
  localparam logic [15:0] REG_UNDERRUN_COUNT   = 16'h0020;
  localparam logic [15:0] REG_HEAD_CYCLES      = 16'h0024;
  localparam logic [15:0] REG_TAIL_CMAC_CYCLES = 16'h0028;
  localparam logic [15:0] REG_TAIL_CMAC_COUNT  = 16'h002c;

  localparam logic [31:0] ID_VALUE  = 32'h434f_4e56;
  localparam logic [39:0] DRAM_BASE = 40'h3a_8400_0000;

  // Differs from DRAM_BASE in every bit of DRAM_BASE_LO only, so that one
  // register write moves the window
  localparam logic [39:0] DRAM_BASE_MOVED = 40'h3a_7800_0000;

  localparam int STATUS_UNDERRUN  = 0;
  localparam int STATUS_AXI_ERROR = 1;
  localparam int STATUS_CLEARING  = 2;

  localparam int CHANNELS      = 16;
  localparam int IN_FLIGHT_MAX = 16;

  // A transfer that the core completed before its reset took effect may end
  // OKAY up to this hclk edge after rst_n falls. Any later response is ERROR.
  localparam int RESET_OKAY_EDGES = 7;

  // Sample styles
  localparam int SILENT = 0;
  localparam int LOUD   = 1;
  localparam int MEDIUM = 2;
  localparam int SMALL  = 3;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 0.73;
  localparam real CLK_DRIVE   = 0.1;
  localparam real HCLK_DRIVE  = 0.2;

  // ===========================================================================
  // Run settings, clocks and resets
  // ===========================================================================
  real   clk_period;
  string test_name;
  bit    settings_read = 0;
  bit    round_even = 0;
  bit    overload = 0;
  bit    has_tail_idle = 0;

  logic clk     = 0;
  logic hclk    = 0;
  logic rst_n   = 0;
  logic hresetn = 0;

  function automatic void read_settings();
    string revision;
    if (settings_read)
      return;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.01725;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("revision=%s", revision))
      round_even = revision == "B" || revision == "b";
    overload = $test$plusargs("overload");
    has_tail_idle = $test$plusargs("tail_idle");
    settings_read = 1;
  endfunction

  // Edges are placed on absolute times, so rounding to the time precision
  // does not add up over a run.
  initial begin
    realtime edge_time;
    read_settings();
    edge_time = 0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // ===========================================================================
  // Engine and bench models
  // ===========================================================================
  logic         sample_valid;
  logic [3:0]   sample_channel;
  logic [23:0]  sample_data;
  logic         result_valid;
  logic [3:0]   result_channel;
  logic [23:0]  result_data;

  logic         fft_req_valid;
  logic         fft_req_ready;
  logic [63:0]  fft_req_data;
  logic         fft_req_last;
  logic         fft_req_inverse;
  logic         fft_rsp_valid;
  logic         fft_rsp_ready;
  logic [63:0]  fft_rsp_data;
  logic         fft_rsp_last;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [23:0]  scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  conv_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .sample_channel  (sample_channel),
    .sample_data     (sample_data),
    .result_valid    (result_valid),
    .result_channel  (result_channel),
    .result_data     (result_data),
    .fft_req_valid   (fft_req_valid),
    .fft_req_ready   (fft_req_ready),
    .fft_req_data    (fft_req_data),
    .fft_req_last    (fft_req_last),
    .fft_req_inverse (fft_req_inverse),
    .fft_rsp_valid   (fft_rsp_valid),
    .fft_rsp_ready   (fft_rsp_ready),
    .fft_rsp_data    (fft_rsp_data),
    .fft_rsp_last    (fft_rsp_last),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (24'h0),
    .scan_out        (scan_out)
  );

  // The fabric port and the FFT client port share the core reset
  tb_axi_dram u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  tb_fft_engine u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (fft_req_valid),
    .req_ready   (fft_req_ready),
    .req_data    (fft_req_data),
    .req_last    (fft_req_last),
    .req_inverse (fft_req_inverse),
    .rsp_valid   (fft_rsp_valid),
    .rsp_ready   (fft_rsp_ready),
    .rsp_data    (fft_rsp_data),
    .rsp_last    (fft_rsp_last)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  tb_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_data    (sample_data),
    .result_valid   (result_valid),
    .result_channel (result_channel),
    .result_data    (result_data)
  );

  // ===========================================================================
  // Port monitors
  // ===========================================================================
  // No port may take or offer a transfer while the core is in reset. The
  // outputs reach their reset values within five edges of the fall of rst_n.
  localparam int RESET_GRACE = 5;

  int core_reset_edges = 0;
  int core_run_edges   = 0;
  int read_burst_beat  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      core_run_edges = 0;
      if (core_reset_edges > RESET_GRACE) begin
        if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0)
          fail("AXI request valid during core reset");
        if (m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0)
          fail("AXI BREADY or RREADY high during core reset");
        if (fft_req_valid !== 1'b0 || fft_rsp_ready !== 1'b0)
          fail("FFT request valid or response ready high during core reset");
      end
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_run_edges > 1 &&
          $isunknown({result_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready,
                      m_axi_rready, fft_req_valid, fft_rsp_ready}))
        fail("control output of the core unknown after reset");
    end
    if (m_axi_rvalid && m_axi_rready)
      read_burst_beat = m_axi_rlast ? 0 : read_burst_beat + 1;
    if (!rst_n)
      read_burst_beat = 0;
  end

  int ahb_run_edges   = 0;
  int ahb_reset_edges = 0;
  bit ahb_power_up    = 1;

  // The rule holds from the second edge after hresetn falls, and from the
  // third after power-up
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_run_edges = 0;
      ahb_reset_edges++;
      if (ahb_reset_edges > (ahb_power_up ? 3 : 2) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("HREADYOUT low or HRESP high during AHB reset");
    end else begin
      ahb_power_up    = 0;
      ahb_reset_edges = 0;
      ahb_run_edges++;
      if (ahb_run_edges > 1 && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("HREADYOUT or HRESP unknown after reset");
    end
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================
  logic [15:0] enabled_mask = '0;
  bit          idle_noise   = 1;

  task automatic clk_wait(int edges);
    repeat (edges) @(posedge clk);
    #(CLK_DRIVE);
  endtask

  task automatic hclk_wait(int edges);
    repeat (edges) @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  function automatic longint edge_now();
    return u_scoreboard.edge_number;
  endfunction

  function automatic longint random_signed(int bits);
    logic [63:0] word;
    word = {$urandom, $urandom};
    return $signed(word) >>> (64 - bits);
  endfunction

  function automatic logic [23:0] sample_value(int style);
    case (style)
      SILENT:  return '0;
      LOUD:    return 24'($urandom);
      SMALL:   return 24'(random_signed(10));
      default: return 24'(random_signed(21));
    endcase
  endfunction

  function automatic void idle_sample_port();
    sample_valid   = 0;
    sample_channel = idle_noise ? 4'($urandom) : '0;
    sample_data    = idle_noise ? 24'($urandom) : '0;
  endfunction

  // One sample at the next rising edge
  task automatic present(int channel, logic [23:0] data);
    sample_valid   = 1;
    sample_channel = 4'(channel);
    sample_data    = data;
    clk_wait(1);
    idle_sample_port();
  endtask

  task automatic present_at(longint edge_index, int channel, logic [23:0] data);
    if (edge_now() >= edge_index)
      fail($sformatf("sample for edge %0d is late (now %0d)", edge_index, edge_now()));
    if (edge_index - 1 - edge_now() > 0)
      clk_wait(int'(edge_index - 1 - edge_now()));
    present(channel, data);
  endtask

  // ---------------------------------------------------------------------------
  // Sample streams and AHB transfers
  // ---------------------------------------------------------------------------
  // Streams and AHB transfers each run in one process of their own, and
  // callers only post a request and wait. The simulator copies a task with
  // delays into every place that calls it, so one process for each keeps the
  // built bench small.
  int          stream_requests = 0;
  int          stream_served   = 0;
  logic [15:0] stream_channels;
  int          stream_samples;
  int          stream_style;
  bit          stream_stop     = 0;
  int          stream_sent     = 0;

  realtime     clk_rise_time   = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // With IN_FLIGHT_MAX samples in flight the server sleeps until the edge that
  // frees a place, or until the stream is stopped, instead of a poll at every
  // edge. It then goes on at the time of the next poll, CLK_DRIVE after a
  // rising edge, so that every sample and stop takes effect as with the poll.
  task automatic wait_for_room();
    realtime poll_time;
    @(u_scoreboard.room or posedge stream_stop);
    if (u_scoreboard.in_flight() < IN_FLIGHT_MAX) begin
      #(CLK_DRIVE);
      return;
    end
    poll_time = clk_rise_time + CLK_DRIVE;
    if ($realtime < poll_time - 0.0005)
      #(poll_time - $realtime);
    else if ($realtime > poll_time + 0.0005)
      clk_wait(1);
  endtask

  // Stream server, channels in turn while fewer than 16 are in flight
  initial begin
    int channel;
    forever begin
      wait (stream_requests != stream_served);
      channel = 15;
      while (stream_sent < stream_samples && !stream_stop) begin
        if (u_scoreboard.in_flight() < IN_FLIGHT_MAX) begin
          do
            channel = (channel + 1) % CHANNELS;
          while (!stream_channels[channel]);
          present(channel, sample_value(stream_style));
          stream_sent++;
        end else begin
          wait_for_room();
        end
      end
      stream_served = stream_requests;
    end
  end

  // Every wait on the stream count shares one trigger, since each distinct
  // wait expression adds a trigger that the simulator checks at every step
  task automatic wait_sent(int samples);
    while (stream_sent < samples)
      @(stream_sent);
  endtask

  task automatic stream(logic [15:0] channels, int samples, int style);
    stream_channels = channels;
    stream_samples  = samples;
    stream_style    = style;
    stream_sent     = 0;
    stream_stop     = 0;
    stream_requests++;
    wait (stream_served == stream_requests);
  endtask

  int          bus_requests = 0;
  int          bus_served   = 0;
  bit          bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0]  bus_size;
  logic [31:0] bus_rdata;
  int          bus_status;

  initial begin
    forever begin
      wait (bus_requests != bus_served);
      u_ahb.transfer(bus_write, bus_address, bus_wdata, bus_size, bus_rdata, bus_status);
      bus_served = bus_requests;
    end
  end

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] read_data, output int status);
    bus_write   = write;
    bus_address = address;
    bus_wdata   = data;
    bus_size    = size;
    bus_requests++;
    wait (bus_served == bus_requests);
    read_data = bus_rdata;
    status    = bus_status;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    bus(1, address, data, 3'd2, unused, status);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output int status);
    bus(0, address, '0, 3'd2, data, status);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (u_scoreboard.in_flight() > 0) begin
      clk_wait(16);
      waited += 16;
      if (waited > 2000)
        fail("results still pending 2000 cycles after the last sample");
    end
    clk_wait(4);
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  function automatic string status_name(int status);
    case (status)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      default:   return "no response (reset)";
    endcase
  endfunction

  // Register transfers end within 32 hclk cycles of their address phase
  function automatic void check_duration(logic [15:0] address);
    if (!address[15] && u_ahb.last_cycles > 32)
      fail($sformatf("AHB transfer at %h took %0d hclk cycles", address, u_ahb.last_cycles));
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    int status;
    ahb_write(address, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB write of %h to %h ended with %s", data, address, status_name(status)));
    check_duration(address);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int status;
    ahb_read(address, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of %h ended with %s", address, status_name(status)));
    check_duration(address);
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string what,
                           logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [15:0] coef_address(int channel, int tap);
    return 16'h8000 | 16'((tap / 128) << 13) | 16'(channel << 9) | 16'((tap % 128) << 2);
  endfunction

  function automatic logic [31:0] coef_word(longint tap_value);
    return {{8{tap_value[23]}}, tap_value[23:0]};
  endfunction

  task automatic tap_write(int channel, int tap, longint value);
    reg_write(coef_address(channel, tap), coef_word(value));
    u_scoreboard.set_tap(channel, tap, longint'($signed(value[23:0])));
  endtask

  task automatic tap_check(int channel, int tap, longint value, string what);
    reg_check(coef_address(channel, tap), coef_word(value), what);
  endtask

  task automatic load_taps(int channel);
    for (int t = 0; t < HEAD_TAPS; t++)
      reg_write(coef_address(channel, t), coef_word(u_scoreboard.taps[channel][t]));
  endtask

  task automatic load_random_taps(int channel, int bits);
    for (int t = 0; t < HEAD_TAPS; t++)
      u_scoreboard.set_tap(channel, t, random_signed(bits));
    load_taps(channel);
  endtask

  // Polls STATUS until the history clear is over. An ERROR answer is
  // allowed only for a transfer that starts within 8 hclk cycles of the
  // release of rst_n.
  realtime core_release_time = 0;
  realtime core_fall_time    = 0;

  always @(posedge rst_n)
    core_release_time = $realtime;

  int      hclk_edges     = 0;
  int      core_fall_edge = 0;

  always @(posedge hclk)
    hclk_edges++;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fall_edge = hclk_edges;
  end

  task automatic read_status(output logic [31:0] value);
    int      status;
    realtime started;
    forever begin
      started = $realtime;
      ahb_read(REG_STATUS, value, status);
      check_duration(REG_STATUS);
      if (status == AHB_OKAY)
        return;
      if (status == AHB_ABORTED)
        fail("AHB reset while reading STATUS");
      if (!rst_n || started < core_release_time + 8 * HCLK_PERIOD)
        continue;
      fail($sformatf("STATUS read %0.1f ns after the release of rst_n ended with ERROR",
                     started - core_release_time));
    end
  endtask

  task automatic wait_clear();
    logic [31:0] value;
    for (int poll = 0; poll < 2000; poll++) begin
      read_status(value);
      if (!value[STATUS_CLEARING])
        return;
    end
    fail("STATUS.clearing still high after 2000 reads");
  endtask

  // Channel enable
  task automatic set_enable(logic [15:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (enabled_mask[c] && !mask[c])
        u_scoreboard.deactivate(c);
    reg_write(REG_ENABLE, {16'h0, mask});
    wait_clear();
    for (int c = 0; c < CHANNELS; c++)
      if (!enabled_mask[c] && mask[c])
        u_scoreboard.activate(c);
    enabled_mask = mask;
  endtask

  task automatic configure(int shift, int partitions, logic [39:0] base = DRAM_BASE);
    reg_write(REG_SHIFT, shift);
    reg_write(REG_PARTITIONS, partitions);
    reg_write(REG_DRAM_BASE_LO, base[31:0]);
    reg_write(REG_DRAM_BASE_HI, {24'h0, base[39:32]});
    u_scoreboard.shift      = shift;
    u_scoreboard.partitions = partitions;
    u_scoreboard.round_even = round_even;
    u_dram.window_base      = base;
  endtask

  // Random tail partitions and their spectra, in the FILTER layout of P =
  // partitions. Only the first stored ones are written when stored is set,
  // for a run too short to reach the others.
  task automatic load_random_tail(int channel, int partitions, int bits, int stored = 0);
    longint offset;
    if (stored == 0)
      stored = partitions;
    if (stored > BENCH_MAX_PARTITIONS)
      fail("bench holds at most 4 partitions");
    for (int p = 1; p <= stored; p++) begin
      for (int m = 0; m < HEAD_TAPS; m++)
        u_scoreboard.tail_taps[channel][p-1][m] = random_signed(bits);
      u_scoreboard.make_filter(channel, p);
      for (int k = 0; k < SPECTRUM_BINS; k++) begin
        offset = ((longint'(channel) * SPECTRUM_BINS + k) * partitions + (p - 1)) * 8;
        u_dram.write_double(offset, {u_scoreboard.filter_im[channel][p-1][k][31:0],
                                     u_scoreboard.filter_re[channel][p-1][k][31:0]});
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both resets at their minimum length from time zero
  task automatic power_on_reset();
    fork
      begin
        clk_wait(16);
        rst_n = 1;
      end
      begin
        hclk_wait(8);
        hresetn = 1;
      end
    join
    after_core_reset();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
  endtask

  // A running stream is stopped some edges before the release, because
  // the engine leaves reset a few edges after the pin and a sample in that
  // gap is neither taken nor counted.
  task automatic core_reset(int edges);
    @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 0;
    clk_wait(edges - 6);
    stream_stop = 1;
    clk_wait(6);
    rst_n = 1;
  endtask

  task automatic ahb_reset(int edges);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 0;
    hclk_wait(edges);
    hresetn = 1;
  endtask

  // Registers are in the core and return to their reset values with it.
  // The first read comes well inside the 256-cycle history clear.
  task automatic after_core_reset();
    logic [31:0] value;
    enabled_mask = '0;
    clk_wait(24);
    read_status(value);
    if (!value[STATUS_CLEARING])
      fail("STATUS.clearing low right after core reset");
    wait_clear();
    reg_check(REG_ENABLE, 32'h0, "ENABLE after core reset");
    reg_check(REG_SHIFT, 32'd23, "SHIFT after core reset");
    reg_check(REG_PARTITIONS, 32'd0, "PARTITIONS after core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Tail and channel steps
  // ---------------------------------------------------------------------------
  // The tail has no job left once the fabric and the FFT engine have been
  // quiet for this many edges. Every job step waits on one of the two.
  localparam int TAIL_QUIET_EDGES = 600;

  task automatic wait_tail_idle(int limit, string what);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < TAIL_QUIET_EDGES) begin
      clk_wait(1);
      waited++;
      quiet = u_dram.quiet() && u_fft.idle() ? quiet + 1 : 0;
      if (waited > limit)
        fail($sformatf("%s: tail still busy %0d cycles later", what, limit));
    end
  endtask

  // ENABLE 1 to 0 while the stream may still present samples of the
  // channels that stop
  task automatic disable_in_traffic(logic [15:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (enabled_mask[c] && !mask[c])
        u_scoreboard.begin_close(c);
    reg_write(REG_ENABLE, {16'h0, mask});
    for (int c = 0; c < CHANNELS; c++)
      if (enabled_mask[c] && !mask[c])
        u_scoreboard.deactivate(c);
    enabled_mask = mask;
  endtask

  // ENABLE 0 to 1 with COEF reads of one cluster between the STATUS polls,
  // so that the cluster port is often busy when the enable clear wants it
  task automatic enable_with_coef_reads(logic [15:0] mask, int channel, int cluster);
    logic [31:0] value;
    int          tap;
    reg_write(REG_ENABLE, {16'h0, mask});
    for (int poll = 0; poll < 2000; poll++) begin
      for (int i = 0; i < 6; i++) begin
        tap = cluster * 128 + int'($urandom_range(127));
        reg_read(coef_address(channel, tap), value);
        if (value !== coef_word(u_scoreboard.taps[channel][tap]))
          fail($sformatf("COEF read during an enable clear: channel %0d tap %0d reads %h, expected %h",
                         channel, tap, value, coef_word(u_scoreboard.taps[channel][tap])));
      end
      read_status(value);
      if (!value[STATUS_CLEARING]) begin
        for (int c = 0; c < CHANNELS; c++)
          if (!enabled_mask[c] && mask[c])
            u_scoreboard.activate(c);
        enabled_mask = mask;
        return;
      end
    end
    fail("STATUS.clearing still high after 2000 reads");
  endtask

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------
  // Each register offset with one address bit flipped reads the register
  // mapped there, 0 where none is, or a tap of channel 0 for bit 15. Writes
  // to the unmapped ones change nothing. Every register must hold a nonzero
  // value and stay still meanwhile.
  localparam int REGISTERS = 12;

  function automatic logic [31:0] decode_expected(logic [15:0] address, logic [31:0] values [REGISTERS]);
    if (address[15])
      return coef_word(u_scoreboard.taps[0][int'(address[14:13]) * 128 + int'(address[8:2])]);
    if (address < 16'(4 * REGISTERS))
      return values[address[5:2]];
    return 32'h0;
  endfunction

  task automatic check_decode(string what);
    logic [31:0] values [REGISTERS];
    logic [15:0] alias_address;
    logic [31:0] value;
    for (int r = 0; r < REGISTERS; r++)
      reg_read(16'(4 * r), values[r]);
    for (int r = 0; r < REGISTERS; r++)
      if (values[r] == 32'h0)
        fail($sformatf("%s: register %h is 0, the decode check needs a value", what, 16'(4 * r)));

    for (int r = 0; r < REGISTERS; r++)
      for (int b = 2; b < 16; b++) begin
        alias_address = 16'(4 * r) ^ (16'h1 << b);
        reg_read(alias_address, value);
        if (value !== decode_expected(alias_address, values))
          fail($sformatf("%s: offset %h reads %h, expected %h", what, alias_address, value,
                         decode_expected(alias_address, values)));
      end

    for (int r = 0; r < REGISTERS; r++)
      for (int b = 6; b < 15; b++)
        reg_write(16'(4 * r) ^ (16'h1 << b), r == int'(REG_STATUS >> 2) ? 32'hffff_ffff : ~values[r]);
    for (int r = 0; r < REGISTERS; r++)
      reg_check(16'(4 * r), values[r], $sformatf("%s, after writes to unmapped offsets", what));
  endtask

  // ---------------------------------------------------------------------------
  // End of a run
  // ---------------------------------------------------------------------------
  task automatic check_counters(bit underruns_allowed);
    logic [31:0] value;
    reg_check(REG_DROP_COUNT, 32'(u_scoreboard.predicted_drops), "DROP_COUNT");
    if (!underruns_allowed) begin
      reg_check(REG_UNDERRUN_COUNT, 32'h0, "UNDERRUN_COUNT");
      reg_read(REG_STATUS, value);
      if (value[STATUS_UNDERRUN])
        fail("STATUS.underrun set");
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_AXI_ERROR])
      fail("STATUS.axi_error set");
  endtask

  task automatic print_latency();
    if (u_scoreboard.results_checked == 0)
      fail("no result was checked");
    $display("FIGURE latency_min %0d", u_scoreboard.latency_min);
    $display("FIGURE latency_max %0d", u_scoreboard.latency_max);
  endtask

  task automatic finish_run(bit underruns_allowed);
    drain();
    check_counters(underruns_allowed);
    print_latency();
    $display("%0d results checked, %0d with a tail term, %0d FFT jobs, %0d DRAM reads, %0d DRAM writes",
             u_scoreboard.results_checked, u_scoreboard.tail_results,
             u_fft.forward_jobs + u_fft.inverse_jobs, u_dram.reads_done, u_dram.writes_done);
    $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // Scenario vectors
  // ===========================================================================
  typedef struct packed {
    longint      cycle;
    logic [3:0]  channel;
    logic [23:0] data;
    bit          accepted;
  } scenario_sample_t;

  scenario_sample_t scenario_samples [$];
  logic [23:0]      scenario_taps [0:CHANNELS*HEAD_TAPS-1];

  int scenario_enable;
  int scenario_shift;
  int scenario_partitions;
  int scenario_sample_count;
  int scenario_result_count;
  int scenario_spectrum_words;
  int scenario_drops;
  int scenario_underruns;
  int scenario_last_cycle;

  function automatic int open_case(string scenario, string file);
    int descriptor;
    string path;
    string header;
    path       = {"tests/cases/", scenario, "/", file};
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail($sformatf("cannot read %s", path));
    void'($fgets(header, descriptor));
    return descriptor;
  endfunction

  task automatic read_scenario_config(string scenario);
    int    descriptor;
    string name;
    int    value;
    scenario_enable         = -1;
    scenario_shift          = -1;
    scenario_partitions     = -1;
    scenario_sample_count   = -1;
    scenario_result_count   = -1;
    scenario_spectrum_words = -1;
    scenario_drops          = -1;
    scenario_underruns      = -1;
    scenario_last_cycle     = -1;
    descriptor = open_case(scenario, "config.txt");
    while (!$feof(descriptor)) begin
      if ($fscanf(descriptor, "%s %d\n", name, value) != 2)
        break;
      case (name)
        "ENABLE":         scenario_enable         = value;
        "SHIFT":          scenario_shift          = value;
        "PARTITIONS":     scenario_partitions     = value;
        "SAMPLES":        scenario_sample_count   = value;
        "RESULTS":        scenario_result_count   = value;
        "SPECTRUM_WORDS": scenario_spectrum_words = value;
        "DROPS":          scenario_drops          = value;
        "UNDERRUNS":      scenario_underruns      = value;
        "LAST_CYCLE":     scenario_last_cycle     = value;
        default:          ;
      endcase
    end
    $fclose(descriptor);
    if (scenario_enable < 0 || scenario_shift < 0 || scenario_partitions < 0 ||
        scenario_sample_count < 0 || scenario_result_count < 0 || scenario_spectrum_words < 0 ||
        scenario_drops < 0 || scenario_last_cycle < 0 || scenario_underruns < 0)
      fail($sformatf("scenario %s: config.txt lacks a value", scenario));
    if (scenario_underruns != 0)
      fail($sformatf("scenario %s expects %0d underruns, the bench checks for none", scenario,
                     scenario_underruns));
  endtask

  task automatic load_scenario_spectra(string scenario);
    int          descriptor;
    int          words;
    logic [31:0] offset;
    logic [63:0] word;
    longint      index;
    int          channel;
    int          bin;
    int          partition;
    descriptor = open_case(scenario, "spectra.txt");
    words      = 0;
    while (!$feof(descriptor)) begin
      if ($fscanf(descriptor, "%h %h\n", offset, word) != 2)
        break;
      u_dram.write_double(longint'(offset), word);
      index     = longint'(offset) / 8;
      partition = int'(index % scenario_partitions) + 1;
      bin       = int'((index / scenario_partitions) % SPECTRUM_BINS);
      channel   = int'(index / (scenario_partitions * SPECTRUM_BINS));
      if (partition > BENCH_MAX_PARTITIONS)
        fail($sformatf("scenario %s uses partition %0d, the bench holds 4", scenario, partition));
      u_scoreboard.set_filter(channel, partition, bin, longint'($signed(word[31:0])),
                              longint'($signed(word[63:32])));
      words++;
    end
    $fclose(descriptor);
    if (words != scenario_spectrum_words)
      fail($sformatf("scenario %s: %0d spectrum words, config.txt says %0d", scenario, words,
                     scenario_spectrum_words));
  endtask

  task automatic load_scenario_taps(string scenario);
    string path;
    path = {"tests/cases/", scenario, "/taps.hex"};
    for (int i = 0; i < CHANNELS * HEAD_TAPS; i++)
      scenario_taps[i] = '0;
    $readmemh(path, scenario_taps);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!scenario_enable[c])
        continue;
      for (int t = 0; t < HEAD_TAPS; t++)
        u_scoreboard.set_tap(c, t, longint'($signed(scenario_taps[c * HEAD_TAPS + t])));
      load_taps(c);
    end
  endtask

  task automatic read_scenario_stream(string scenario, longint start_edge);
    int               descriptor;
    int               cycle;
    int               channel;
    logic [23:0]      data;
    int               accepted;
    int               results;
    scenario_sample_t entry;
    scenario_samples.delete();
    descriptor = open_case(scenario, "samples.txt");
    while (!$feof(descriptor)) begin
      if ($fscanf(descriptor, "%d %d %h %d\n", cycle, channel, data, accepted) != 4)
        break;
      entry.cycle    = cycle;
      entry.channel  = 4'(channel);
      entry.data     = data;
      entry.accepted = accepted != 0;
      scenario_samples.push_back(entry);
      u_scoreboard.expect_model_accept(start_edge + cycle, accepted != 0);
    end
    $fclose(descriptor);
    if (scenario_samples.size() != scenario_sample_count)
      fail($sformatf("scenario %s: %0d samples, config.txt says %0d", scenario,
                     scenario_samples.size(), scenario_sample_count));

    descriptor = open_case(scenario, round_even ? "expected_b.txt" : "expected_a.txt");
    results    = 0;
    while (!$feof(descriptor)) begin
      if ($fscanf(descriptor, "%d %d %h\n", cycle, channel, data) != 3)
        break;
      u_scoreboard.expect_model_result(start_edge + cycle, channel, data);
      results++;
    end
    $fclose(descriptor);
    if (results != scenario_result_count)
      fail($sformatf("scenario %s: %0d results, config.txt says %0d", scenario, results,
                     scenario_result_count));
  endtask

  // Set-up in the order the vectors assume, then the stream from edge S
  task automatic prepare_scenario(string scenario);
    read_scenario_config(scenario);
    configure(scenario_shift, scenario_partitions);
    load_scenario_spectra(scenario);
    load_scenario_taps(scenario);
    set_enable(16'(scenario_enable));
  endtask

  task automatic play_scenario(string scenario);
    longint start_edge;
    start_edge = edge_now() + 8;
    read_scenario_stream(scenario, start_edge);
    foreach (scenario_samples[i])
      present_at(start_edge + scenario_samples[i].cycle, int'(scenario_samples[i].channel),
                 scenario_samples[i].data);
    if (start_edge + scenario_last_cycle + 1 > edge_now())
      clk_wait(int'(start_edge + scenario_last_cycle + 1 - edge_now()));
    if (u_scoreboard.model_results.size() != 0)
      fail($sformatf("scenario %s: %0d model results never came due", scenario,
                     u_scoreboard.model_results.size()));
    if (u_scoreboard.predicted_drops != scenario_drops)
      fail($sformatf("scenario %s: bench counts %0d drops, config.txt says %0d", scenario,
                     u_scoreboard.predicted_drops, scenario_drops));
    $display("scenario %s: %0d samples, %0d results, edges %0d to %0d", scenario,
             scenario_samples.size(), scenario_result_count, start_edge, edge_now());
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // workload, same_channel, tail_scaling and random play the model's vectors
  // and check them against its expected results. The other runs make their
  // own stimulus, and the scoreboard's direct head sum and its transform
  // arithmetic, which is the FFT model's, give their expected results.

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] cycles;
    logic [31:0] count;
    logic [31:0] head;
    idle_noise = 0;
    prepare_scenario("workload");
    play_scenario("workload");

    reg_read(REG_TAIL_CMAC_CYCLES, cycles);
    reg_read(REG_TAIL_CMAC_COUNT, count);
    if (cycles == 0 || count == 0 || count > cycles || count % SPECTRUM_BINS != 0 ||
        count > SPECTRUM_BINS * scenario_partitions)
      fail($sformatf("TAIL_CMAC_CYCLES %0d and TAIL_CMAC_COUNT %0d after the workload", cycles, count));
    $display("FIGURE tail_cmac_pct %0d", 100 * count / cycles);

    // One sample on every channel at back-to-back edges
    drain();
    if (scenario_enable != 16'hffff)
      fail("workload scenario does not enable all 16 channels");
    reg_write(REG_HEAD_CYCLES, 32'h0);
    reg_check(REG_HEAD_CYCLES, 32'h0, "HEAD_CYCLES after its clear");
    for (int c = 0; c < CHANNELS; c++)
      present(c, sample_value(MEDIUM));
    drain();
    reg_read(REG_HEAD_CYCLES, head);
    $display("FIGURE head_cycles %0d", head);
    if (head == 0)
      fail("HEAD_CYCLES is 0 after a burst of 16 passes");
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // reset_core
  // ---------------------------------------------------------------------------
  // Outcome of a COEF write that a reset may have cut: the tap must hold the
  // old or the new value, and the new one if the write was answered OKAY.
  task automatic resolve_cut_write(int channel, int tap, longint old_value, longint new_value,
                                   int status, string what);
    logic [31:0] value;
    reg_read(coef_address(channel, tap), value);
    if (value === coef_word(new_value)) begin
      u_scoreboard.set_tap(channel, tap, new_value);
    end else if (value === coef_word(old_value)) begin
      if (status == AHB_OKAY)
        fail($sformatf("%s: write answered OKAY but the tap holds the old value %h", what, value));
    end else begin
      fail($sformatf("%s: tap holds %h, neither the old %h nor the new %h", what, value,
                     coef_word(old_value), coef_word(new_value)));
    end
  endtask

  task automatic run_reset_core();
    int          status;
    int          status_first;
    int          errors;
    logic [31:0] value;
    longint      old_value;
    longint      new_value;
    realtime     release_time;
    realtime     started;
    realtime     cut_ended;
    int          cut_edges;
    bit          cut_done;
    longint      first_old;
    longint      first_new;

    configure(23, 0);
    load_random_taps(0, 17);
    load_random_taps(1, 17);
    set_enable(16'h0003);

    // Minimum-length reset in mid-traffic, a COEF write under way when it
    // falls, and a COEF write in the first hclk cycle after it ends
    for (int t = 0; t < 64; t++)
      tap_write(13, t, random_signed(24));
    tap_write(12, 5, random_signed(24));
    tap_write(12, 6, random_signed(24));
    old_value   = u_scoreboard.taps[12][5];
    new_value   = random_signed(24);
    first_old   = u_scoreboard.taps[12][6];
    first_new   = random_signed(24);
    cut_done    = 0;
    cut_ended   = 0;
    fork
      stream(16'h0003, 400, LOUD);
      begin
        wait_sent(60);
        fork
          begin
            ahb_write(coef_address(12, 5), coef_word(new_value), status);
            cut_ended = $realtime;
            cut_edges = hclk_edges - core_fall_edge;
            cut_done  = 1;
          end
          begin
            hclk_wait(2);
            core_reset(16);
            wait (cut_done);
            ahb_write(coef_address(12, 6), coef_word(first_new), status_first);
          end
        join
      end
    join
    if (status != AHB_ERROR && cut_ended > core_fall_time && cut_edges > RESET_OKAY_EDGES)
      fail($sformatf("COEF write in progress when rst_n fell ended with %s at hclk edge %0d after the fall, expected ERROR",
                     status_name(status), cut_edges));
    $display("reset_core: cut write %s, write in the first cycle after the reset %s",
             status_name(status), status_name(status_first));
    after_core_reset();
    resolve_cut_write(12, 5, old_value, new_value, status, "COEF write cut by core reset");
    resolve_cut_write(12, 6, first_old, first_new, status_first, "COEF write right after core reset");
    reg_check(REG_DROP_COUNT, 32'h0, "DROP_COUNT after samples during core reset");

    configure(23, 0);
    set_enable(16'h0003);
    stream(16'h0003, 120, LOUD);
    drain();
    check_counters(0);

    // Longer reset: accesses while it lasts end with ERROR and change
    // nothing, samples during the clear after it are dropped and counted
    errors = 0;
    fork
      stream(16'h0003, 2000, LOUD);
      begin
        wait_sent(40);
        stream_stop = 1;
        @(posedge clk);
        #(CLK_DRIVE);
        rst_n = 0;
        release_time = $realtime + 300 * clk_period;
        #(12.0);
        while ($realtime < release_time - 30.0) begin
          started   = $realtime;
          new_value = random_signed(24);
          if ((errors % 3) == 0)
            ahb_read(coef_address(0, errors), value, status);
          else if ((errors % 3) == 1)
            ahb_write(coef_address(13, errors), coef_word(new_value), status);
          else
            ahb_write(REG_SHIFT, 32'd5, status);
          if ($realtime < release_time && status != AHB_ERROR)
            fail($sformatf("AHB access started %0.1f ns into the core reset ended with %s",
                           started - (release_time - 300 * clk_period), status_name(status)));
          errors++;
        end
        if (release_time > $realtime)
          #(release_time - $realtime);
        @(posedge clk);
        #(CLK_DRIVE);
        rst_n = 1;
      end
    join
    $display("reset_core: %0d accesses during the core reset answered ERROR", errors);

    // Samples into the history clear
    clk_wait(20);
    for (int i = 0; i < 6; i++) begin
      present(i % 2, sample_value(LOUD));
      clk_wait(3);
    end
    clk_wait(24);
    wait_clear();
    reg_check(REG_DROP_COUNT, 32'(u_scoreboard.predicted_drops), "DROP_COUNT after samples during the clear");
    if (u_scoreboard.predicted_drops != 6)
      fail("bench expected six drops during the clear");
    for (int i = 1; i < errors; i += 3)
      tap_check(13, i, u_scoreboard.taps[13][i], "COEF write refused during core reset");
    reg_check(REG_SHIFT, 32'd23, "SHIFT after a write refused during core reset");

    enabled_mask = '0;
    configure(23, 0);
    set_enable(16'h0003);
    stream(16'h0003, 120, LOUD);
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // reset_ahb
  // ---------------------------------------------------------------------------
  task automatic run_reset_ahb();
    int          status_cut;
    int          status_next;
    int          length;
    realtime     started;
    longint      old_value;
    longint      new_value;
    longint      next_value;

    configure(23, 0);
    load_random_taps(0, 17);
    load_random_taps(1, 17);
    for (int t = 0; t < 64; t++)
      tap_write(9, t, random_signed(24));
    set_enable(16'h0003);

    // Length of an uncut COEF write in hclk cycles
    @(posedge hclk);
    #(HCLK_DRIVE);
    started = $realtime;
    tap_write(9, 100, random_signed(24));
    length = int'(($realtime - started) / HCLK_PERIOD);
    $display("reset_ahb: COEF write takes %0d hclk cycles", length);

    // hresetn at every cycle of a COEF write, with traffic on the core
    fork
      stream(16'h0003, 100000, LOUD);
      begin
        for (int cut = 0; cut <= length + 1; cut++) begin
          old_value  = u_scoreboard.taps[9][cut];
          new_value  = random_signed(24);
          next_value = random_signed(24);
          @(posedge hclk);
          #(HCLK_DRIVE);
          fork
            ahb_write(coef_address(9, cut), coef_word(new_value), status_cut);
            begin
              if (cut > 0)
                hclk_wait(cut);
              hresetn = 0;
              hclk_wait(8);
              hresetn = 1;
              ahb_write(coef_address(9, 64 + cut), coef_word(next_value), status_next);
            end
          join
          if (status_next != AHB_OKAY)
            fail($sformatf("write in the first cycle after hresetn ended with %s",
                           status_name(status_next)));
          u_scoreboard.set_tap(9, 64 + cut, next_value);
          resolve_cut_write(9, cut, old_value, new_value, status_cut,
                            $sformatf("COEF write cut by hresetn after %0d cycles", cut));
          tap_check(9, 64 + cut, next_value, "write in the first cycle after hresetn");
        end
        stream_stop = 1;
      end
    join

    // The core kept its settings and its traffic through the AHB resets. A
    // rewrite of ENABLE with the same bits must not clear the channels.
    reg_check(REG_ENABLE, 32'h3, "ENABLE after AHB resets");
    reg_check(REG_SHIFT, 32'd23, "SHIFT after AHB resets");
    fork
      stream(16'h0003, 60, LOUD);
      begin
        wait_sent(20);
        reg_write(REG_ENABLE, 32'h3);
        // tail_idle may read either value while traffic runs at P = 0
        reg_check(REG_STATUS, 32'h0, "STATUS after rewriting ENABLE", 32'h7);
      end
    join
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // reset_both
  // ---------------------------------------------------------------------------
  task automatic check_traffic(int samples);
    stream(16'h0001, samples, LOUD);
    drain();
    check_counters(0);
  endtask

  task automatic run_reset_both();
    configure(23, 0);
    load_random_taps(0, 17);
    set_enable(16'h0001);
    check_traffic(40);

    // Core reset alone
    fork
      stream(16'h0001, 1000, LOUD);
      begin
        wait_sent(20);
        core_reset(16);
        stream_stop = 1;
      end
    join
    after_core_reset();
    configure(23, 0);
    set_enable(16'h0001);
    check_traffic(40);

    // AHB reset alone
    fork
      stream(16'h0001, 40, LOUD);
      begin
        wait_sent(20);
        ahb_reset(8);
      end
    join
    drain();
    check_counters(0);

    // Both together, with three overlaps
    for (int overlap = 0; overlap < 3; overlap++) begin
      fork
        stream(16'h0001, 1000, LOUD);
        begin
          wait_sent(20);
          fork
            core_reset(16);
            begin
              if (overlap == 1)
                hclk_wait(3);
              ahb_reset(8);
            end
            begin
              if (overlap == 2)
                clk_wait(10);
            end
          join
          stream_stop = 1;
        end
      join
      after_core_reset();
      configure(23, 0);
      set_enable(16'h0001);
      check_traffic(40);
    end
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // macro_overwrite
  // ---------------------------------------------------------------------------
  task automatic check_size_error(logic [15:0] address, logic [2:0] size);
    logic [31:0] value;
    int status;
    bus(1, address, 32'h0000_0015, size, value, status);
    if (status != AHB_ERROR)
      fail($sformatf("write of size %0d to %h ended with %s, expected ERROR", size, address,
                     status_name(status)));
    bus(0, address, '0, size, value, status);
    if (status != AHB_ERROR)
      fail($sformatf("read of size %0d from %h ended with %s, expected ERROR", size, address,
                     status_name(status)));
  endtask

  task automatic run_macro_overwrite();
    int     taps_probed [4];
    longint word_values [4];
    int     base;
    int     writes;
    int     tap;

    // Register map
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_ID | 16'h3, ID_VALUE, "ID with HADDR[1:0] set");
    reg_check(REG_STATUS, has_tail_idle ? 32'h8 : 32'h0, "STATUS at reset");
    reg_check(REG_DRAM_BASE_LO, 32'h0, "DRAM_BASE_LO at reset");
    reg_check(REG_DRAM_BASE_HI, 32'h0, "DRAM_BASE_HI at reset");
    reg_check(REG_DROP_COUNT, 32'h0, "DROP_COUNT at reset");
    reg_check(REG_UNDERRUN_COUNT, 32'h0, "UNDERRUN_COUNT at reset");
    reg_check(REG_HEAD_CYCLES, 32'h0, "HEAD_CYCLES at reset");
    reg_check(REG_TAIL_CMAC_CYCLES, 32'h0, "TAIL_CMAC_CYCLES at reset");
    reg_check(REG_TAIL_CMAC_COUNT, 32'h0, "TAIL_CMAC_COUNT at reset");
    reg_write(REG_SHIFT, 32'hffff_ffff);
    reg_check(REG_SHIFT, 32'd63, "SHIFT holds bits 5:0");
    reg_write(REG_PARTITIONS, 32'd200);
    reg_check(REG_PARTITIONS, 32'd187, "PARTITIONS above 187");
    reg_write(REG_PARTITIONS | 16'h2, 32'd5);
    reg_check(REG_PARTITIONS, 32'd5, "PARTITIONS written with HADDR[1:0] set");
    reg_write(REG_DRAM_BASE_LO, 32'hffff_ffff);
    reg_check(REG_DRAM_BASE_LO, 32'hfc00_0000, "DRAM_BASE_LO bits 25:0");
    reg_write(REG_DRAM_BASE_HI, 32'hffff_ffff);
    reg_check(REG_DRAM_BASE_HI, 32'h0000_00ff, "DRAM_BASE_HI bits 7:0");
    reg_write(16'h0040, 32'h1234_5678);
    reg_check(16'h0040, 32'h0, "unmapped offset 0x0040");
    reg_write(16'h7ffc, 32'h1234_5678);
    reg_check(16'h7ffc, 32'h0, "unmapped offset 0x7ffc");
    u_ahb.idle_beat(2'b00, REG_SHIFT);
    u_ahb.idle_beat(2'b01, REG_SHIFT);
    check_size_error(REG_SHIFT, 3'd0);
    check_size_error(REG_SHIFT, 3'd1);
    check_size_error(coef_address(2, 3), 3'd1);
    reg_check(REG_SHIFT, 32'd63, "SHIFT after refused narrow writes");

    // Overwrite of one slot in each bank of every cluster, neighbours kept
    taps_probed = '{0, 5, 66, 127};
    for (int cluster = 0; cluster < 4; cluster++)
      for (int probe = 0; probe < 4; probe++)
        for (int channel = 0; channel < CHANNELS; channel += 15) begin
          base = cluster * 128 + (taps_probed[probe] / 4) * 4;
          for (int slot = 0; slot < 4; slot++) begin
            word_values[slot] = random_signed(24);
            tap_write(channel, base + slot, word_values[slot]);
          end
          tap_write(channel, cluster * 128 + taps_probed[probe], 24'h7fffff);
          tap_write(channel, cluster * 128 + taps_probed[probe], 0);
          tap_check(channel, cluster * 128 + taps_probed[probe], 0, "tap written with a value, then zero");
          tap_write(channel, cluster * 128 + taps_probed[probe], 24'h5a5a5a);
          tap_write(channel, cluster * 128 + taps_probed[probe], 24'ha5a5a5);
          tap_check(channel, cluster * 128 + taps_probed[probe], 24'ha5a5a5, "tap overwritten");
          for (int slot = 0; slot < 4; slot++)
            if (base + slot != cluster * 128 + taps_probed[probe])
              tap_check(channel, base + slot, word_values[slot], "neighbour of a written tap");
        end

    // Every tap is written with ones before its random value, so a macro
    // that ORs writes would spoil every result. 300 samples per channel
    // rewrite every history slot more than once.
    configure(23, 0);
    for (int t = 0; t < HEAD_TAPS; t++)
      tap_write(3, t, -1);
    load_random_taps(3, 17);
    load_random_taps(4, 17);
    set_enable(16'h0018);

    // Tap and SHIFT writes in traffic, 900 edges apart so that no sample
    // in flight meets two of them
    fork
      stream(16'h0018, 600, LOUD);
      begin
        for (int i = 0; i < 3; i++) begin
          clk_wait(900);
          tap_write(4, 37 + 150 * i, random_signed(17));
        end
        clk_wait(900);
        reg_write(REG_SHIFT, 32'd21);
        u_scoreboard.change_shift(21);
        clk_wait(900);
        reg_write(REG_SHIFT, 32'd23);
        u_scoreboard.change_shift(23);
      end
    join

    // Taps of a channel without samples, each read back at once, while the
    // clusters run the passes of channels 3 and 4. Tap steps of 67 visit
    // all four clusters.
    writes      = 0;
    stream_sent = 0;
    fork
      stream(16'h0018, 16 * 8, LOUD);
      while (stream_sent < 16 * 8) begin
        tap = (writes * 67) % HEAD_TAPS;
        tap_write(9, tap, random_signed(24));
        tap_check(9, tap, u_scoreboard.taps[9][tap], "tap written during passes");
        writes++;
      end
    join
    $display("macro_overwrite: %0d taps written and read back during passes", writes);

    // SHIFT 0 with small taps and samples, so that the low bits of every
    // lane sum reach the result port
    drain();
    load_random_taps(5, 8);
    set_enable(16'h0038);
    reg_write(REG_SHIFT, 32'd0);
    u_scoreboard.change_shift(0);
    stream(16'h0020, 16 * 10, SMALL);
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // restart_silence
  // ---------------------------------------------------------------------------
  localparam int RESTART_CHANNELS [6] = '{2, 3, 4, 5, 6, 12};

  task automatic run_restart_silence();
    int     clears;
    longint start_edge;
    configure(23, 2);
    load_random_taps(0, 17);
    load_random_taps(1, 17);
    load_random_tail(0, 2, 15);
    load_random_tail(1, 2, 15);
    u_dram.reorder = 1;
    set_enable(16'h0003);
    stream(16'h0001, 560, LOUD);

    // Channel 0 off and on again while its own samples are in flight and
    // channel 1 streams
    fork
      stream(16'h0002, 200, LOUD);
      begin
        wait_sent(20);
        set_enable(16'h0002);
        set_enable(16'h0003);
      end
    join

    // From silence, past every block that could hold a residue of the loud
    // run in the input ring or the delay line
    stream(16'h0001, 1280, SILENT);
    drain();
    if (u_scoreboard.tail_results == 0)
      fail("loud run gave no tail term");

    // PARTITIONS written while the last job of channel 0 may still run, with
    // every channel disabled, which the interface allows. The tail must
    // still serve the jobs that restart_queued_job checks.
    set_enable(16'h0000);
    configure(23, 0);
    clk_wait(20000);
    configure(23, 2);

    // Channel 0 at counts 128 and up and channel 1 below 128, alternating
    // in bursts of 16 and 15 at the highest rate, so that every place of a
    // cluster's sample queue sees both halves of the count
    restart_queued_job();
    set_enable(16'h0000);
    configure(23, 0);
    set_enable(16'h0003);
    stream(16'h0001, 128, LOUD);
    drain();
    start_edge = edge_now() + 8;
    for (int burst = 0; burst < 8; burst++)
      for (int i = 0; i < 16 - burst % 2; i++)
        present_at(start_edge + 800 * burst + i, i % 2, sample_value(LOUD));
    drain();

    // Enable clears of channels 2 to 15 over and over, while channels 0 and
    // 1 keep every cluster busy at the highest rate. Their results must stay
    // exact and on time.
    clears      = 0;
    stream_sent = 0;
    fork
      stream(16'h0003, 16 * 12, LOUD);
      while (stream_sent < 16 * 11) begin
        reg_write(REG_ENABLE, 32'hffff);
        wait_clear();
        reg_write(REG_ENABLE, 32'h0003);
        clears++;
      end
    join
    $display("restart_silence: channels 2 to 15 enabled %0d times during passes of channels 0 and 1", clears);
    restart_at_beat_ends();
    finish_run(0);
  endtask

  // The job of channel 12 waits behind the slow job of channel 2 while
  // channel 12 is disabled and enabled again, and channel 5 queues a job
  // meanwhile. The job of channel 12 has not started, so it is dropped, and
  // only the jobs of channels 2 to 6 reach the FFT engine. Seven jobs of
  // channel 0 came before, so the job of channel 12 is the 12th entry.
  task automatic restart_queued_job();
    longint forward_before;
    longint inverse_before;
    drain();
    wait_tail_idle(100000, "jobs of channel 0");
    foreach (RESTART_CHANNELS[i]) begin
      load_random_taps(RESTART_CHANNELS[i], 17);
      load_random_tail(RESTART_CHANNELS[i], 2, 15);
    end
    set_enable(16'h107f);
    stream(16'h107c, 6 * 240, LOUD);
    drain();

    forward_before      = u_fft.forward_jobs;
    inverse_before      = u_fft.inverse_jobs;
    u_dram.read_latency = 8000;
    stream(16'h105c, 5 * 16, LOUD);
    drain();
    set_enable(16'h007f);
    set_enable(16'h107f);
    stream(16'h0020, 16, LOUD);
    drain();
    if (u_fft.forward_jobs != forward_before)
      fail("bench: the job of channel 2 left its forward phase before channel 12 was enabled again");
    u_dram.read_latency = 40;

    wait_tail_idle(200000, "jobs of channels 2 to 6");
    if (u_fft.forward_jobs - forward_before != 5 || u_fft.inverse_jobs - inverse_before != 5)
      fail($sformatf("%0d forward and %0d inverse FFT jobs after a queued job's channel was enabled again, expected 5 each",
                     u_fft.forward_jobs - forward_before, u_fft.inverse_jobs - inverse_before));
    set_enable(16'h0003);
  endtask

  // Enable rise of channel 12 inside a burst of beat ends of the other 15
  // channels, one per edge, so that a sample beat of another channel is
  // queued for the input ring at the rise. Channel 12 must then run its jobs
  // and get its tail terms. The other channels carry silence, since their
  // taps are not loaded. The bench sees only ports, so the burst starts a
  // fixed 40 edges after the ENABLE write begins: on the RTL of this bench's
  // commit the tail's enable of channel 12 rose 50 edges after that, in the
  // middle of the burst.
  task automatic restart_at_beat_ends();
    longint start_edge;
    drain();
    set_enable(16'h0000);
    configure(23, 1);
    load_random_taps(12, 17);
    load_random_tail(12, 1, 15);
    set_enable(16'hefff);
    stream(16'hefff, 15 * 3, SILENT);
    drain();
    start_edge = edge_now() + 4;
    fork
      reg_write(REG_ENABLE, 32'hffff);
      for (int i = 0; i < 15; i++)
        present_at(start_edge + 40 + i, i < 12 ? i : i + 1, sample_value(SILENT));
    join
    wait_clear();
    u_scoreboard.activate(12);
    enabled_mask = 16'hffff;

    stream(16'h1000, 2 * 256 + 16, LOUD);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // same_channel
  // ---------------------------------------------------------------------------
  task automatic run_same_channel();
    prepare_scenario("same_channel");
    play_scenario("same_channel");
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // axi_reset
  // ---------------------------------------------------------------------------
  task automatic run_axi_reset();
    int          waited;
    logic [31:0] value;
    configure(23, 1);
    load_random_taps(0, 17);
    load_random_tail(0, 1, 15);
    set_enable(16'h0001);

    // Core reset at the sixth beat of a read burst
    fork
      stream(16'h0001, 100000, LOUD);
      begin
        wait_sent(256);
        waited = 0;
        while (!(read_burst_beat == 5 && m_axi_rvalid && !m_axi_rlast)) begin
          @(posedge clk);
          waited++;
          if (waited > 40000)
            fail("no read burst of six beats or more after block 1");
        end
        #(CLK_DRIVE);
        stream_stop = 1;
        rst_n = 0;
        clk_wait(16);
        rst_n = 1;
      end
    join
    $display("axi_reset: core reset at edge %0d in a read burst, FFT request beats %0d, FFT jobs done %0d",
             edge_now(), u_fft.request_beats, u_fft.forward_jobs + u_fft.inverse_jobs);
    after_core_reset();

    // One read and one write answered SLVERR after the restart. The data is
    // used as returned, so results stay exact. The readies of the fabric and
    // the FFT engine stall at random, so the write queues fill during the
    // job writes.
    configure(23, 1);
    set_enable(16'h0001);
    u_dram.read_errors    = 1;
    u_dram.write_errors   = 1;
    u_dram.stall_chance   = 20;
    u_dram.stall_longest  = 60;
    u_fft.stall_chance    = 20;
    u_fft.stall_longest   = 30;
    stream(16'h0001, 800, LOUD);
    $display("axi_reset: %0d edges with AW or W stalled", u_dram.stalled_edges);
    if (u_scoreboard.tail_results == 0)
      fail("no tail term after the restart");
    drain();
    reg_read(REG_STATUS, value);
    if (!value[STATUS_AXI_ERROR])
      fail("STATUS.axi_error not set after SLVERR responses");
    reg_write(REG_STATUS, 32'h1 << STATUS_AXI_ERROR);
    reg_read(REG_STATUS, value);
    if (value[STATUS_AXI_ERROR])
      fail("STATUS.axi_error not cleared by writing 1");
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // tail_late
  // ---------------------------------------------------------------------------
  task automatic run_tail_late();
    logic [31:0] underruns;
    logic [31:0] value;
    configure(23, 1);
    load_random_taps(0, 17);
    load_random_tail(0, 1, 15);
    set_enable(16'h0001);

    // Slow DRAM from the job of block 1 until block 2 has begun, and again
    // in block 3. Results up to block 4 may lack their tail term, later ones
    // must have it.
    u_scoreboard.tail_optional = 1;
    fork
      stream(16'h0001, 1280, LOUD);
      begin
        wait_sent(250);
        u_dram.read_latency  = 3000;
        u_dram.read_beat_gap = 8;
        wait_sent(520);
        u_dram.read_latency  = 24;
        u_dram.read_beat_gap = 1;

        // Tail-sample reads of block 3 slow for 60 samples, far more than
        // are in flight
        wait_sent(800);
        u_dram.read_latency  = 3000;
        wait_sent(860);
        u_dram.read_latency  = 24;
        wait_sent(1030);
        u_scoreboard.tail_optional = 0;
      end
    join
    drain();
    if (u_scoreboard.tails_missing == 0)
      fail("slow DRAM gave no late tail sample");

    reg_read(REG_UNDERRUN_COUNT, underruns);
    $display("tail_late: %0d results without their tail term, %0d undecidable, UNDERRUN_COUNT %0d",
             u_scoreboard.tails_missing, u_scoreboard.tails_ambiguous, underruns);
    if (underruns < u_scoreboard.tails_missing ||
        underruns > u_scoreboard.tails_missing + u_scoreboard.tails_ambiguous)
      fail($sformatf("UNDERRUN_COUNT %0d, expected %0d to %0d", underruns,
                     u_scoreboard.tails_missing, u_scoreboard.tails_missing + u_scoreboard.tails_ambiguous));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_UNDERRUN])
      fail("STATUS.underrun not set after late tail samples");

    // Address decode, with every register nonzero and the tail idle
    for (int i = 0; i < 3; i++) begin
      present(3, sample_value(LOUD));
      clk_wait(2);
    end
    wait_tail_idle(40000, "tail_late");
    check_decode("tail_late");

    // Sticky flag and counter clear
    reg_write(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
    reg_read(REG_STATUS, value);
    if (value[STATUS_UNDERRUN])
      fail("STATUS.underrun not cleared by writing 1");
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
    reg_check(REG_UNDERRUN_COUNT, 32'h0, "UNDERRUN_COUNT after its clear");
    if (overload)
      run_overload();
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // tail_late +overload
  // ---------------------------------------------------------------------------
  // Channel 0 runs near the highest accepted rate and channels 1 to 3 take
  // every 16th sample in turn. From the end of block OVERLOAD_BLOCK of
  // channel 0 the DRAM reads and the FFT engine are slow and AW/W stall, far
  // outside the load condition. Then the load is normal again with no
  // register write.
  localparam int HOP_SAMPLES         = 256;
  localparam int OVERLOAD_PARTITIONS = 2;
  localparam int OVERLOAD_BLOCK      = 4;
  localparam int OVERLOAD_READ       = 70000;
  localparam int OVERLOAD_FFT        = 6000;
  localparam int OVERLOAD_STALL      = 20000;
  localparam int OVERLOAD_STALL_AT   = 10000;
  localparam int OVERLOAD_LENGTH     = 76000;

  // Edges between samples of channel 0, about 16/15 of 50
  localparam int CHANNEL0_PERIOD     = 53;

  // FFT engine idle this long while channel 0 streams means the job queue
  // has caught up. A job of normal load leaves it idle for under 2,000
  // edges between its forward and inverse transforms.
  localparam int CAUGHT_UP_EDGES = 3000;

  // Blocks of channel 0 beyond the guard's h+2P+5 after which every result
  // must carry its tail term
  localparam int GUARD_SLACK = 3;

  longint overload_idle;

  // Samples until channel 0 has accepted `last`, or with `watch` set until
  // the FFT engine has been idle for CAUGHT_UP_EDGES. Each pass of the loop
  // takes one edge.
  task automatic overload_stream(longint last, bit watch);
    int turn;
    int channel;
    turn          = 0;
    overload_idle = 0;
    while (u_scoreboard.count[0] < last && !(watch && overload_idle >= CAUGHT_UP_EDGES)) begin
      if (u_scoreboard.in_flight() < IN_FLIGHT_MAX) begin
        channel = turn % 16 == 15 ? 1 + (turn / 16) % 3 : 0;
        present(channel, sample_value(LOUD));
        turn++;
      end else begin
        clk_wait(1);
      end
      overload_idle = u_fft.idle() ? overload_idle + 1 : 0;
    end
  endtask

  task automatic run_overload();
    logic [31:0] underruns;
    logic [31:0] underruns_settled;
    logic [31:0] value;
    longint      missing_before;
    longint      ambiguous_before;
    longint      zero_before;
    longint      forward_before;
    longint      start_edge;
    longint      overload_edge;
    longint      stall_first;
    longint      stall_last;
    longint      caught_up_block;
    longint      tail_block;
    longint      missing;
    longint      ambiguous;
    longint      zero;
    longint      jobs_expected;
    longint      jobs_run;
    int          ring_lost;
    string       note;
    logic [23:0]  sample;
    logic [127:0] word;

    // Setup at P = 2 on channels 0 to 3
    set_enable(16'h0000);
    configure(23, OVERLOAD_PARTITIONS);
    for (int c = 1; c < 4; c++)
      load_random_taps(c, 17);
    for (int c = 0; c < 4; c++)
      load_random_tail(c, OVERLOAD_PARTITIONS, 15);
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
    missing_before   = u_scoreboard.tails_missing;
    ambiguous_before = u_scoreboard.tails_ambiguous;
    zero_before      = u_scoreboard.tails_zero;
    forward_before   = u_fft.forward_jobs;

    // The rings hold audio of an earlier activation. A dropped beat leaves
    // its words as they were, and the FFT model rejects a word that was never
    // written, since it is no sample.
    for (int c = 0; c < 4; c++)
      for (int w = 0; w < 512; w++) begin
        for (int i = 0; i < 4; i++) begin
          sample = sample_value(LOUD);
          word[32*i +: 32] = {{8{sample[23]}}, sample};
        end
        u_dram.write_bytes(64'h340_0000 + longint'(c) * 64'h2000 + longint'(w) * 16, word, 16'hffff);
      end
    set_enable(16'h000f);
    u_scoreboard.tail_optional = 1;
    start_edge = edge_now();

    // Normal load up to the end of block OVERLOAD_BLOCK
    overload_stream(HOP_SAMPLES * OVERLOAD_BLOCK - 2, 0);
    overload_edge = edge_now();

    // Overload. The forward reads of block OVERLOAD_BLOCK are still open
    // when the samples of 4 hops later arrive, and AW/W stall long enough
    // to fill the write queue.
    u_dram.ring_overrun  = 1;
    u_dram.read_latency  = OVERLOAD_READ;
    u_fft.latency        = OVERLOAD_FFT;
    overload_stream(HOP_SAMPLES * OVERLOAD_BLOCK + 40, 0);
    u_dram.read_latency  = 40;
    overload_stream(HOP_SAMPLES * OVERLOAD_BLOCK + OVERLOAD_STALL_AT / CHANNEL0_PERIOD, 0);
    stall_first          = u_scoreboard.count[0];
    u_dram.aw_stall      = OVERLOAD_STALL;
    u_dram.w_stall       = OVERLOAD_STALL;
    overload_stream(u_scoreboard.count[0] + OVERLOAD_STALL / CHANNEL0_PERIOD, 0);
    stall_last           = u_scoreboard.count[0];
    overload_stream(HOP_SAMPLES * OVERLOAD_BLOCK + OVERLOAD_LENGTH / CHANNEL0_PERIOD, 0);
    u_fft.latency        = 48;
    note      = "";
    ring_lost = ring_misses(0, stall_first, stall_last & ~longint'(3), note);

    $display("overload: from edge %0d to %0d, %0d input-ring words written while a read of them was open, %0d samples of channel 0 missing from the ring after the %0d-edge write stall%s%s",
             overload_edge, edge_now(), u_dram.ring_overlaps, ring_lost, OVERLOAD_STALL,
             note == "" ? "" : ", first ", note);

    // Back to normal load until the job queue has caught up
    overload_stream(64'h7fff_ffff, 1);
    caught_up_block = u_scoreboard.count[0] / HOP_SAMPLES;
    jobs_expected   = 0;
    for (int c = 0; c < 4; c++)
      jobs_expected += u_scoreboard.count[c] / HOP_SAMPLES;
    jobs_run = u_fft.forward_jobs - forward_before;
    u_dram.ring_overrun = 0;
    $display("overload: %0d forward FFT jobs for %0d completed blocks, job queue caught up in block %0d of channel 0 at edge %0d (%0d edges after the start)",
             jobs_run, jobs_expected, caught_up_block, edge_now(), edge_now() - start_edge);
    if (u_dram.ring_overlaps == 0 && ring_lost == 0 && jobs_run == jobs_expected)
      fail("bench: the overload caused no loss that the bench can see");

    // Every result without its tail term counted, and no other
    tail_block = caught_up_block + 2 * OVERLOAD_PARTITIONS + 5 + GUARD_SLACK;
    overload_stream(HOP_SAMPLES * tail_block, 0);
    drain();
    missing   = u_scoreboard.tails_missing - missing_before;
    ambiguous = u_scoreboard.tails_ambiguous - ambiguous_before;
    zero      = u_scoreboard.tails_zero - zero_before;
    reg_read(REG_UNDERRUN_COUNT, underruns_settled);
    $display("overload: %0d results without their tail term, %0d undecidable, %0d with a tail term of 0, UNDERRUN_COUNT %0d",
             missing, ambiguous, zero, underruns_settled);
    $display("overload: last result of channel 0 without its tail term from sample %0d (block %0d), tail terms required from block %0d",
             u_scoreboard.missing_last[0], u_scoreboard.missing_last[0] / HOP_SAMPLES, tail_block);
    if (missing == 0)
      fail("overload: no result lacked its tail term");
    if (underruns_settled < missing || underruns_settled > missing + ambiguous + zero)
      fail($sformatf("overload: UNDERRUN_COUNT %0d, expected %0d to %0d", underruns_settled, missing,
                     missing + ambiguous + zero));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_UNDERRUN])
      fail("overload: STATUS.underrun not set");

    // Tail terms back within the guard's bound, counted from the catch-up
    u_scoreboard.tail_optional = 0;
    overload_stream(HOP_SAMPLES * (tail_block + 2), 0);
    drain();
    reg_read(REG_UNDERRUN_COUNT, underruns);
    if (underruns != underruns_settled)
      fail($sformatf("overload: UNDERRUN_COUNT rose from %0d to %0d after block %0d of channel 0",
                     underruns_settled, underruns, tail_block));

    reg_write(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
    $display("overload: %0d edges", edge_now() - start_edge);
  endtask

  // ---------------------------------------------------------------------------
  // tail_scaling
  // ---------------------------------------------------------------------------
  task automatic run_tail_scaling();
    longint tails_before;
    longint forward_before;
    longint inverse_before;
    string  window_failure;
    u_dram.reorder = 1;
    prepare_scenario("impulse");
    play_scenario("impulse");
    drain();
    check_counters(0);

    core_reset(16);
    after_core_reset();
    prepare_scenario("dc_fullscale");
    play_scenario("dc_fullscale");
    drain();
    check_counters(0);

    // P = 9, so that X_2 and X_3 take slot 8 and a bin takes nine CMAC
    // steps. Five blocks use at most three partitions. The taps of the
    // channels of P = 17 are loaded meanwhile.
    core_reset(16);
    after_core_reset();
    tails_before = u_scoreboard.tail_results;
    configure(23, 9);
    load_random_taps(6, 17);
    load_random_tail(6, 9, 15, 3);
    set_enable(16'h0040);
    fork
      stream(16'h0040, 5 * 256 - 1, LOUD);
      begin
        load_random_taps(0, 17);
        load_random_taps(14, 17);
      end
    join
    drain();
    if (u_scoreboard.tail_results == tails_before)
      fail("no tail term at P = 9");

    // The job of block 5 is the last one of channel 6. It is held in its
    // forward phase while channel 6 is disabled, PARTITIONS and DRAM_BASE
    // change, and channels 0 and 14 start and queue their first jobs.
    wait_tail_idle(100000, "jobs at P = 9");
    forward_before  = u_fft.forward_jobs;
    inverse_before  = u_fft.inverse_jobs;
    u_dram.held_ids = 16'h000f;
    stream(16'h0040, 1, LOUD);
    drain();
    set_enable(16'h0000);
    u_dram.previous_base = DRAM_BASE;
    u_dram.previous_open = 1;
    u_dram.window_base   = DRAM_BASE_MOVED;
    u_dram.access_log.delete();
    u_dram.log_accesses  = 1;
    configure(23, 17, DRAM_BASE_MOVED);
    load_random_tail(0, 17, 15, 1);
    load_random_tail(14, 17, 15, 1);
    set_enable(16'h4001);
    stream(16'h4001, 2 * 256, LOUD);
    if (u_fft.forward_jobs != forward_before || u_fft.inverse_jobs != inverse_before)
      fail("bench: the job of channel 6 left its forward phase before channels 0 and 14 reached sample 255");
    u_dram.release_reads();
    wait_tail_idle(200000, "last job at P = 9 and first jobs at P = 17");
    u_dram.log_accesses  = 0;
    u_dram.previous_open = 0;

    // A wrong window fails the run only after the checks at P = 17, so that
    // both outcomes are reported
    check_job_windows(6, 9, DRAM_BASE, window_failure);
    check_delay_line(6, 9, 1, 5);

    // P = 17, so that slot 16 is in use, on channels 0 and 14 together.
    // Block 2 gives the first tail terms of the new configuration.
    tails_before = u_scoreboard.tail_results;
    stream(16'h4001, 2 * 256 + 2 * 16, LOUD);
    drain();
    if (u_scoreboard.tail_results == tails_before)
      fail("no tail term at P = 17");
    wait_tail_idle(100000, "jobs at P = 17");
    check_delay_line(0, 17, 1, 2);
    check_delay_line(14, 17, 1, 2);
    if (window_failure != "")
      fail(window_failure);
    finish_run(0);
  endtask

  // Accesses after a DRAM_BASE write, against the rule that a job keeps the
  // window it started in. The job of old_channel ran across the write, with
  // old_partitions. Every other access belongs to a later job or to a
  // channel enabled after the write. The accumulated spectrum buffer is
  // shared, so its accesses belong to the old job until that job's first
  // tail-sample write.
  task automatic check_job_windows(int old_channel, int old_partitions, logic [39:0] old_base,
                                   output string failure);
    longint offset;
    int     channel;
    bit     old_job;
    bit     old_tail_seen;
    bit     in_old;
    int     old_accesses;
    int     old_writes;
    int     new_accesses;
    int     misses;
    string  note;
    string  owner;
    string  kind;
    string  place;
    old_tail_seen = 0;
    old_accesses  = 0;
    old_writes    = 0;
    new_accesses  = 0;
    misses        = 0;
    note          = "";
    failure       = "";
    foreach (u_dram.access_log[i]) begin
      in_old = u_dram.access_log[i].address[39:26] == old_base[39:26];
      offset = longint'(u_dram.access_log[i].address[25:0]);
      case (u_dram.access_log[i].id)
        4'd0:    channel = int'(offset / (8 * SPECTRUM_BINS * old_partitions));
        4'd1:    channel = int'((offset - 64'h340_0000) / 64'h2000);
        4'd2:    channel = int'((offset - 64'h100_0000) / (16 * SPECTRUM_BINS * old_partitions));
        4'd4:    channel = int'((offset - 64'h350_0000) / 64'h800);
        default: channel = old_tail_seen ? -1 : old_channel;
      endcase
      old_job = channel == old_channel;
      if (old_job && u_dram.access_log[i].id == 4'd4 && u_dram.access_log[i].write)
        old_tail_seen = 1;
      if (old_job) begin
        old_accesses++;
        if (u_dram.access_log[i].write)
          old_writes++;
      end else begin
        new_accesses++;
      end
      if (in_old != old_job) begin
        owner = old_job ? $sformatf("job of channel %0d", old_channel) : "later access";
        kind  = u_dram.access_log[i].write ? "write" : "read";
        place = in_old ? "old" : "new";
        if (note == "")
          note = $sformatf("%s %s at %h (ID %0d, edge %0d) in the %s window", owner, kind,
                           u_dram.access_log[i].address, u_dram.access_log[i].id,
                           u_dram.access_log[i].edge_index, place);
        misses++;
      end
    end
    $display("tail_scaling: after the DRAM_BASE write, %0d accesses (%0d writes) of the job of channel %0d and %0d later ones",
             old_accesses, old_writes, old_channel, new_accesses);
    if (old_writes == 0 || new_accesses == 0)
      fail($sformatf("bench: %0d writes of the job of channel %0d and %0d later accesses after the DRAM_BASE write",
                     old_writes, old_channel, new_accesses));
    if (misses > 0) begin
      failure = $sformatf("%0d accesses in the wrong DRAM window after the DRAM_BASE write (first %s)",
                          misses, note);
      $display("tail_scaling: %s", failure);
    end
  endtask

  // ---------------------------------------------------------------------------
  // random
  // ---------------------------------------------------------------------------
  task automatic run_random();
    int          reads;
    int          channel;
    int          tap;
    logic [31:0] value;
    u_dram.reorder = 1;
    u_fft.latency  = 400;
    prepare_scenario("random");
    reads = 0;
    fork
      play_scenario("random");
      begin
        while (u_scoreboard.pending.size() == 0)
          clk_wait(1);
        while (u_scoreboard.pending.size() > 0 || u_scoreboard.model_results.size() > 0) begin
          channel = reads % 2 == 0 ? 2 : 9;
          tap     = int'($urandom_range(HEAD_TAPS - 1));
          reg_read(coef_address(channel, tap), value);
          if (u_ahb.last_cycles > 1024)
            fail($sformatf("COEF read took %0d hclk cycles", u_ahb.last_cycles));
          if (value !== coef_word(u_scoreboard.taps[channel][tap]))
            fail($sformatf("COEF read during passes: channel %0d tap %0d reads %h, expected %h",
                           channel, tap, value, coef_word(u_scoreboard.taps[channel][tap])));
          reads++;
        end
      end
    join
    $display("random: %0d coefficient reads during passes", reads);
    drain();
    check_counters(0);

    core_reset(16);
    after_core_reset();
    run_channel_tails();
    finish_run(0);
  endtask

  // Eight channels through their tails, together. The channels of RESTARTED
  // are disabled while their samples are presented, and enabled again during
  // COEF reads with the other channels streaming.
  localparam logic [15:0] TAILED    = 16'hf0f0;
  localparam logic [15:0] RESTARTED = 16'h00f0;

  task automatic run_channel_tails();
    logic [31:0] value;
    longint      forward_before;
    longint      inverse_before;
    longint      burst_edge;
    configure(23, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!TAILED[c])
        continue;
      load_random_taps(c, 17);
      load_random_tail(c, 1, 15);
    end
    u_dram.reorder                = 1;
    u_dram.read_latency           = 40;
    u_dram.write_response_latency = 40;
    u_fft.latency                 = 48;

    // The job of block 1 runs although no sample follows sample 255
    forward_before = u_fft.forward_jobs;
    inverse_before = u_fft.inverse_jobs;
    set_enable(16'h0010);
    stream(16'h0010, 256, LOUD);
    wait_tail_idle(100000, "job after the last sample of a stream");
    if (u_fft.forward_jobs - forward_before != 1 || u_fft.inverse_jobs - inverse_before != 1)
      fail($sformatf("%0d forward and %0d inverse FFT jobs after sample 255 of one channel, expected one each",
                     u_fft.forward_jobs - forward_before, u_fft.inverse_jobs - inverse_before));
    reg_check(REG_TAIL_CMAC_COUNT, 32'd513, "TAIL_CMAC_COUNT after the job of block 1");
    reg_read(REG_TAIL_CMAC_CYCLES, value);
    if (value < 513)
      fail($sformatf("TAIL_CMAC_CYCLES %0d after the job of block 1", value));

    // All past block 1, so that their jobs queue together
    set_enable(TAILED);
    stream(TAILED, 8 * 268, LOUD);

    // A burst of samples of the restarted channels while their ENABLE bits
    // fall
    drain();
    fork
      stream(RESTARTED, 16, LOUD);
      begin
        wait_sent(4);
        disable_in_traffic(TAILED & ~RESTARTED);
      end
    join
    drain();
    set_enable(TAILED);

    // ENABLE 1 to 0 to 1 with eight of their samples in flight. The first
    // enable clear is due when those results have left, about 810 edges on.
    // Eight samples of the other channels 720 edges on keep C0 in passes
    // then, and the COEF reads of C0 taps wait for them, so that the clear
    // finds the cluster port busy.
    burst_edge = edge_now();
    stream(RESTARTED, 8, LOUD);
    disable_in_traffic(TAILED & ~RESTARTED);
    fork
      enable_with_coef_reads(TAILED, 12, 0);
      begin
        clk_wait(int'(burst_edge + 720 - edge_now()));
        stream(TAILED & ~RESTARTED, 8, LOUD);
      end
    join

    // The restarted channels past block 1 again, then all past block 2. The
    // restarted ones run ahead alone only while the others have no job due.
    stream(RESTARTED, 4 * 260, LOUD);
    stream(TAILED, 8 * 256, LOUD);
    drain();

    $display("channel tails: %0d samples accepted and %0d dropped while their channel was disabled, %0d FFT jobs",
             u_scoreboard.closing_accepted, u_scoreboard.closing_dropped,
             u_fft.forward_jobs + u_fft.inverse_jobs);
  endtask

  // Samples first to last-1 of a channel missing from the input-sample ring
  // at 0x340_0000 + c x 0x2000 + (n mod 2048) x 4
  function automatic int ring_misses(int channel, longint first, longint last, ref string note);
    longint      offset;
    logic [31:0] stored;
    logic [31:0] expected;
    int          misses;
    misses = 0;
    for (longint n = first; n < last; n++) begin
      offset   = 64'h340_0000 + longint'(channel) * 64'h2000 + (n % 2048) * 4;
      stored   = u_dram.read_word(offset) >> (32 * (offset[3:2]));
      expected = 32'(u_scoreboard.history[channel][n % 2048]);
      if (stored !== expected) begin
        if (note == "")
          note = $sformatf("channel %0d sample %0d holds %h, expected %h", channel, n, stored, expected);
        misses++;
      end
    end
    return misses;
  endfunction

  // Spectra X_first to X_last of a channel at their DELAY slots, row
  // 2c + (j mod 2) and slot (-floor(j/2)) mod P
  task automatic check_delay_line(int channel, int partitions, longint first, longint last);
    int           ring;
    longint       row;
    longint       slot;
    longint       offset;
    logic [127:0] word;
    logic [63:0]  stored;
    logic [63:0]  expected;
    int           misses;
    string        note;
    misses = 0;
    note   = "";
    for (longint j = first; j <= last; j++) begin
      ring = int'(j % (2 * BENCH_MAX_PARTITIONS));
      if (u_scoreboard.spectrum_block[channel][ring] != j)
        fail($sformatf("bench lost spectrum X_%0d of channel %0d", j, channel));
      row  = 2 * longint'(channel) + j % 2;
      slot = (partitions - (j / 2) % partitions) % partitions;
      for (int k = 0; k < SPECTRUM_BINS; k++) begin
        offset   = 64'h100_0000 + (row * SPECTRUM_BINS * partitions + k * partitions + slot) * 8;
        word     = u_dram.read_word(offset);
        stored   = offset[3] ? word[127:64] : word[63:0];
        expected = {u_scoreboard.spectrum_im[channel][ring][k][31:0],
                    u_scoreboard.spectrum_re[channel][ring][k][31:0]};
        if (stored !== expected) begin
          if (note == "")
            note = $sformatf("X_%0d[%0d] at slot %0d holds %h, expected %h", j, k, slot, stored, expected);
          misses++;
        end
      end
    end
    if (misses > 0)
      fail($sformatf("channel %0d at P = %0d: %0d delay-line values out of place (first %s)",
                     channel, partitions, misses, note));
  endtask

  // ---------------------------------------------------------------------------
  // limits
  // ---------------------------------------------------------------------------
  // Longest write stall that the fabric may apply, and the rate of samples
  // it must then hold
  localparam int STALL_BOUND  = 8000;
  localparam int RATE_WINDOW  = 800;
  localparam int STALL_BURSTS = STALL_BOUND / RATE_WINDOW + 2;

  // Outcome of a COEF write that rst_n may have cut, as text, empty if the
  // write kept the rules: the tap holds the old or the new value, and the
  // new one if the write ended OKAY. Old and new differ in every bit, so a
  // partial write matches neither.
  task automatic cut_write_outcome(int channel, int tap, longint old_value, longint new_value,
                                   int status, output string outcome);
    logic [31:0] value;
    outcome = "";
    reg_read(coef_address(channel, tap), value);
    if (value === coef_word(new_value))
      u_scoreboard.set_tap(channel, tap, new_value);
    else if (value !== coef_word(old_value))
      outcome = $sformatf("write landed partly, tap holds %h, old %h, new %h", value,
                          coef_word(old_value), coef_word(new_value));
    else if (status == AHB_OKAY)
      outcome = "write ended OKAY but did not land";
  endtask

  // Port rules at the edge of what the interface allows. Both parts run to
  // the end and report together, since either can fail alone.
  task automatic run_limits();
    int          status;
    int          tap;
    int          bad_writes;
    string       bad_write;
    string       outcome;
    logic [31:0] value;
    longint      old_value;
    longint      new_value;
    realtime     cut_ended;
    int          cut_edges;
    realtime     after_fall;
    longint      ring_first [CHANNELS];
    longint      stall_start;
    int          misses;
    string       miss_note;
    string       failures;

    // rst_n falling at every hclk cycle of a COEF write, up to and past its
    // response, at three clk phases of each cycle. Each phase writes taps of
    // its own cluster.
    configure(23, 0);
    for (int cluster = 0; cluster < 3; cluster++)
      for (int t = 0; t < 20; t++)
        tap_write(14, cluster * 128 + t, random_signed(24));
    bad_writes = 0;
    for (int cut = 0; cut < 18; cut++)
      for (int phase = 0; phase < 3; phase++) begin
        tap       = phase * 128 + cut;
        old_value = u_scoreboard.taps[14][tap];
        new_value = longint'($signed(~old_value[23:0]));
        @(posedge hclk);
        #(HCLK_DRIVE);
        fork
          begin
            ahb_write(coef_address(14, tap), coef_word(new_value), status);
            cut_ended = $realtime - HCLK_DRIVE;
            cut_edges = hclk_edges - core_fall_edge;
          end
          begin
            if (cut > 0)
              hclk_wait(cut);
            repeat (phase)
              @(posedge clk);
            core_reset(16);
          end
        join
        after_fall = cut_ended - core_fall_time;
        $display("limits: rst_n fell %0d hclk cycles and %0d clk edges into a COEF write, response %s %0.2f ns (hclk edge %0d) after the fall",
                 cut, phase, status_name(status), after_fall, cut_edges);
        after_core_reset();

        outcome = "";
        if (status == AHB_OKAY && after_fall > 0.0 && cut_edges > RESET_OKAY_EDGES)
          outcome = $sformatf("OKAY at hclk edge %0d after the fall, later than edge %0d", cut_edges, RESET_OKAY_EDGES);
        else if (status != AHB_OKAY && after_fall <= 0.0)
          outcome = $sformatf("%s before rst_n fell", status_name(status));
        if (outcome == "")
          cut_write_outcome(14, tap, old_value, new_value, status, outcome);
        for (int t = tap & ~3; t < (tap & ~3) + 4 && outcome == ""; t++) begin
          reg_read(coef_address(14, t), value);
          if (t != tap && value !== coef_word(u_scoreboard.taps[14][t]))
            outcome = $sformatf("neighbour tap %0d holds %h, expected %h", t, value,
                                coef_word(u_scoreboard.taps[14][t]));
        end
        if (outcome != "") begin
          bad_writes++;
          if (bad_writes == 1)
            bad_write = $sformatf("%0d hclk cycles and %0d clk edges in, response %s %0.2f ns after the fall: %s",
                                  cut, phase, status_name(status), after_fall, outcome);
        end
      end
    failures = "";
    if (bad_writes > 0)
      failures = $sformatf("%0d COEF writes cut by rst_n broke the reset rules (first %s)",
                           bad_writes, bad_write);
    if (failures != "")
      $display("limits: %s", failures);

    // AWREADY and WREADY low for 300 cycles from the start of a burst of 16
    // sample beats, one from every channel. The ring is written for every
    // active channel, also at P = 0.
    configure(23, 0);
    for (int c = 0; c < CHANNELS; c++)
      load_random_taps(c, 17);
    set_enable(16'hffff);
    for (int c = 0; c < CHANNELS; c++)
      ring_first[c] = u_scoreboard.count[c];
    stream(16'hffff, 16 * 3, LOUD);
    drain();
    u_dram.aw_stall = 300;
    u_dram.w_stall  = 300;
    stream(16'hffff, 16, LOUD);
    drain();
    wait_tail_idle(100000, "input writes after the stall");
    misses    = 0;
    miss_note = "";
    for (int c = 0; c < CHANNELS; c++)
      misses += ring_misses(c, ring_first[c], u_scoreboard.count[c] & ~longint'(3), miss_note);
    if (misses > 0) begin
      $display("limits: %0d samples missing from the input-sample ring after a 300-cycle stall (first %s)",
               misses, miss_note);
      failures = {failures, failures == "" ? "" : "; ",
                  $sformatf("%0d samples missing from the input-sample ring after a 300-cycle stall", misses)};
    end

    // Stall at the bound, with every channel three samples into a beat and
    // one sample of each channel every 800 edges, the highest accepted rate.
    // The stall is set between edges, so that AWREADY and WREADY are low at
    // exactly 8,000 edges, the first one after the first sample.
    for (int c = 0; c < CHANNELS; c++)
      ring_first[c] = u_scoreboard.count[c];
    stream(16'hffff, 16 * 3, LOUD);
    drain();
    stall_start = edge_now() + 8;
    clk_wait(int'(stall_start - 1 - edge_now()));
    u_dram.aw_wait_longest = 0;
    u_dram.aw_stall        = STALL_BOUND + 1;
    u_dram.w_stall         = STALL_BOUND + 1;
    for (int burst = 0; burst < STALL_BURSTS; burst++)
      for (int c = 0; c < CHANNELS; c++)
        present_at(stall_start + RATE_WINDOW * burst + c, c, sample_value(LOUD));
    drain();
    wait_tail_idle(100000, "input writes after the stall at the bound");
    $display("limits: a write address waited %0d edges for AWREADY in the stall at the bound",
             u_dram.aw_wait_longest);
    if (u_dram.aw_wait_longest > STALL_BOUND || u_dram.aw_wait_longest < STALL_BOUND - 20)
      fail($sformatf("bench: write stall of %0d edges, meant to be %0d", u_dram.aw_wait_longest,
                     STALL_BOUND));
    misses    = 0;
    miss_note = "";
    for (int c = 0; c < CHANNELS; c++)
      misses += ring_misses(c, ring_first[c], u_scoreboard.count[c] & ~longint'(3), miss_note);
    if (misses > 0) begin
      $display("limits: %0d samples missing from the input-sample ring after a %0d-cycle stall (first %s)",
               misses, STALL_BOUND, miss_note);
      failures = {failures, failures == "" ? "" : "; ",
                  $sformatf("%0d samples missing from the input-sample ring after a %0d-cycle stall", misses,
                            STALL_BOUND)};
    end

    if (failures != "")
      fail(failures);
    finish_run(0);
  endtask

  // ===========================================================================
  // Idle status
  // ===========================================================================
  localparam int          STATUS_TAIL_IDLE = 3;
  localparam logic [31:0] STATUS_RESET     = 32'h8;

  // Edges from the later of the last R or B handshake and the last
  // acceptance until tail_idle reads 1, and the bound without any job
  localparam int IDLE_BOUND        = 37;
  localparam int IDLE_BOUND_NO_JOB = 5;

  // The core performs a read at least this many edges before its response,
  // because the acknowledge crosses two hclk flops (5 ns)
  localparam int IDLE_ACK_EDGES = 5;

  // A busy stretch must begin this many edges before the address phase for
  // the read to fall inside it, since a read shows the tail two edges back
  localparam int IDLE_LEAD = 4;

  bit          idle_watch         = 0;
  int          idle_bound         = IDLE_BOUND;
  longint      core_edges         = 0;
  longint      idle_activity      = 0;
  longint      busy_since         = -1;
  longint      quiet_since        = 0;
  longint      late_zero_edge     = -1;
  longint      late_zero_activity = 0;
  bit          access_barred      = 0;
  bit          error_seen         = 0;
  logic [15:0] enable_value       = '0;

  // Last STATUS read seen on the bus
  longint      status_address_edge  = 0;
  longint      status_response_edge = 0;
  int          status_busy_reads    = 0;

  function automatic string open_work();
    string work;
    work = "";
    if (u_dram.read_queue.size() > 0 || m_axi_arvalid)
      work = "an AXI4 read";
    if (u_dram.write_queue.size() > 0 || u_dram.reply_queue.size() > 0 || m_axi_awvalid)
      work = {work, work == "" ? "" : " and ", "an AXI4 write"};
    if (!u_fft.idle())
      work = {work, work == "" ? "" : " and ", "an FFT job"};
    return work;
  endfunction

  // Port view of the tail
  always @(posedge clk) begin
    bit busy;
    core_edges++;
    if (!rst_n) begin
      busy_since     = -1;
      quiet_since    = core_edges;
      late_zero_edge = -1;
      access_barred  = 0;
      error_seen     = 0;
      enable_value   = '0;
    end else begin
      // tail_idle is not specified after an error response until the
      // next core reset
      if ((m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'b00) ||
          (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00))
        error_seen = 1;
      if ((m_axi_rvalid && m_axi_rready) || (m_axi_bvalid && m_axi_bready))
        idle_activity = core_edges;
      if (u_scoreboard.last_accept_edge > idle_activity)
        idle_activity = u_scoreboard.last_accept_edge;
      if (late_zero_edge >= 0 && idle_activity > late_zero_edge)
        late_zero_edge = -1;

      busy = !u_dram.quiet() || !u_fft.idle();
      if (!busy)
        busy_since = -1;
      else if (busy_since < 0)
        busy_since = core_edges;
      if (busy)
        quiet_since = -1;
      else if (quiet_since < 0)
        quiet_since = core_edges;

      // A read of 0 is late only if no R, B or acceptance follows it, which
      // is known once the ports have stayed quiet for TAIL_QUIET_EDGES
      if (idle_watch && !error_seen && late_zero_edge >= 0 && quiet_since >= 0 &&
          core_edges - (quiet_since > late_zero_edge ? quiet_since : late_zero_edge) >= TAIL_QUIET_EDGES)
        fail($sformatf("STATUS.tail_idle read 0 at edge %0d, %0d edges after the last R or B handshake or acceptance (edge %0d), with the AXI4 and FFT ports quiet since edge %0d (bound %0d edges)",
                       late_zero_edge, late_zero_edge - late_zero_activity, late_zero_activity,
                       quiet_since, idle_bound));

      if (access_barred && m_axi_arvalid)
        fail($sformatf("AXI read request at %h after STATUS.tail_idle read 1 with ENABLE at 0", m_axi_araddr));
      if (access_barred && m_axi_awvalid)
        fail($sformatf("AXI write request at %h after STATUS.tail_idle read 1 with ENABLE at 0", m_axi_awaddr));
    end
  end

  function automatic void status_seen(longint address_edge, logic [31:0] value);
    status_address_edge  = address_edge;
    status_response_edge = core_edges;
    if (!idle_watch || error_seen)
      return;
    if (busy_since >= 0 && busy_since <= address_edge - IDLE_LEAD) begin
      status_busy_reads++;
      if (value[STATUS_TAIL_IDLE])
        fail($sformatf("STATUS.tail_idle read 1 in edges %0d to %0d while %s was open from edge %0d",
                       address_edge, core_edges, open_work(), busy_since));
    end
    if (!value[STATUS_TAIL_IDLE] && late_zero_edge < 0 && address_edge >= idle_activity + idle_bound) begin
      late_zero_edge     = address_edge;
      late_zero_activity = idle_activity;
    end
    if (value[STATUS_TAIL_IDLE] && enable_value == '0)
      access_barred = 1;
  endfunction

  // Transfers on the bus, whoever starts them
  logic [15:0] watched_address;
  bit          watched_write;
  bit          watched_open = 0;
  longint      watched_edge;

  always @(posedge hclk) begin
    if (!hresetn) begin
      watched_open = 0;
    end else begin
      if (watched_open && ahb_hreadyout) begin
        watched_open = 0;
        if (!ahb_hresp && watched_write && watched_address[15:2] == REG_ENABLE[15:2])
          enable_value = ahb_hwdata[15:0];
        if (!ahb_hresp && !watched_write && watched_address[15:2] == REG_STATUS[15:2])
          status_seen(watched_edge, ahb_hrdata);
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        watched_open    = 1;
        watched_address = ahb_haddr;
        watched_write   = ahb_hwrite;
        watched_edge    = core_edges;
        if (ahb_hwrite && ahb_haddr[15:2] == REG_ENABLE[15:2])
          access_barred = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window change
  // ---------------------------------------------------------------------------
  // Timeout of step 3 (0.2 ms). The bench has no fallback for it, so a run
  // that reaches it fails.
  localparam real IDLE_TIMEOUT_NS = 200000.0;

  task automatic poll_tail_idle(string what);
    logic [31:0] value;
    longint      start;
    realtime     started;
    int          reads;
    start   = core_edges;
    started = $realtime;
    reads   = 0;
    forever begin
      reg_read(REG_STATUS, value);
      reads++;
      if (value[STATUS_TAIL_IDLE]) begin
        if (value[STATUS_AXI_ERROR])
          fail($sformatf("bench: %s: STATUS.axi_error set, so tail_idle does not count", what));
        $display("%s: tail_idle read 1 after %0d STATUS reads, %0d edges", what, reads, core_edges - start);
        return;
      end
      if ($realtime - started > IDLE_TIMEOUT_NS)
        fail($sformatf("%s: STATUS.tail_idle still 0 after the step 3 timeout (%0d edges)", what,
                       core_edges - start));
    end
  endtask

  // The sequence software follows for a new DRAM window and P. The old
  // window is given up once the new base is written.
  task automatic change_window(logic [39:0] base, int partitions, string what);
    logic [31:0] value;
    logic [39:0] old_base;
    old_base = u_dram.window_base;

    disable_in_traffic(16'h0000);

    for (int read = 0; read < 8; read++) begin
      reg_read(REG_ENABLE, value);
      if (value[15:0] == '0)
        break;
      if (read == 7)
        fail($sformatf("%s: ENABLE reads %h after its write of 0", what, value));
    end

    poll_tail_idle(what);

    u_dram.previous_base = old_base;
    u_dram.previous_open = 1;
    u_dram.window_base   = base;
    configure(23, partitions, base);
    u_dram.release_window(old_base);
  endtask

  // Work that must be under way when ENABLE falls
  task automatic show_work(string what);
    if (u_fft.idle() && u_dram.read_queue.size() == 0)
      fail($sformatf("bench: %s without a running job", what));
    $display("%s at edge %0d: %0d reads and %0d writes open, FFT engine %s, %0d samples in flight",
             what, core_edges, u_dram.read_queue.size(), u_dram.write_queue.size() + u_dram.reply_queue.size(),
             u_fft.idle() ? "idle" : "busy", u_scoreboard.in_flight());
  endtask

  // ---------------------------------------------------------------------------
  // idle_window
  // ---------------------------------------------------------------------------
  // Channels 0 and 1 at P = 1 are disabled eight samples into block 2, while
  // the job of channel 0 runs and the tail-sample reads of block 2 are sent.
  // They start again at P = 2 in a new window and run to block 2 there.
  task automatic run_idle_window();
    longint tails_before;
    idle_watch              = 1;
    u_dram.separate_windows = 1;
    configure(23, 1);
    for (int c = 0; c < 2; c++) begin
      load_random_taps(c, 17);
      load_random_tail(c, 1, 15);
    end
    set_enable(16'h0003);

    fork
      stream(16'h0003, 2 * 560, LOUD);
      begin
        wait_sent(2 * 520);
        show_work("idle_window: ENABLE written 0");
        change_window(DRAM_BASE_MOVED, 2, "idle_window");
      end
    join
    drain();

    tails_before = u_scoreboard.tail_results;
    load_random_tail(0, 2, 15);
    load_random_tail(1, 2, 15);
    set_enable(16'h0003);
    stream(16'h0003, 2 * (2 * HOP_SAMPLES + 16), LOUD);
    drain();
    if (u_scoreboard.tail_results == tails_before)
      fail("idle_window: no tail term in the new window");
    $display("idle_window: %0d STATUS reads fell in open work", status_busy_reads);
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // idle_overload
  // ---------------------------------------------------------------------------
  // Slow DRAM reads and a slow FFT engine from block 1 on put two channels
  // far outside the load condition, so their jobs queue up. ENABLE falls
  // in block 2. The step 3 wait then has no bound in the interface, and it
  // must still end within the software timeout here.
  localparam int IDLE_OVERLOAD_READ = 1000;
  localparam int IDLE_OVERLOAD_FFT  = 8000;

  task automatic run_idle_overload();
    logic [31:0] underruns;
    longint      missing;
    longint      ambiguous;
    longint      zero;
    longint      forward_before;
    idle_watch              = 1;
    u_dram.separate_windows = 1;
    configure(23, 1);
    for (int c = 0; c < 2; c++) begin
      load_random_taps(c, 17);
      load_random_tail(c, 1, 15);
    end
    set_enable(16'h0003);
    u_scoreboard.tail_optional = 1;

    fork
      stream(16'h0003, 2 * 560, LOUD);
      begin
        wait_sent(2 * 250);
        u_dram.read_latency = IDLE_OVERLOAD_READ;
        u_fft.latency       = IDLE_OVERLOAD_FFT;
        wait_sent(2 * 530);
        show_work("idle_overload: ENABLE written 0");
        change_window(DRAM_BASE_MOVED, 2, "idle_overload");
      end
    join
    u_dram.read_latency = 40;
    u_fft.latency       = 48;
    drain();

    missing   = u_scoreboard.tails_missing;
    ambiguous = u_scoreboard.tails_ambiguous;
    zero      = u_scoreboard.tails_zero;
    reg_read(REG_UNDERRUN_COUNT, underruns);
    $display("idle_overload: %0d results without their tail term, %0d undecidable, %0d with a tail term of 0, UNDERRUN_COUNT %0d",
             missing, ambiguous, zero, underruns);
    if (missing == 0)
      fail("bench: the slow DRAM and FFT engine left every tail term in time");
    if (underruns < missing || underruns > missing + ambiguous + zero)
      fail($sformatf("idle_overload: UNDERRUN_COUNT %0d, expected %0d to %0d", underruns, missing,
                     missing + ambiguous + zero));
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
    u_scoreboard.tail_optional = 0;

    // Normal load in the new window, through the job of block 1
    forward_before = u_fft.forward_jobs;
    load_random_tail(0, 2, 15);
    load_random_tail(1, 2, 15);
    set_enable(16'h0003);
    stream(16'h0003, 2 * (HOP_SAMPLES + 16), LOUD);
    drain();
    wait_tail_idle(100000, "idle_overload: jobs in the new window");
    if (u_fft.forward_jobs - forward_before != 2)
      fail($sformatf("idle_overload: %0d forward FFT jobs in the new window, expected 2",
                     u_fft.forward_jobs - forward_before));
    $display("idle_overload: %0d STATUS reads fell in open work", status_busy_reads);
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // idle_status
  // ---------------------------------------------------------------------------
  // 16 samples at consecutive edges e to e+15, one per channel, around a
  // STATUS read. Every channel's count is 0 to 2 mod 4, so no beat completes
  // and the samples lead to no DRAM access. The read must be performed in
  // edges e+4 to e+19 and return 0, and a read from edge e+20 on returns 1.
  // The samples are silent, since only channels 0 and 1 have taps.
  task automatic idle_burst(int offset);
    logic [31:0] value;
    longint      first;
    longint      low;
    longint      high;
    drain();
    first = edge_now() + 8;
    fork
      for (int c = 0; c < CHANNELS; c++)
        present_at(first + c, c, sample_value(SILENT));
      begin
        clk_wait(int'(first + offset - edge_now()));
        reg_read(REG_STATUS, value);
      end
    join
    low  = status_address_edge + 1;
    high = status_response_edge - IDLE_ACK_EDGES;
    $display("idle_status: burst at edges %0d to %0d, STATUS read performed in edges %0d to %0d, tail_idle %0d",
             first, first + 15, low, high, value[STATUS_TAIL_IDLE]);
    if (low < first + 4 || high > first + 19)
      fail($sformatf("bench: STATUS read performed in edges %0d to %0d, outside edges %0d to %0d",
                     low, high, first + 4, first + 19));
    if (value[STATUS_TAIL_IDLE])
      fail($sformatf("STATUS.tail_idle read 1 in edges %0d to %0d, while samples accepted at edges %0d to %0d entered the tail",
                     low, high, first, first + 15));

    if (edge_now() < first + 15 + IDLE_BOUND_NO_JOB)
      clk_wait(int'(first + 15 + IDLE_BOUND_NO_JOB - edge_now()));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_TAIL_IDLE])
      fail($sformatf("STATUS.tail_idle read 0 at edge %0d, %0d edges after the last acceptance with no DRAM access or job",
                     status_address_edge, status_address_edge - (first + 15)));
  endtask

  // STATUS reads while one piece of work is open, each of which must
  // return 0, then the poll until tail_idle reads 1
  task automatic idle_reads_during(string what, int reads);
    logic [31:0] value;
    int          busy_before;
    int          waited;
    busy_before = status_busy_reads;
    waited      = 0;
    while (u_dram.quiet() && u_fft.idle()) begin
      clk_wait(1);
      waited++;
      if (waited > 200)
        fail($sformatf("bench: no %s", what));
    end
    repeat (reads)
      reg_read(REG_STATUS, value);
    if (status_busy_reads - busy_before < reads / 2)
      fail($sformatf("bench: only %0d of %0d STATUS reads fell in %s", status_busy_reads - busy_before,
                     reads, what));
    poll_tail_idle({"idle_status: ", what});
  endtask

  task automatic wait_fft_busy(int limit);
    int waited;
    waited = 0;
    while (u_fft.idle()) begin
      clk_wait(1);
      waited++;
      if (waited > limit)
        fail($sformatf("bench: no FFT job %0d edges after sample 255", limit));
    end
  endtask

  task automatic run_idle_status();
    logic [31:0] value;
    longint      forward_before;
    idle_watch = 1;
    idle_bound = IDLE_BOUND_NO_JOB;
    reg_check(REG_STATUS, STATUS_RESET, "STATUS after reset");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_check(REG_STATUS, STATUS_RESET, "STATUS after a write of ones");

    // Acceptances at P = 0. A STATUS read started 3 edges into the burst
    // has its address phase by edge e+5 and is performed by e+19.
    configure(23, 0);
    load_random_taps(0, 17);
    load_random_taps(1, 17);
    set_enable(16'hffff);
    idle_burst(3);
    idle_burst(3);
    idle_burst(3);

    // Sample write held by AWREADY, then by its B response. Every channel's
    // next sample completes a beat.
    drain();
    u_dram.aw_stall = 600;
    present(0, sample_value(LOUD));
    idle_reads_during("sample write waiting for AWREADY", 12);
    u_dram.write_response_latency = 600;
    present(1, sample_value(LOUD));
    idle_reads_during("sample write waiting for its B response", 12);
    u_dram.write_response_latency = 12;
    drain();

    // Job of block 1 at P = 1 with a slow FFT engine, a STATUS write of
    // ones in the middle
    set_enable(16'h0000);
    poll_tail_idle("idle_status: P = 0");
    idle_bound = IDLE_BOUND;
    configure(23, 1);
    load_random_tail(0, 1, 15);
    set_enable(16'h0001);
    stream(16'h0001, HOP_SAMPLES - 1, LOUD);
    drain();
    wait_tail_idle(20000, "idle_status: sample writes of block 0");
    forward_before = u_fft.forward_jobs;
    u_fft.latency  = 3000;
    present(0, sample_value(LOUD));
    wait_fft_busy(2000);
    reg_write(REG_STATUS, 32'hffff_ffff);
    idle_reads_during("job of block 1", 40);
    if (u_fft.forward_jobs - forward_before != 1 || !u_fft.idle())
      fail("bench: the job of block 1 did not run alone");
    u_fft.latency = 48;
    reg_check(REG_STATUS, STATUS_RESET, "STATUS after the job of block 1");

    // Tail-sample reads of block 2, held by ARREADY, then by a slow read.
    // Both return within 760 edges, so the results keep their tail terms.
    stream(16'h0001, HOP_SAMPLES, LOUD);
    drain();
    wait_tail_idle(100000, "idle_status: job of block 2");
    u_dram.ar_stall = 500;
    present(0, sample_value(LOUD));
    idle_reads_during("tail-sample read waiting for ARREADY", 12);
    u_dram.read_latency = 600;
    present(0, sample_value(LOUD));
    idle_reads_during("tail-sample read waiting for its data", 12);
    u_dram.read_latency = 40;
    drain();
    if (u_scoreboard.tail_results == 0)
      fail("idle_status: no tail term in block 2");
    $display("idle_status: %0d STATUS reads fell in open work", status_busy_reads);
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // idle_reset
  // ---------------------------------------------------------------------------
  // STATUS read with its address phase at the first hclk edge after a reset
  // ends. It must end OKAY after hresetn alone, may end ERROR within 8 hclk
  // cycles of the release of rst_n, and must end ERROR while rst_n is low.
  localparam int FIRST_OKAY   = 0;
  localparam int FIRST_EITHER = 1;
  localparam int FIRST_ERROR  = 2;

  task automatic first_status_read(string what, int outcome, int expected);
    logic [31:0] value;
    int          status;
    ahb_read(REG_STATUS, value, status);
    if (status == AHB_ABORTED)
      fail($sformatf("%s: STATUS read cut by an AHB reset", what));
    if (status == AHB_ERROR && outcome == FIRST_OKAY)
      fail($sformatf("%s: STATUS read ended with ERROR", what));
    if (status == AHB_OKAY && outcome == FIRST_ERROR)
      fail($sformatf("%s: STATUS read during the core reset ended OKAY", what));
    if (status == AHB_OKAY && expected >= 0 && value[STATUS_TAIL_IDLE] != expected[0])
      fail($sformatf("%s: STATUS reads %h, tail_idle %0d expected", what, value, expected));
    $display("%s: first STATUS read %s, value %h", what, status_name(status), value);
  endtask

  // After a core reset tail_idle reads 1 through the history clear and
  // after the enable, until a sample is accepted
  task automatic idle_after_core_reset(string what);
    logic [31:0] value;
    int          reads;
    enabled_mask = '0;
    reads        = 0;
    do begin
      read_status(value);
      reads++;
      if (!value[STATUS_TAIL_IDLE])
        fail($sformatf("%s: STATUS reads %h in the history clear", what, value));
      if (reads > 2000)
        fail($sformatf("%s: STATUS.clearing still high after 2000 reads", what));
    end while (value[STATUS_CLEARING]);
    configure(23, 0);
    set_enable(16'h0003);
    reg_check(REG_STATUS, STATUS_RESET, {what, ", channels enabled, no sample yet"});
  endtask

  task automatic idle_traffic_until_open();
    wait_sent(40);
    while (u_dram.quiet())
      clk_wait(1);
  endtask

  // Each reset alone and both together, while sample writes wait for their
  // B responses. rst_n is held 16 clk cycles and hresetn 8 hclk cycles, the
  // minimum lengths, except where hresetn is released first.
  task automatic run_idle_reset();
    idle_watch = 1;
    reg_check(REG_STATUS, STATUS_RESET, "STATUS after reset from a random state");
    configure(23, 0);
    load_random_taps(0, 17);
    load_random_taps(1, 17);
    set_enable(16'h0003);
    u_dram.write_response_latency = 300;

    // Core reset alone
    fork
      stream(16'h0003, 100000, LOUD);
      begin
        idle_traffic_until_open();
        $display("idle_reset: rst_n falls at edge %0d with %s open", core_edges, open_work());
        core_reset(16);
        first_status_read("idle_reset: rst_n alone", FIRST_EITHER, 1);
      end
    join
    idle_after_core_reset("idle_reset: rst_n alone");

    // AHB reset alone, with a write waiting for its B response and with
    // the tail idle
    u_dram.write_response_latency = 2000;
    fork
      stream(16'h0003, 100000, LOUD);
      begin
        idle_traffic_until_open();
        while (u_dram.reply_queue.size() == 0)
          clk_wait(1);
        ahb_reset(8);
        first_status_read("idle_reset: hresetn alone, write open", FIRST_OKAY, 0);
        stream_stop = 1;
      end
    join
    u_dram.write_response_latency = 300;
    drain();
    poll_tail_idle("idle_reset: after hresetn");
    ahb_reset(8);
    first_status_read("idle_reset: hresetn alone, tail idle", FIRST_OKAY, 1);

    // Both, rst_n released first. The STATUS read follows hresetn.
    fork
      stream(16'h0003, 100000, LOUD);
      begin
        idle_traffic_until_open();
        @(posedge clk);
        #(CLK_DRIVE);
        rst_n   = 0;
        hresetn = 0;
        fork
          begin
            clk_wait(10);
            stream_stop = 1;
            clk_wait(6);
            rst_n = 1;
          end
          begin
            hclk_wait(8);
            hresetn = 1;
          end
        join
        first_status_read("idle_reset: both, rst_n first", FIRST_EITHER, 1);
      end
    join
    idle_after_core_reset("idle_reset: both, rst_n first");

    // Both, hresetn released first. A read while rst_n is still low ends
    // with ERROR, and the next read follows rst_n.
    fork
      stream(16'h0003, 100000, LOUD);
      begin
        idle_traffic_until_open();
        @(posedge clk);
        #(CLK_DRIVE);
        rst_n   = 0;
        hresetn = 0;
        fork
          begin
            clk_wait(54);
            stream_stop = 1;
            clk_wait(6);
            rst_n = 1;
          end
          begin
            hclk_wait(8);
            hresetn = 1;
            first_status_read("idle_reset: both, hresetn first", FIRST_ERROR, -1);
            if (rst_n)
              fail("bench: rst_n released before the STATUS read in its reset ended");
          end
        join
        first_status_read("idle_reset: both, hresetn first, after rst_n", FIRST_EITHER, 1);
      end
    join
    idle_after_core_reset("idle_reset: both, hresetn first");
    stream(16'h0003, 80, LOUD);
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // idle_base_write
  // ---------------------------------------------------------------------------
  // PARTITIONS and DRAM_BASE are written while every channel is disabled and
  // the job of FFT block 2 holds its forward reads, so tail_idle reads 0.
  // The write is performed, and the job keeps P = 1 and the old window: X_2
  // takes slot 0, which is slot 1 at P = 2. Later jobs use the new ones.
  task automatic run_idle_base_write();
    logic [31:0] value;
    longint      tails_before;
    int          misses;
    string       note;
    idle_watch = 1;
    configure(23, 1);
    load_random_taps(0, 17);
    load_random_tail(0, 1, 15);
    set_enable(16'h0001);
    stream(16'h0001, 2 * HOP_SAMPLES - 1, LOUD);
    drain();
    wait_tail_idle(100000, "idle_base_write: job of block 1");

    u_dram.held_ids = 16'h000f;
    present(0, sample_value(LOUD));
    drain();
    set_enable(16'h0000);
    reg_read(REG_STATUS, value);
    if (value[STATUS_TAIL_IDLE])
      fail("idle_base_write: STATUS.tail_idle reads 1 while the job of block 2 waits for its reads");

    u_dram.access_log.delete();
    u_dram.log_accesses  = 1;
    u_dram.previous_base = DRAM_BASE;
    u_dram.previous_open = 1;
    configure(23, 2, DRAM_BASE_MOVED);
    reg_check(REG_PARTITIONS, 32'd2, "idle_base_write: PARTITIONS written while tail_idle reads 0");
    reg_check(REG_DRAM_BASE_LO, DRAM_BASE_MOVED[31:0], "idle_base_write: DRAM_BASE_LO written while tail_idle reads 0");
    u_dram.release_reads();
    poll_tail_idle("idle_base_write: job of block 2");
    u_dram.log_accesses = 0;

    misses = 0;
    note   = "";
    foreach (u_dram.access_log[i])
      if (u_dram.access_log[i].address[39:26] != DRAM_BASE[39:26]) begin
        if (note == "")
          note = $sformatf("%s at %h, ID %0d, edge %0d", u_dram.access_log[i].write ? "write" : "read",
                           u_dram.access_log[i].address, u_dram.access_log[i].id,
                           u_dram.access_log[i].edge_index);
        misses++;
      end
    $display("idle_base_write: %0d accesses of the started job after the write, %0d outside the old window",
             u_dram.access_log.size(), misses);
    if (u_dram.access_log.size() == 0)
      fail("bench: the job of block 2 made no access after the write");
    if (misses > 0)
      fail($sformatf("idle_base_write: %0d accesses of the started job outside its window at %h (first %s)",
                     misses, DRAM_BASE, note));
    check_delay_line(0, 1, 1, 2);
    u_dram.release_window(DRAM_BASE);

    tails_before = u_scoreboard.tail_results;
    load_random_tail(0, 2, 15);
    set_enable(16'h0001);
    stream(16'h0001, 2 * HOP_SAMPLES + 16, LOUD);
    drain();
    if (u_scoreboard.tail_results == tails_before)
      fail("idle_base_write: no tail term at P = 2 in the new window");
    finish_run(0);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  function automatic real watchdog_ns(string name);
    if (overload && name == "tail_late")
      return 4.0e6;
    case (name)
      "workload":        return 2.0e6;
      "restart_silence": return 2.0e6;
      "tail_late":       return 2.0e6;
      "axi_reset":       return 2.0e6;
      "tail_scaling":    return 2.0e6;
      "random":          return 4.0e6;
      default:           return 1.0e6;
    endcase
  endfunction

  initial begin
    read_settings();
    idle_sample_port();
    fork
      begin
        #(watchdog_ns(test_name));
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name,
                       watchdog_ns(test_name)));
      end
    join_none
    $display("run %s, clk period %0.5f ns, revision %s", test_name, clk_period,
             round_even ? "B" : "A");

    power_on_reset();
    case (test_name)
      "workload":        run_workload();
      "reset_core":      run_reset_core();
      "reset_ahb":       run_reset_ahb();
      "reset_both":      run_reset_both();
      "macro_overwrite": run_macro_overwrite();
      "restart_silence": run_restart_silence();
      "same_channel":    run_same_channel();
      "axi_reset":       run_axi_reset();
      "tail_late":       run_tail_late();
      "tail_scaling":    run_tail_scaling();
      "random":          run_random();
      "limits":          run_limits();
      "idle_window":     run_idle_window();
      "idle_overload":   run_idle_overload();
      "idle_status":     run_idle_status();
      "idle_reset":      run_idle_reset();
      "idle_base_write": run_idle_base_write();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
