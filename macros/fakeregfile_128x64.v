// ============================================================================
// fakeregfile_128x64.v : overwrite model of the 128x64 register file
// ============================================================================
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  integer bit_index;

  always @(posedge wclk) begin
    if (wen_in)
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        if (wmask_in[bit_index])
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
  end

  // A read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
