// ============================================================================
// conv_top_tb.sv : unit test of the top's bus slave, crossing and datapath
// ============================================================================
`timescale 1ns / 1ps

module conv_top_tb;

  import conv_pkg::*;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_ENABLE         = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT          = 16'h0008;
  localparam logic [15:0] ADDRESS_PARTITIONS     = 16'h000C;
  localparam logic [15:0] ADDRESS_DRAM_BASE_LO   = 16'h0010;
  localparam logic [15:0] ADDRESS_DRAM_BASE_HI   = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0018;
  localparam logic [15:0] ADDRESS_DROP_COUNT     = 16'h001C;
  localparam logic [15:0] ADDRESS_UNDERRUN_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_HEAD_CYCLES    = 16'h0024;
  localparam logic [15:0] ADDRESS_CMAC_CYCLES    = 16'h0028;
  localparam logic [15:0] ADDRESS_UNMAPPED       = 16'h0100;

  localparam logic [SAMPLE_BITS-1:0] SKIP_DATA = 24'h5A5A5A;
  localparam int TIMEOUT = 4000;

  // Write data of a master in reset, as SHIFT and a tap read it back
  localparam logic [31:0] CUT_SHIFT_BUS [5] = '{32'h12, 32'h31, 32'h29, 32'h3E, 32'h05};
  localparam logic [31:0] CUT_TAP_BUS   [5] = '{32'h007D_A30A, 32'hFF8F_7981, 32'h0032_7FBA,
                                               32'hFFC0_0001, 32'h0000_0000};

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   cycle = 0;

  always #0.509 clk = !clk;
  always #1.25 hclk = !hclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic                    sample_valid = 1'b0;
  logic [CHANNEL_BITS-1:0] sample_channel = '0;
  logic [SAMPLE_BITS-1:0]  sample_data = '0;
  logic                    result_valid;
  logic [CHANNEL_BITS-1:0] result_channel;
  logic [SAMPLE_BITS-1:0]  result_data;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [23:0] scan_out;

  conv_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .sample_channel  (sample_channel),
    .sample_data     (sample_data),
    .result_valid    (result_valid),
    .result_channel  (result_channel),
    .result_data     (result_data),
    .fft_req_valid   (),
    .fft_req_ready   (1'b0),
    .fft_req_data    (),
    .fft_req_last    (),
    .fft_req_inverse (),
    .fft_rsp_valid   (1'b0),
    .fft_rsp_ready   (),
    .fft_rsp_data    ('0),
    .fft_rsp_last    (1'b0),
    .m_axi_awid      (),
    .m_axi_awaddr    (),
    .m_axi_awlen     (),
    .m_axi_awsize    (),
    .m_axi_awburst   (),
    .m_axi_awvalid   (),
    .m_axi_awready   (1'b0),
    .m_axi_wdata     (),
    .m_axi_wstrb     (),
    .m_axi_wlast     (),
    .m_axi_wvalid    (),
    .m_axi_wready    (1'b0),
    .m_axi_bid       ('0),
    .m_axi_bresp     ('0),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (),
    .m_axi_arid      (),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_arvalid   (),
    .m_axi_arready   (1'b0),
    .m_axi_rid       ('0),
    .m_axi_rdata     ('0),
    .m_axi_rresp     ('0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Test bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int group_errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic finish_group(input string name);
    if (errors == group_errors) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors - group_errors);
      failed++;
    end
    group_errors = errors;
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time, abandoned when hresetn falls
  // --------------------------------------------------------------------------
  task automatic ahb_transfer(input  logic        write,
                              input  logic [15:0] address,
                              input  logic [31:0] write_data,
                              input  logic [2:0]  size,
                              output logic [31:0] read_data,
                              output logic        error,
                              output logic        aborted);
    int waited;
    logic error_first;

    aborted     = 1'b0;
    error       = 1'b0;
    error_first = 1'b0;
    read_data   = '0;

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    waited     = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout)
        break;
      if (++waited > TIMEOUT) begin
        fail("address phase never ends");
        break;
      end
    end
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    if (aborted)
      return;

    // Data phase
    waited = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        error     = ahb_hresp;
        if (ahb_hresp && !error_first)
          fail("ERROR response without its first cycle");
        break;
      end
      error_first = ahb_hresp;
      if (++waited > TIMEOUT) begin
        fail("data phase never ends");
        break;
      end
    end
    @(posedge hclk);
    #0.1;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    logic        aborted;
    ahb_transfer(1'b1, address, data, 3'd2, ignored, error, aborted);
    if (error || aborted)
      fail($sformatf("write to %h not OKAY", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    ahb_transfer(1'b0, address, '0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %h not OKAY", address));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #0.1;
  endtask

  task automatic wait_active();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[2] && polls < 200);
    if (status[2])
      fail("STATUS.clearing stays high");
  endtask

  // --------------------------------------------------------------------------
  // Reference of acceptance and results
  // --------------------------------------------------------------------------
  typedef struct {
    int                      due_edge;
    logic [CHANNEL_BITS-1:0] channel;
    logic [SAMPLE_BITS-1:0]  data;
  } result_t;

  result_t expected [$];
  int      accepted_edges [$];
  logic [CHANNELS-1:0] model_active = '0;
  logic [COEF_BITS-1:0] model_tap [CLUSTERS][CHANNELS];
  int      model_shift = 23;
  int      model_drops = 0;
  int      model_underruns = 0;
  int      results_seen = 0;

  function automatic logic [SAMPLE_BITS-1:0] reference(input logic [CHANNEL_BITS-1:0] channel,
                                                       input logic [SAMPLE_BITS-1:0]  data);
    longint sum;
    longint shifted;
    sum = 0;
    for (int k = 0; k < CLUSTERS; k++)
      sum += longint'($signed(data)) * longint'($signed(model_tap[k][channel]));
    if (data != SKIP_DATA)
      sum += longint'($signed(data)) * 64'sd4194304;
    shifted = sum >>> model_shift;
    if (shifted > 64'sd8388607)
      return 24'h7FFFFF;
    if (shifted < -64'sd8388608)
      return 24'h800000;
    return shifted[SAMPLE_BITS-1:0];
  endfunction

  // Presents a sample at the next clk edge and decides its acceptance.
  // sample_valid stays high until sample_idle is called.
  task automatic send_sample(input logic [CHANNEL_BITS-1:0] channel,
                             input logic [SAMPLE_BITS-1:0]  data);
    int edge_index;
    @(negedge clk);
    edge_index     = cycle + 1;
    sample_valid   = 1'b1;
    sample_channel = channel;
    sample_data    = data;
    while (accepted_edges.size() > 0 && accepted_edges[0] <= edge_index - LATENCY_CYCLES)
      void'(accepted_edges.pop_front());
    if (model_active[channel] && accepted_edges.size() < IN_FLIGHT_MAX) begin
      accepted_edges.push_back(edge_index);
      expected.push_back('{edge_index + LATENCY_CYCLES, channel, reference(channel, data)});
      if (data == SKIP_DATA)
        model_underruns++;
    end else begin
      model_drops++;
    end
  endtask

  task automatic sample_idle(input int count);
    @(negedge clk);
    sample_valid = 1'b0;
    repeat (count - 1) @(negedge clk);
  endtask

  // Results are checked at the edge where they are sampled
  always @(negedge clk) begin
    if (rst_n) begin
      if (result_valid) begin
        results_seen++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result at edge %0d", cycle + 1));
        end else begin
          if (expected[0].due_edge != cycle + 1 || expected[0].channel != result_channel
              || expected[0].data != result_data)
            fail($sformatf("result at edge %0d ch %0d data %h, expected edge %0d ch %0d data %h",
                           cycle + 1, result_channel, result_data,
                           expected[0].due_edge, expected[0].channel, expected[0].data));
          void'(expected.pop_front());
        end
      end else begin
        if (result_channel != '0 || result_data != '0)
          fail("result_channel or result_data not 0 without a result");
        if (expected.size() > 0 && expected[0].due_edge <= cycle + 1) begin
          fail($sformatf("missing result due at edge %0d", expected[0].due_edge));
          void'(expected.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  task automatic reset_both();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(10);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    model_active    = '0;
    model_shift     = 23;
    model_drops     = 0;
    model_underruns = 0;
    accepted_edges.delete();
    expected.delete();
    hclk_cycles(12);
  endtask

  // hresetn falls after a number of hclk cycles, for 8 cycles
  task automatic pulse_hresetn(input int delay);
    hclk_cycles(delay);
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
  endtask

  // A write whose address phase is at edge a, with hresetn falling a given
  // time after that edge. The master in reset drives IDLE and reset_data on
  // the bus, so edge a+1 sees neither the transfer nor its data.
  task automatic cut_write(input logic [15:0] address,
                           input logic [31:0] write_data,
                           input logic [31:0] reset_data,
                           input realtime     fall);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    #(fall - 0.1);
    hresetn    = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = reset_data;
    hclk_cycles(8);
    hresetn = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    logic [31:0] old_value;
    logic        error;
    logic        aborted;
    logic [COEF_BITS-1:0] tap_value;

    for (int k = 0; k < CLUSTERS; k++)
      for (int c = 0; c < CHANNELS; c++)
        model_tap[k][c] = '0;

    reset_both();

    // Register writes and reads
    ahb_expect(ADDRESS_ID, 32'h434F_4E56);
    ahb_expect(ADDRESS_SHIFT, 32'd23);
    ahb_expect(ADDRESS_ENABLE, 32'd0);
    ahb_write(ADDRESS_SHIFT, 32'hFFFF_FFC5);
    ahb_expect(ADDRESS_SHIFT, 32'h0000_0005);
    ahb_write(ADDRESS_PARTITIONS, 32'd300);
    ahb_expect(ADDRESS_PARTITIONS, 32'd187);
    ahb_write(ADDRESS_PARTITIONS, 32'd12);
    ahb_expect(ADDRESS_PARTITIONS, 32'd12);
    ahb_write(ADDRESS_DRAM_BASE_LO, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_DRAM_BASE_LO, 32'hFC00_0000);
    ahb_write(ADDRESS_DRAM_BASE_HI, 32'h1234_56A5);
    ahb_expect(ADDRESS_DRAM_BASE_HI, 32'h0000_00A5);
    ahb_expect(ADDRESS_CMAC_CYCLES, 32'h0000_ABCD);
    ahb_write(ADDRESS_UNMAPPED, 32'h1234_5678);
    ahb_expect(ADDRESS_UNMAPPED, 32'd0);
    ahb_transfer(1'b1, ADDRESS_SHIFT, 32'd9, 3'd1, data, error, aborted);
    if (!error)
      fail("halfword write not refused");
    ahb_expect(ADDRESS_SHIFT, 32'd5);
    for (int k = 0; k < CLUSTERS; k++) begin
      tap_value = 24'h80_0000 | 24'(k * 4099);
      ahb_write(16'h8000 | 16'(k << 13) | 16'(5 << 9) | 16'(17 << 2), {8'hEE, tap_value});
      ahb_expect(16'h8000 | 16'(k << 13) | 16'(5 << 9) | 16'(17 << 2), {8'hFF, tap_value});
    end
    finish_group("registers");

    // Core reset alone: ERROR while it lasts, reset values after it
    rst_n = 1'b0;
    hclk_cycles(6);
    ahb_transfer(1'b1, ADDRESS_SHIFT, 32'd7, 3'd2, data, error, aborted);
    if (!error)
      fail("write during core reset not refused");
    ahb_transfer(1'b0, ADDRESS_ID, 32'd0, 3'd2, data, error, aborted);
    if (!error)
      fail("read during core reset not refused");
    rst_n = 1'b1;
    hclk_cycles(8);
    ahb_expect(ADDRESS_SHIFT, 32'd23);
    ahb_expect(ADDRESS_PARTITIONS, 32'd0);
    ahb_expect(16'h8000 | 16'(2 << 13) | 16'(5 << 9) | 16'(17 << 2), {8'hFF, 24'h80_0000 | 24'(2 * 4099)});
    finish_group("core reset alone");

    // Core reset in each cycle of a transfer: ERROR or OKAY, never a hang.
    // A register write is undone by the reset in either case, and a tap
    // write lands whole or not at all. The last rounds use resets of 2 to 5
    // cycles, shorter than the specification's minimum, which the hclk half
    // can miss, so the core half alone must drop the old request.
    for (int target = 0; target < 6; target++) begin
      for (int delay = 0; delay < 24; delay++) begin
        fork
          begin
            repeat (delay) @(posedge clk);
            rst_n = 1'b0;
            repeat (target < 2 ? 20 : target) @(posedge clk);
            rst_n = 1'b1;
          end
        join_none
        if (target != 1)
          ahb_transfer(1'b1, ADDRESS_SHIFT, 32'd50, 3'd2, data, error, aborted);
        else
          ahb_transfer(1'b1, 16'h8000 | 16'(1 << 13), 32'(delay), 3'd2, data, error, aborted);
        hclk_cycles(40);
        if (target != 1) begin
          ahb_expect(ADDRESS_SHIFT, 32'd23);
        end else begin
          ahb_read(16'h8000 | 16'(1 << 13), data);
          if (data > 32'(delay))
            fail($sformatf("tap after a cut write reads %h", data));
        end
      end
    end
    finish_group("core reset during a transfer");

    // AHB reset in each cycle of a transfer, then a write that must land
    // although the cut access may still be open in the core
    ahb_write(16'h8000 | 16'(3 << 13), 32'h00_0000);
    for (int delay = 0; delay < 16; delay++) begin
      old_value = {8'h00, 24'(delay * 111)};
      ahb_write(16'h8000 | 16'(3 << 13), old_value);
      fork
        pulse_hresetn(delay);
      join_none
      ahb_transfer(1'b1, 16'h8000 | 16'(3 << 13), {8'h00, 24'h55_0000 | 24'(delay)}, 3'd2,
                   data, error, aborted);
      wait (hresetn == 1'b0);
      wait (hresetn == 1'b1);
      hclk_cycles(1);
      ahb_write(16'h8000 | 16'(3 << 13) | 16'(1 << 2), {8'h00, 24'h33_0000 | 24'(delay)});
      ahb_read(16'h8000 | 16'(3 << 13), data);
      if (data != old_value && data != {8'h00, 24'h55_0000 | 24'(delay)})
        fail($sformatf("tap after an abandoned write reads %h", data));
      ahb_expect(16'h8000 | 16'(3 << 13) | 16'(1 << 2), {8'h00, 24'h33_0000 | 24'(delay)});
      ahb_expect(ADDRESS_ID, 32'h434F_4E56);
    end
    ahb_expect(ADDRESS_PARTITIONS, 32'd0);
    finish_group("AHB reset during a transfer");

    // First transfer after hresetn, address phase at the first edge with
    // hresetn high and one edge later
    for (int late = 0; late < 2; late++) begin
      hresetn = 1'b0;
      hclk_cycles(8);
      hresetn = 1'b1;
      if (late)
        hclk_cycles(1);
      ahb_write(ADDRESS_SHIFT, 32'd40 + 32'(late));
      ahb_expect(ADDRESS_SHIFT, 32'd40 + 32'(late));
    end
    finish_group("first transfer after hresetn");

    // AHB reset in the first cycle of a write's data phase, at five points
    // of the cycle, to SHIFT and to a tap of C2
    for (int target = 0; target < 2; target++) begin
      for (int point = 0; point < 5; point++) begin
        logic [15:0] address;
        logic [31:0] old_data;
        logic [31:0] written;
        logic [31:0] bus;
        if (target == 0) begin
          address  = ADDRESS_SHIFT;
          old_data = 32'd23;
          written  = 32'd20;
          bus      = CUT_SHIFT_BUS[point];
        end else begin
          address  = 16'h8000 | 16'(2 << 13) | 16'(6 << 9) | 16'(9 << 2);
          old_data = 32'h0012_3450 + 32'(point);
          written  = 32'h0065_4320 + 32'(point);
          bus      = CUT_TAP_BUS[point];
        end
        ahb_write(address, old_data);
        cut_write(address, written, bus, 0.3 + 0.5 * point);
        hclk_cycles(2);
        ahb_read(address, data);
        if (data != old_data && data != written)
          fail($sformatf("%s after a write cut %0.1f ns after its address phase reads %h, not %h or %h%s",
                         target == 0 ? "SHIFT" : "tap", 0.3 + 0.5 * point, data, old_data, written,
                         data == bus ? ", the bus's data in reset" : ""));
      end
    end
    finish_group("AHB reset in the first data cycle");

    // Samples: exact latency, in-flight limit, drops, underruns
    reset_both();
    model_shift = 18;
    ahb_write(ADDRESS_SHIFT, 32'd18);
    for (int k = 0; k < CLUSTERS; k++) begin
      model_tap[k][1] = 24'(32'h123 + k * 32'h1111);
      model_tap[k][2] = 24'(-(k + 1) * 32'h0F0F);
      ahb_write(16'h8000 | 16'(k << 13) | 16'(1 << 9), 32'(model_tap[k][1]));
      ahb_write(16'h8000 | 16'(k << 13) | 16'(2 << 9), 32'(model_tap[k][2]));
    end
    ahb_write(ADDRESS_ENABLE, 32'h0000_0006);
    wait_active();
    model_active = 16'h0006;

    // The fourth sample (count 3) has no tail term, and it comes late
    // enough that its partials are not held back by the earlier ones, so its
    // first addend is C0's partial with C1's two cycles later
    for (int i = 0; i < 5; i++) begin
      send_sample(4'd1, i == 3 ? SKIP_DATA : 24'(i * 70001 + 5));
      sample_idle(i == 2 ? 200 : 2);
    end
    send_sample(4'd3, 24'h000100);
    send_sample(4'd2, SKIP_DATA);
    for (int i = 0; i < 17; i++)
      send_sample(4'(1 + (i % 2)), 24'(i * 523_777));
    sample_idle(700);
    for (int i = 0; i < 160; i++)
      send_sample(4'(1 + (i % 2)), 24'(-i * 40_111));
    send_sample(4'd1, 24'h7F_FFFF);
    send_sample(4'd2, 24'h80_0000);
    sample_idle(900);
    if (expected.size() != 0)
      fail($sformatf("%0d results missing", expected.size()));
    ahb_expect(ADDRESS_DROP_COUNT, 32'(model_drops));
    ahb_expect(ADDRESS_UNDERRUN_COUNT, 32'(model_underruns));
    ahb_expect(ADDRESS_STATUS, 32'h1);
    ahb_write(ADDRESS_STATUS, 32'h1);
    ahb_expect(ADDRESS_STATUS, 32'h0);
    ahb_read(ADDRESS_HEAD_CYCLES, data);
    if (data == 0)
      fail("HEAD_CYCLES is 0 after traffic");
    $display("results checked: %0d, drops %0d, underruns %0d, head cycles %0d",
             results_seen, model_drops, model_underruns, data);
    ahb_write(ADDRESS_DROP_COUNT, 32'h0);
    ahb_expect(ADDRESS_DROP_COUNT, 32'h0);
    model_drops = 0;
    finish_group("samples and results");

    // Disable with samples in flight, then enable again
    for (int i = 0; i < 6; i++)
      send_sample(4'd1, 24'(i * 1_000_003));
    sample_idle(1);
    ahb_write(ADDRESS_ENABLE, 32'h0000_0004);
    model_active = 16'h0004;
    send_sample(4'd1, 24'h000777);
    sample_idle(1);
    ahb_write(ADDRESS_ENABLE, 32'h0000_0006);
    ahb_expect(ADDRESS_STATUS, 32'h4);
    wait_active();
    model_active = 16'h0006;
    if (expected.size() != 0)
      fail("channel became active before its samples in flight left");
    for (int i = 0; i < 4; i++)
      send_sample(4'd1, 24'(i * 3));
    sample_idle(900);
    if (expected.size() != 0)
      fail($sformatf("%0d results missing", expected.size()));
    ahb_expect(ADDRESS_DROP_COUNT, 32'(model_drops));
    finish_group("disable and enable in traffic");

    // Tail samples beside the model's own: a second one for an open entry,
    // before its partials and after them, and one whose tag has no open
    // entry yet. Channel 1 is enabled again so that its counts start at 0.
    ahb_write(ADDRESS_ENABLE, 32'h0000_0004);
    model_active = 16'h0004;
    ahb_write(ADDRESS_ENABLE, 32'h0000_0006);
    wait_active();
    model_active = 16'h0006;
    send_sample(4'd1, 24'h01_2345);
    dut.u_tail.send_tail(4'd1, 8'd0, 56'h00_0031_4150_0000, 30);
    sample_idle(2);
    send_sample(4'd1, 24'hFF_0F00);
    dut.u_tail.send_tail(4'd1, 8'd1, 56'hFF_FF27_1820_0000, 400);
    dut.u_tail.send_tail(4'd1, 8'd4, 56'h00_0016_1800_0000, 10);
    sample_idle(60);
    send_sample(4'd1, 24'h00_7777);
    send_sample(4'd1, 24'h10_0001);
    send_sample(4'd1, SKIP_DATA);
    sample_idle(900);
    if (expected.size() != 0)
      fail($sformatf("%0d results missing", expected.size()));
    ahb_expect(ADDRESS_UNDERRUN_COUNT, 32'(model_underruns));
    finish_group("one tail sample for each entry");

    // Port rules of the partition models
    if (dut.u_tail.enable_errors != 0)
      fail("a tin arrived with its cfg_enable bit low");
    for (int k = 0; k < CLUSTERS; k++) begin
      int protocol_errors;
      case (k)
        0: protocol_errors = dut.u_cluster0.protocol_errors;
        1: protocol_errors = dut.u_cluster1.protocol_errors;
        2: protocol_errors = dut.u_cluster2.protocol_errors;
        default: protocol_errors = dut.u_cluster3.protocol_errors;
      endcase
      if (protocol_errors != 0)
        fail($sformatf("cluster %0d saw cfg_req in the cycle after cfg_ack", k));
    end
    finish_group("partition port rules");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Overall time limit
  initial begin
    #2ms;
    $display("ERROR: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
