// ============================================================================
// conv_cluster_window.sv : history and coefficient rotate into lane windows
// ============================================================================
module conv_cluster_window
  import conv_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Bank read data
  input  logic [1:0][127:0]                  hist_rdata,
  input  logic [1:0][127:0]                  coef_rdata,

  // Lane work of the cycle at the bank pins
  input  logic                               slot_pass,
  input  logic [LANES-1:0]                   slot_lanes,
  input  logic [1:0]                         slot_split,
  input  logic                               slot_first,
  input  logic [2:0]                         slot_base,
  input  logic [TAP_BITS-1:0]                slot_tap,
  input  logic [2:0]                         slot_evict,
  input  logic [SAMPLE_BITS-1:0]             slot_sample,
  input  logic [CHANNEL_BITS-1:0]            slot_first_channel,
  input  logic [COUNT_BITS-1:0]              slot_first_count,

  // Sample chain to the east
  output logic                               smp_out_valid,
  output logic [CHANNEL_BITS-1:0]            smp_out_channel,
  output logic [COUNT_BITS-1:0]              smp_out_count,
  output logic [SAMPLE_BITS-1:0]             smp_out_data,

  // Lane operands
  output logic                               lane_valid,
  output logic [LANES-1:0][SAMPLE_BITS-1:0]  lane_sample,
  output logic [LANES-1:0][COEF_BITS/2-1:0]  lane_digit_sign,
  output logic [LANES-1:0][COEF_BITS/2-1:0]  lane_digit_one,
  output logic [LANES-1:0][COEF_BITS/2-1:0]  lane_digit_two,
  output logic [LANES-1:0]                   lane_clear,
  output logic [LANES-1:0]                   lane_last
);

  // Samples that a tail cycle takes from the cycle before it
  localparam int CARRIES = (TAPS_PER_CLUSTER % LANES) != 0 ? LANES - 1 : 0;
  localparam int DIGITS  = COEF_BITS / 2;

  // --------------------------------------------------------------------------
  // Eight slots of the two words read
  // --------------------------------------------------------------------------
  // Slot position p of a channel's history or taps is bank p[2], slot p[1:0]
  // of the word pair, so no word swap is needed before the select.
  logic [7:0][SAMPLE_BITS-1:0] hist_slot;
  logic [7:0][COEF_BITS-1:0]   coef_slot;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      hist_slot[p] = hist_rdata[p / 4][32*(p % 4) +: SAMPLE_BITS];
      coef_slot[p] = coef_rdata[p / 4][32*(p % 4) +: COEF_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Select decode
  // --------------------------------------------------------------------------
  logic [LANES-1:0][7:0] hist_pick_next;
  logic [LANES-1:0]      new_pick_next;
  logic [LANES-1:0][7:0] coef_pick_next;
  logic [LANES-1:0]      clear_next;
  logic [LANES-1:0]      last_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [2:0]          hist_position;
      logic [TAP_BITS-1:0] tap;
      logic                carried;
      logic                fresh;

      hist_position = slot_base + 3'(j);
      tap           = slot_tap + TAP_BITS'(j);
      carried       = slot_lanes[j] && (2'(j) < slot_split);
      fresh         = slot_lanes[j] && slot_first && (2'(j) == slot_split);

      new_pick_next[j]  = fresh;
      hist_pick_next[j] = (slot_lanes[j] && !carried && !fresh) ? (8'd1 << hist_position) : 8'd0;
      coef_pick_next[j] = slot_lanes[j] ? (8'd1 << tap[2:0]) : 8'd0;
      clear_next[j]     = slot_lanes[j] && (tap < TAP_BITS'(LANES));
      last_next[j]      = slot_lanes[j] && (tap >= TAP_BITS'(TAPS_PER_CLUSTER - LANES));
    end
  end

  // --------------------------------------------------------------------------
  // Select registers
  // --------------------------------------------------------------------------
  // Every lane has its own copy of the selects, so that each fans out to one
  // 24-bit slice only.
  logic                    select_clk;
  logic                    select_valid;
  logic                    select_first;
  logic [LANES-1:0][7:0]   hist_pick;
  logic [LANES-1:0]        new_pick;
  logic [LANES-1:0][7:0]   coef_pick;
  logic [LANES-1:0]        select_clear;
  logic [LANES-1:0]        select_last;
  logic [7:0]              evict_pick;
  logic [SAMPLE_BITS-1:0]  new_sample;
  logic [CHANNEL_BITS-1:0] first_channel;
  logic [COUNT_BITS-1:0]   first_count;

  conv_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (slot_pass),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
    end else begin
      select_valid <= slot_pass;
      select_first <= slot_pass && slot_first;
    end
  end

  always_ff @(posedge select_clk) begin
    hist_pick    <= hist_pick_next;
    new_pick     <= new_pick_next;
    coef_pick    <= coef_pick_next;
    select_clear <= clear_next;
    select_last  <= last_next;
    if (slot_first) begin
      evict_pick    <= 8'd1 << slot_evict;
      new_sample    <= slot_sample;
      first_channel <= slot_first_channel;
      first_count   <= slot_first_count;
    end
  end

  // --------------------------------------------------------------------------
  // Window registers
  // --------------------------------------------------------------------------
  logic                              window_clk;
  logic [LANES-1:0][SAMPLE_BITS-1:0] carry_term;
  logic [LANES-1:0][SAMPLE_BITS-1:0] sample_mux;
  logic [LANES-1:0][COEF_BITS-1:0]   coef_mux;

  conv_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      sample_mux[j] = '0;
      coef_mux[j]   = '0;
      for (int p = 0; p < 8; p++) begin
        sample_mux[j] = sample_mux[j] | ({SAMPLE_BITS{hist_pick[j][p]}} & hist_slot[p]);
        coef_mux[j]   = coef_mux[j] | ({COEF_BITS{coef_pick[j][p]}} & coef_slot[p]);
      end
      sample_mux[j] = sample_mux[j]
                    | ({SAMPLE_BITS{new_pick[j]}} & new_sample)
                    | carry_term[j];
    end
  end

  // The radix-4 recoding of the coefficient is done here, where the bank read
  // leaves slack, to shorten the multiplier stage.
  logic [LANES-1:0][DIGITS-1:0] digit_sign_next;
  logic [LANES-1:0][DIGITS-1:0] digit_one_next;
  logic [LANES-1:0][DIGITS-1:0] digit_two_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [COEF_BITS:0] coef_extended;

      coef_extended = {coef_mux[j], 1'b0};
      for (int d = 0; d < DIGITS; d++) begin
        logic [2:0] bits;

        bits                  = coef_extended[2*d +: 3];
        digit_sign_next[j][d] = bits[2];
        digit_one_next[j][d]  = bits[1] ^ bits[0];
        digit_two_next[j][d]  = (bits == 3'b100) || (bits == 3'b011);
      end
    end
  end

  always_ff @(posedge window_clk) begin
    lane_sample     <= sample_mux;
    lane_digit_sign <= digit_sign_next;
    lane_digit_one  <= digit_one_next;
    lane_digit_two  <= digit_two_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_clear <= '0;
      lane_last  <= '0;
    end else begin
      lane_valid <= select_valid;
      lane_clear <= select_valid ? select_clear : '0;
      lane_last  <= select_valid ? select_last : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Carry registers
  // --------------------------------------------------------------------------
  // A tail cycle reads the first words of the next pass, so the last samples
  // of the ending pass come from the slots after the window of the cycle
  // before, which read them already.
  generate
    if (CARRIES > 0) begin : g_carry
      logic [CARRIES-1:0][7:0]             carry_load;
      logic [CARRIES-1:0]                  carry_pick;
      logic [CARRIES-1:0][SAMPLE_BITS-1:0] carry;
      logic [CARRIES-1:0][SAMPLE_BITS-1:0] carry_mux;

      // Slots past the window, and the lanes that take them
      always_ff @(posedge select_clk) begin
        for (int k = 0; k < CARRIES; k++) begin
          carry_load[k] <= 8'd1 << (slot_base + 3'(LANES + k));
          carry_pick[k] <= slot_lanes[k] && (2'(k) < slot_split);
        end
      end

      always_comb begin
        for (int k = 0; k < CARRIES; k++) begin
          carry_mux[k] = '0;
          for (int p = 0; p < 8; p++)
            carry_mux[k] = carry_mux[k] | ({SAMPLE_BITS{carry_load[k][p]}} & hist_slot[p]);
        end
        for (int j = 0; j < LANES; j++) begin
          if (j < CARRIES)
            carry_term[j] = {SAMPLE_BITS{carry_pick[j]}} & carry[j];
          else
            carry_term[j] = '0;
        end
      end

      always_ff @(posedge window_clk) begin
        carry <= carry_mux;
      end
    end else begin : g_no_carry
      assign carry_term = '0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Evicted sample to the east
  // --------------------------------------------------------------------------
  // The first window of a pass reads the slot that the new sample takes, so
  // the oldest sample leaves from there.
  logic [SAMPLE_BITS-1:0] evict_mux;

  always_comb begin
    evict_mux = '0;
    for (int p = 0; p < 8; p++)
      evict_mux = evict_mux | ({SAMPLE_BITS{evict_pick[p]}} & hist_slot[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_out_valid <= 1'b0;
    else
      smp_out_valid <= select_first;
  end

  always_ff @(posedge clk) begin
    if (select_first) begin
      smp_out_channel <= first_channel;
      smp_out_count   <= first_count;
      smp_out_data    <= evict_mux;
    end
  end

endmodule
