// ============================================================================
// model_cluster.sv : port model of the cluster for the top's unit test
// ============================================================================
`timescale 1ns / 1ps

// The partial of cluster k is x times tap 0 of its channel in this cluster,
// where x is the data on smp_in, which the model passes on unchanged. It is
// given at least 60 + 20k cycles after the sample and at least 32 cycles
// after the previous partial, as a pass schedule would. For odd counts the
// delay is 150 or 150 + k instead, so that with the hop of the sample chain
// the partials of one sample reach the combiner one or two cycles apart. A configuration
// operation takes 3 + 30k cycles, so that an access to C3 is still open in
// the core when an AHB reset ends.
module conv_cluster
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    smp_in_valid,
  input  logic [CHANNEL_BITS-1:0] smp_in_channel,
  input  logic [COUNT_BITS-1:0]   smp_in_count,
  input  logic [SAMPLE_BITS-1:0]  smp_in_data,
  output logic                    smp_out_valid,
  output logic [CHANNEL_BITS-1:0] smp_out_channel,
  output logic [COUNT_BITS-1:0]   smp_out_count,
  output logic [SAMPLE_BITS-1:0]  smp_out_data,
  output logic                    part_valid,
  output logic [CHANNEL_BITS-1:0] part_channel,
  output logic [COUNT_BITS-1:0]   part_count,
  output logic [ACC_BITS-1:0]     part_data,
  input  logic                    cfg_req,
  input  logic [1:0]              cfg_op,
  input  logic [CHANNEL_BITS-1:0] cfg_channel,
  input  logic [TAP_BITS-1:0]     cfg_tap,
  input  logic [COEF_BITS-1:0]    cfg_wdata,
  output logic                    cfg_ack,
  output logic [COEF_BITS-1:0]    cfg_rdata,
  output logic                    cfg_clearing,
  output logic                    cfg_pass_active,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int PASS_CYCLES = 32;

  logic [COEF_BITS-1:0] taps [CHANNELS][TAPS_PER_CLUSTER];
  int                   cycle;
  int                   clear_left;
  int                   op_wait;
  int                   last_part;
  int                   protocol_errors;
  int                   delay;
  int                   index;
  string                instance_name;
  logic                 after_ack;
  logic                 seen_reset = 1'b0;

  typedef struct {
    int                    due;
    logic [CHANNEL_BITS-1:0] channel;
    logic [COUNT_BITS-1:0]   count;
    logic [ACC_BITS-1:0]     value;
  } pending_t;

  pending_t pending [$];

  initial begin
    for (int c = 0; c < CHANNELS; c++)
      for (int t = 0; t < TAPS_PER_CLUSTER; t++)
        taps[c][t] = '0;
    // The instance name ends in the cluster number
    instance_name = $sformatf("%m");
    index = instance_name[instance_name.len() - 1] - "0";
    protocol_errors = 0;
    delay = 60 + 20 * index;
  end

  assign scan_out = scan_in & {4{scan_en}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_reset      <= 1'b1;
      cycle           <= 0;
      clear_left      <= 256;
      op_wait         <= 0;
      last_part       <= -PASS_CYCLES;
      smp_out_valid   <= 1'b0;
      part_valid      <= 1'b0;
      cfg_ack         <= 1'b0;
      cfg_clearing    <= 1'b1;
      cfg_pass_active <= 1'b0;
      after_ack       <= 1'b0;
      pending.delete();
    end else begin
      cycle <= cycle + 1;

      // Sample chain
      smp_out_valid   <= smp_in_valid;
      smp_out_channel <= smp_in_channel;
      smp_out_count   <= smp_in_count;
      smp_out_data    <= smp_in_data;
      if (smp_in_valid)
        pending.push_back('{cycle + (!smp_in_count[0] ? delay : smp_in_count[1] ? 150 + index : 150),
                            smp_in_channel, smp_in_count,
                            ACC_BITS'($signed(smp_in_data)) * ACC_BITS'($signed(taps[smp_in_channel][0]))});

      // Partials
      part_valid <= 1'b0;
      if (pending.size() > 0 && pending[0].due <= cycle && cycle - last_part >= PASS_CYCLES) begin
        part_valid   <= 1'b1;
        part_channel <= pending[0].channel;
        part_count   <= pending[0].count;
        part_data    <= pending[0].value;
        last_part    <= cycle;
        void'(pending.pop_front());
      end
      cfg_pass_active <= pending.size() > 0;

      // Configuration operations
      cfg_ack <= 1'b0;
      if (clear_left > 0)
        clear_left <= clear_left - 1;
      cfg_clearing <= clear_left > 1;
      after_ack <= cfg_ack;
      if (cfg_req && after_ack && seen_reset) begin
        protocol_errors <= protocol_errors + 1;
        $display("%m: cfg_req in the cycle after cfg_ack at %0t", $time);
      end
      if (cfg_req && !cfg_ack && clear_left == 0) begin
        if (op_wait == 0) begin
          op_wait <= 3 + 30 * index;
          if (cfg_op == CFG_CLEAR) begin
            clear_left   <= 24;
            cfg_clearing <= 1'b1;
          end
        end else if (op_wait == 1) begin
          op_wait   <= 0;
          cfg_ack   <= 1'b1;
          cfg_rdata <= taps[cfg_channel][cfg_tap];
          if (cfg_op == CFG_WRITE)
            taps[cfg_channel][cfg_tap] <= cfg_wdata;
        end else begin
          op_wait <= op_wait - 1;
        end
      end
    end
  end

endmodule
