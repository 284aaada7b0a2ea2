// ============================================================================
// xprop_bench.sv : unknown control outputs after reset, from an X start
// ============================================================================
`timescale 1ns/1ps

module xprop_bench;

  localparam real CLK_PERIOD  = 1.01725;
  localparam real HCLK_PERIOD = 2.5;

  // Both resets are held past their minimum lengths (16 clk and 8 hclk
  // cycles) and the check starts once the longer of the two has passed.
  localparam int  RESET_CLK_CYCLES = 24;
  localparam int  RUN_CLK_CYCLES   = 600;
  localparam int  SAMPLES          = 40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // ==========================================================================
  // Engine with idle neighbours
  // ==========================================================================
  logic         sample_valid   = 1'b0;
  logic [3:0]   sample_channel = '0;
  logic [23:0]  sample_data    = '0;
  logic         result_valid;
  logic [3:0]   result_channel;
  logic [23:0]  result_data;
  logic         fft_req_valid;
  logic [63:0]  fft_req_data;
  logic         fft_req_last;
  logic         fft_req_inverse;
  logic         fft_rsp_ready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         ahb_hsel       = 1'b0;
  logic [15:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = 2'b00;
  logic         ahb_hwrite     = 1'b0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [23:0]  scan_out;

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
    .fft_req_ready   (1'b0),
    .fft_req_data    (fft_req_data),
    .fft_req_last    (fft_req_last),
    .fft_req_inverse (fft_req_inverse),
    .fft_rsp_valid   (1'b0),
    .fft_rsp_ready   (fft_rsp_ready),
    .fft_rsp_data    (64'd0),
    .fft_rsp_last    (1'b0),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b0),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b0),
    .m_axi_bid       (4'd0),
    .m_axi_bresp     (2'd0),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b0),
    .m_axi_rid       (4'd0),
    .m_axi_rdata     (128'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'b000),
    .ahb_hprot       (4'b0011),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  wire [16:0] core_controls = {
    result_valid, fft_req_valid, fft_rsp_ready,
    m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
    dut.u_cluster0.part_valid, dut.u_cluster1.part_valid,
    dut.u_cluster2.part_valid, dut.u_cluster3.part_valid,
    dut.u_cluster0.smp_out_valid, dut.u_cluster1.smp_out_valid,
    dut.u_cluster2.smp_out_valid, dut.u_cluster3.smp_out_valid,
    dut.u_tail.tout_valid
  };

  localparam string CORE_NAMES [17] = '{
    "result_valid", "fft_req_valid", "fft_rsp_ready",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "u_cluster0.part_valid", "u_cluster1.part_valid",
    "u_cluster2.part_valid", "u_cluster3.part_valid",
    "u_cluster0.smp_out_valid", "u_cluster1.smp_out_valid",
    "u_cluster2.smp_out_valid", "u_cluster3.smp_out_valid",
    "u_tail.tout_valid"
  };

  wire [1:0] bus_controls = {ahb_hreadyout, ahb_hresp};

  bit checking = 1'b0;
  int unknown  = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < 17; i++) begin
        if ($isunknown(core_controls[16 - i])) begin
          unknown++;
          if (unknown <= 20)
            $display("XPROP unknown %s at %0.3f ns", CORE_NAMES[i], $realtime);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown(bus_controls)) begin
      unknown++;
      if (unknown <= 20)
        $display("XPROP unknown ahb_hreadyout/ahb_hresp = %b at %0.3f ns", bus_controls, $realtime);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    checking = 1'b1;

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // A few samples on every channel
    repeat (20) @(negedge clk);
    for (int i = 0; i < SAMPLES; i++) begin
      @(negedge clk);
      sample_valid   = 1'b1;
      sample_channel = i[3:0];
      sample_data    = 24'h000100 * i;
      @(negedge clk);
      sample_valid   = 1'b0;
      repeat (10) @(negedge clk);
    end

    // One AHB read of the first register
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 16'h0000;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    repeat (RUN_CLK_CYCLES) @(negedge clk);
    if (unknown > 0)
      $error("XPROP FAIL: %0d unknown control output samples", unknown);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
