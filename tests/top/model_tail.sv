// ============================================================================
// model_tail.sv : port model of the tail for the top's unit test
// ============================================================================
`timescale 1ns / 1ps

// The tail sample of x is x * 2^22, sent 6 cycles after its tin. A sample
// whose data is SKIP_DATA gets no tail sample, so its result has an underrun.
// send_tail adds a tail sample with any tag and data at a later cycle, in
// the first cycle from then on that the delay line leaves free.
module conv_tail
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    tin_valid,
  input  logic [CHANNEL_BITS-1:0] tin_channel,
  input  logic [COUNT_BITS-1:0]   tin_count,
  input  logic [SAMPLE_BITS-1:0]  tin_data,
  output logic                    tout_valid,
  output logic [CHANNEL_BITS-1:0] tout_channel,
  output logic [COUNT_BITS-1:0]   tout_count,
  output logic [ACC_BITS-1:0]     tout_data,
  input  logic [CHANNELS-1:0]     cfg_enable,
  input  logic [7:0]              cfg_partitions,
  input  logic [39:0]             cfg_dram_base,
  output logic                    cfg_axi_error,
  output logic [23:0]             cfg_cmac_cycles,
  output logic [23:0]             cfg_cmac_count,
  output logic                    tail_idle,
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
  output logic                    fft_req_valid,
  input  logic                    fft_req_ready,
  output logic [63:0]             fft_req_data,
  output logic                    fft_req_last,
  output logic                    fft_req_inverse,
  input  logic                    fft_rsp_valid,
  output logic                    fft_rsp_ready,
  input  logic [63:0]             fft_rsp_data,
  input  logic                    fft_rsp_last,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam logic [SAMPLE_BITS-1:0] SKIP_DATA = 24'h5A5A5A;
  localparam int                     DELAY     = 6;

  logic                    delay_valid   [DELAY];
  logic [CHANNEL_BITS-1:0] delay_channel [DELAY];
  logic [COUNT_BITS-1:0]   delay_count   [DELAY];
  logic [SAMPLE_BITS-1:0]  delay_data    [DELAY];
  int                      enable_errors;
  int                      cycle;
  int                      last_tin [CHANNELS];
  logic [CHANNELS-1:0]     enable_previous;
  logic                    seen_reset = 1'b0;

  typedef struct {
    int                      due;
    logic [CHANNEL_BITS-1:0] channel;
    logic [COUNT_BITS-1:0]   count;
    logic [ACC_BITS-1:0]     data;
  } extra_t;

  extra_t extra [$];

  initial enable_errors = 0;

  task automatic send_tail(input logic [CHANNEL_BITS-1:0] channel,
                           input logic [COUNT_BITS-1:0]   count,
                           input logic [ACC_BITS-1:0]     data,
                           input int                      delay);
    extra.push_back('{cycle + delay, channel, count, data});
  endtask

  // Every tin must find its channel enabled, and the channel must stay
  // enabled until the tin's result has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_reset      <= 1'b1;
      cycle           <= 0;
      enable_previous <= '0;
      for (int c = 0; c < CHANNELS; c++)
        last_tin[c] <= -LATENCY_CYCLES;
    end else if (seen_reset) begin
      cycle           <= cycle + 1;
      enable_previous <= cfg_enable;
      if (tin_valid) begin
        last_tin[tin_channel] <= cycle;
        if (!cfg_enable[tin_channel]) begin
          enable_errors <= enable_errors + 1;
          $display("%m: tin of channel %0d with cfg_enable low at %0t", tin_channel, $time);
        end
      end
      for (int c = 0; c < CHANNELS; c++)
        if (enable_previous[c] && !cfg_enable[c] && cycle - last_tin[c] < LATENCY_CYCLES - 4) begin
          enable_errors <= enable_errors + 1;
          $display("%m: cfg_enable of channel %0d fell %0d cycles after a tin at %0t",
                   c, cycle - last_tin[c], $time);
        end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++)
        delay_valid[i] <= 1'b0;
      tout_valid <= 1'b0;
      extra.delete();
    end else begin
      delay_valid[0]   <= tin_valid && tin_data != SKIP_DATA;
      delay_channel[0] <= tin_channel;
      delay_count[0]   <= tin_count;
      delay_data[0]    <= tin_data;
      for (int i = 1; i < DELAY; i++) begin
        delay_valid[i]   <= delay_valid[i-1];
        delay_channel[i] <= delay_channel[i-1];
        delay_count[i]   <= delay_count[i-1];
        delay_data[i]    <= delay_data[i-1];
      end
      tout_valid   <= delay_valid[DELAY-1];
      tout_channel <= delay_channel[DELAY-1];
      tout_count   <= delay_count[DELAY-1];
      tout_data    <= ACC_BITS'($signed(delay_data[DELAY-1])) <<< 22;

      // Added tail samples
      if (!delay_valid[DELAY-1]) begin
        for (int i = 0; i < extra.size(); i++) begin
          if (extra[i].due <= cycle) begin
            tout_valid   <= 1'b1;
            tout_channel <= extra[i].channel;
            tout_count   <= extra[i].count;
            tout_data    <= extra[i].data;
            extra.delete(i);
            break;
          end
        end
      end
    end
  end

  // Status, fixed values that the registers can be read against
  assign cfg_axi_error   = 1'b0;
  assign cfg_cmac_cycles = 24'h00ABCD;
  assign cfg_cmac_count  = {16'h0, cfg_partitions};

  // Never idle, so STATUS bit 3 reads 0 as the cases expect; the top-level
  // testbench's idle runs cover the bit
  assign tail_idle       = 1'b0;

  // Master and stream ports idle
  assign m_axi_awid      = '0;
  assign m_axi_awaddr    = cfg_dram_base;
  assign m_axi_awlen     = '0;
  assign m_axi_awsize    = '0;
  assign m_axi_awburst   = '0;
  assign m_axi_awvalid   = 1'b0;
  assign m_axi_wdata     = '0;
  assign m_axi_wstrb     = '0;
  assign m_axi_wlast     = 1'b0;
  assign m_axi_wvalid    = 1'b0;
  assign m_axi_bready    = 1'b0;
  assign m_axi_arid      = '0;
  assign m_axi_araddr    = '0;
  assign m_axi_arlen     = '0;
  assign m_axi_arsize    = '0;
  assign m_axi_arburst   = '0;
  assign m_axi_arvalid   = 1'b0;
  assign m_axi_rready    = 1'b0;
  assign fft_req_valid   = 1'b0;
  assign fft_req_data    = '0;
  assign fft_req_last    = 1'b0;
  assign fft_req_inverse = 1'b0;
  assign fft_rsp_ready   = 1'b0;
  assign scan_out        = scan_in & {4{scan_en}};

endmodule
