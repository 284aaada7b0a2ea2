// ============================================================================
// conv_cluster.sv : FIR cluster partition, 128 taps of every channel
// ============================================================================
module conv_cluster
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Sample chain from the west
  input  logic                    smp_in_valid,
  input  logic [CHANNEL_BITS-1:0] smp_in_channel,
  input  logic [COUNT_BITS-1:0]   smp_in_count,
  input  logic [SAMPLE_BITS-1:0]  smp_in_data,

  // Sample chain to the east
  output logic                    smp_out_valid,
  output logic [CHANNEL_BITS-1:0] smp_out_channel,
  output logic [COUNT_BITS-1:0]   smp_out_count,
  output logic [SAMPLE_BITS-1:0]  smp_out_data,

  // Partial sums
  output logic                    part_valid,
  output logic [CHANNEL_BITS-1:0] part_channel,
  output logic [COUNT_BITS-1:0]   part_count,
  output logic [ACC_BITS-1:0]     part_data,

  // Coefficient and history access
  input  logic                    cfg_req,
  input  logic [1:0]              cfg_op,
  input  logic [CHANNEL_BITS-1:0] cfg_channel,
  input  logic [TAP_BITS-1:0]     cfg_tap,
  input  logic [COEF_BITS-1:0]    cfg_wdata,
  output logic                    cfg_ack,
  output logic [COEF_BITS-1:0]    cfg_rdata,
  output logic                    cfg_clearing,
  output logic                    cfg_pass_active,

  // Scan
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

endmodule
