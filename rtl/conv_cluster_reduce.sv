// ============================================================================
// conv_cluster_reduce.sv : sum of the lane results into the partial
// ============================================================================
module conv_cluster_reduce
  import conv_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Pass end of the cycle at the bank pins
  input  logic                            slot_end,
  input  logic [CHANNEL_BITS-1:0]         slot_end_channel,
  input  logic [COUNT_BITS-1:0]           slot_end_count,

  // Lane results
  input  logic [LANES-1:0][ACC_BITS-1:0]  lane_result,

  // Partial sums
  output logic                            part_valid,
  output logic [CHANNEL_BITS-1:0]         part_channel,
  output logic [COUNT_BITS-1:0]           part_count,
  output logic [ACC_BITS-1:0]             part_data
);

  // Bank read, select, window, partial products, product and accumulator
  // take five cycles after the pass's last cycle at the bank pins.
  localparam int RESULT_DELAY = 5;

  // --------------------------------------------------------------------------
  // Pass end
  // --------------------------------------------------------------------------
  // Passes end at least 32 cycles apart, so one register holds the tag.
  logic [RESULT_DELAY-1:0] end_delay;
  logic                    sum_valid;
  logic [CHANNEL_BITS-1:0] end_channel;
  logic [COUNT_BITS-1:0]   end_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay  <= '0;
      sum_valid  <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      end_delay  <= {end_delay[RESULT_DELAY-2:0], slot_end};
      sum_valid  <= end_delay[RESULT_DELAY-1];
      part_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      end_channel <= slot_end_channel;
      end_count   <= slot_end_count;
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------
  // Lanes are summed in pairs, then the two pair sums, for up to four lanes.
  logic                   sum_clk;
  logic                   part_clk;
  logic [1:0][ACC_BITS-1:0] pair_next;
  logic [1:0][ACC_BITS-1:0] pair_sum;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pair_next[k] = '0;
      for (int j = 2 * k; j < 2 * k + 2; j++) begin
        if (j < LANES)
          pair_next[k] = pair_next[k] + lane_result[j];
      end
    end
  end

  conv_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (end_delay[RESULT_DELAY-1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  conv_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge sum_clk) begin
    pair_sum <= pair_next;
  end

  always_ff @(posedge part_clk) begin
    part_data    <= pair_sum[0] + pair_sum[1];
    part_channel <= end_channel;
    part_count   <= end_count;
  end

endmodule
