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

endmodule
