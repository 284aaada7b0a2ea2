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

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The port is captured first, so that its fanout has a whole cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic                              next_valid;
  logic [CHANNEL_BITS-1:0]           next_channel;
  logic [COUNT_BITS-1:0]             next_count;
  logic [SAMPLE_BITS-1:0]            next_data;
  logic [TAP_BITS-1:0]               next_slot;
  logic [3:0]                        next_word_even;
  logic [3:0]                        next_word_odd;
  logic                              next_waits;
  logic                              next_start;

  logic                              write_valid;
  logic [CHANNEL_BITS-1:0]           write_channel;
  logic [TAP_BITS-1:0]               write_slot;
  logic [SAMPLE_BITS-1:0]            write_data;
  logic                              write_done;

  logic                              coef_request;
  logic                              coef_update;
  logic                              clear_request;
  logic                              clear_waits;
  logic [CHANNEL_BITS-1:0]           op_channel;
  logic [TAP_BITS-1:0]               op_tap;
  logic [COEF_BITS-1:0]              op_wdata;
  logic                              coef_done;
  logic                              clear_done;
  logic                              init_active;

  logic [1:0]                        hist_enable;
  logic [1:0]                        hist_write;
  logic [1:0][7:0]                   hist_address;
  logic [1:0][127:0]                 hist_wdata;
  logic [1:0][127:0]                 hist_rdata;
  logic [1:0]                        coef_enable;
  logic [1:0]                        coef_write;
  logic [1:0][7:0]                   coef_address;
  logic [1:0][127:0]                 coef_wdata;
  logic [1:0][127:0]                 coef_rdata;

  logic                              slot_pass;
  logic [LANES-1:0]                  slot_lanes;
  logic [1:0]                        slot_split;
  logic                              slot_first;
  logic [2:0]                        slot_base;
  logic [TAP_BITS-1:0]               slot_tap;
  logic [2:0]                        slot_evict;
  logic [SAMPLE_BITS-1:0]            slot_sample;
  logic [CHANNEL_BITS-1:0]           slot_first_channel;
  logic [COUNT_BITS-1:0]             slot_first_count;
  logic                              slot_end;
  logic [CHANNEL_BITS-1:0]           slot_end_channel;
  logic [COUNT_BITS-1:0]             slot_end_count;

  logic                              lane_valid;
  logic [LANES-1:0][SAMPLE_BITS-1:0] lane_sample;
  logic [LANES-1:0][COEF_BITS/2-1:0] lane_digit_sign;
  logic [LANES-1:0][COEF_BITS/2-1:0] lane_digit_one;
  logic [LANES-1:0][COEF_BITS/2-1:0] lane_digit_two;
  logic [LANES-1:0]                  lane_clear;
  logic [LANES-1:0]                  lane_last;
  logic [LANES-1:0][ACC_BITS-1:0]    lane_result;

  // --------------------------------------------------------------------------
  // Sample intake and pass queue
  // --------------------------------------------------------------------------
  conv_cluster_queue u_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .smp_in_valid   (smp_in_valid),
    .smp_in_channel (smp_in_channel),
    .smp_in_count   (smp_in_count),
    .smp_in_data    (smp_in_data),
    .next_valid     (next_valid),
    .next_channel   (next_channel),
    .next_count     (next_count),
    .next_data      (next_data),
    .next_slot      (next_slot),
    .next_word_even (next_word_even),
    .next_word_odd  (next_word_odd),
    .next_waits     (next_waits),
    .next_start     (next_start),
    .write_valid    (write_valid),
    .write_channel  (write_channel),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .write_done     (write_done),
    .clear_channel  (op_channel),
    .clear_waits    (clear_waits)
  );

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------
  conv_cluster_config u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_req       (cfg_req),
    .cfg_op        (cfg_op),
    .cfg_channel   (cfg_channel),
    .cfg_tap       (cfg_tap),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_clearing  (cfg_clearing),
    .coef_request  (coef_request),
    .coef_update   (coef_update),
    .clear_request (clear_request),
    .op_channel    (op_channel),
    .op_tap        (op_tap),
    .op_wdata      (op_wdata),
    .coef_done     (coef_done),
    .clear_done    (clear_done),
    .init_active   (init_active),
    .coef_rdata    (coef_rdata)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  conv_cluster_sched u_sched (
    .clk                (clk),
    .rst_n              (reset_n),
    .next_valid         (next_valid),
    .next_channel       (next_channel),
    .next_count         (next_count),
    .next_data          (next_data),
    .next_slot          (next_slot),
    .next_word_even     (next_word_even),
    .next_word_odd      (next_word_odd),
    .next_waits         (next_waits),
    .next_start         (next_start),
    .write_valid        (write_valid),
    .write_channel      (write_channel),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .write_done         (write_done),
    .coef_request       (coef_request),
    .coef_update        (coef_update),
    .clear_request      (clear_request),
    .clear_waits        (clear_waits),
    .op_channel         (op_channel),
    .op_tap             (op_tap),
    .op_wdata           (op_wdata),
    .coef_done          (coef_done),
    .clear_done         (clear_done),
    .init_active        (init_active),
    .hist_enable        (hist_enable),
    .hist_write         (hist_write),
    .hist_address       (hist_address),
    .hist_wdata         (hist_wdata),
    .hist_rdata         (hist_rdata),
    .coef_enable        (coef_enable),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_wdata         (coef_wdata),
    .coef_rdata         (coef_rdata),
    .slot_pass          (slot_pass),
    .slot_lanes         (slot_lanes),
    .slot_split         (slot_split),
    .slot_first         (slot_first),
    .slot_base          (slot_base),
    .slot_tap           (slot_tap),
    .slot_evict         (slot_evict),
    .slot_sample        (slot_sample),
    .slot_first_channel (slot_first_channel),
    .slot_first_count   (slot_first_count),
    .slot_end           (slot_end),
    .slot_end_channel   (slot_end_channel),
    .slot_end_count     (slot_end_count)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  conv_sram_256x128 u_hist_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (hist_enable[0]),
    .write_enable (hist_write[0]),
    .address      (hist_address[0]),
    .write_data   (hist_wdata[0]),
    .read_data    (hist_rdata[0])
  );

  conv_sram_256x128 u_hist_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (hist_enable[1]),
    .write_enable (hist_write[1]),
    .address      (hist_address[1]),
    .write_data   (hist_wdata[1]),
    .read_data    (hist_rdata[1])
  );

  conv_sram_256x128 u_coef_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (coef_enable[0]),
    .write_enable (coef_write[0]),
    .address      (coef_address[0]),
    .write_data   (coef_wdata[0]),
    .read_data    (coef_rdata[0])
  );

  conv_sram_256x128 u_coef_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (coef_enable[1]),
    .write_enable (coef_write[1]),
    .address      (coef_address[1]),
    .write_data   (coef_wdata[1]),
    .read_data    (coef_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  conv_cluster_window u_window (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .hist_rdata         (hist_rdata),
    .coef_rdata         (coef_rdata),
    .slot_pass          (slot_pass),
    .slot_lanes         (slot_lanes),
    .slot_split         (slot_split),
    .slot_first         (slot_first),
    .slot_base          (slot_base),
    .slot_tap           (slot_tap),
    .slot_evict         (slot_evict),
    .slot_sample        (slot_sample),
    .slot_first_channel (slot_first_channel),
    .slot_first_count   (slot_first_count),
    .smp_out_valid      (smp_out_valid),
    .smp_out_channel    (smp_out_channel),
    .smp_out_count      (smp_out_count),
    .smp_out_data       (smp_out_data),
    .lane_valid         (lane_valid),
    .lane_sample        (lane_sample),
    .lane_digit_sign    (lane_digit_sign),
    .lane_digit_one     (lane_digit_one),
    .lane_digit_two     (lane_digit_two),
    .lane_clear         (lane_clear),
    .lane_last          (lane_last)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    conv_mac_lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .operand_valid (lane_valid),
      .sample        (lane_sample[j]),
      .digit_sign    (lane_digit_sign[j]),
      .digit_one     (lane_digit_one[j]),
      .digit_two     (lane_digit_two[j]),
      .clear         (lane_clear[j]),
      .last          (lane_last[j]),
      .result        (lane_result[j])
    );
  end

  // --------------------------------------------------------------------------
  // Partial
  // --------------------------------------------------------------------------
  conv_cluster_reduce u_reduce (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .slot_end         (slot_end),
    .slot_end_channel (slot_end_channel),
    .slot_end_count   (slot_end_count),
    .lane_result      (lane_result),
    .part_valid       (part_valid),
    .part_channel     (part_channel),
    .part_count       (part_count),
    .part_data        (part_data)
  );

  // --------------------------------------------------------------------------
  // Pass activity and scan
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_pass_active <= 1'b0;
    else
      cfg_pass_active <= slot_pass;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
