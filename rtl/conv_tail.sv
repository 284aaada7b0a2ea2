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

endmodule
