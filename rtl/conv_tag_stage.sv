// ============================================================================
// conv_tag_stage.sv : pipeline register for a tagged sum
// ============================================================================
module conv_tag_stage
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [CHANNEL_BITS-1:0] in_channel,
  input  logic [COUNT_BITS-1:0]   in_count,
  input  logic [ACC_BITS-1:0]     in_data,

  output logic                    out_valid,
  output logic [CHANNEL_BITS-1:0] out_channel,
  output logic [COUNT_BITS-1:0]   out_count,
  output logic [ACC_BITS-1:0]     out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_channel <= in_channel;
    out_count   <= in_count;
    out_data    <= in_data;
  end

endmodule
