// ============================================================================
// conv_cluster_sched.sv : cluster pass and bank cycle scheduler
// ============================================================================
module conv_cluster_sched
  import conv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Next pass
  input  logic                         next_valid,
  input  logic [CHANNEL_BITS-1:0]      next_channel,
  input  logic [COUNT_BITS-1:0]        next_count,
  input  logic [SAMPLE_BITS-1:0]       next_data,
  input  logic [TAP_BITS-1:0]          next_slot,
  input  logic [3:0]                   next_word_even,
  input  logic [3:0]                   next_word_odd,
  input  logic                         next_waits,
  output logic                         next_start,

  // Oldest pending history write
  input  logic                         write_valid,
  input  logic [CHANNEL_BITS-1:0]      write_channel,
  input  logic [TAP_BITS-1:0]          write_slot,
  input  logic [SAMPLE_BITS-1:0]       write_data,
  output logic                         write_done,

  // Configuration operation
  input  logic                         coef_request,
  input  logic                         coef_update,
  input  logic                         clear_request,
  input  logic                         clear_waits,
  input  logic [CHANNEL_BITS-1:0]      op_channel,
  input  logic [TAP_BITS-1:0]          op_tap,
  input  logic [COEF_BITS-1:0]         op_wdata,
  output logic                         coef_done,
  output logic                         clear_done,
  output logic                         init_active,

  // History banks (index 0 even words, 1 odd words)
  output logic [1:0]                   hist_enable,
  output logic [1:0]                   hist_write,
  output logic [1:0][7:0]              hist_address,
  output logic [1:0][127:0]            hist_wdata,
  input  logic [1:0][127:0]            hist_rdata,

  // Coefficient banks
  output logic [1:0]                   coef_enable,
  output logic [1:0]                   coef_write,
  output logic [1:0][7:0]              coef_address,
  output logic [1:0][127:0]            coef_wdata,
  input  logic [1:0][127:0]            coef_rdata,

  // Lane work of the cycle at the bank pins
  output logic                         slot_pass,
  output logic [LANES-1:0]             slot_lanes,
  output logic [1:0]                   slot_split,
  output logic                         slot_first,
  output logic [2:0]                   slot_base,
  output logic [TAP_BITS-1:0]          slot_tap,
  output logic [2:0]                   slot_evict,
  output logic [SAMPLE_BITS-1:0]       slot_sample,
  output logic [CHANNEL_BITS-1:0]      slot_first_channel,
  output logic [COUNT_BITS-1:0]        slot_first_count,
  output logic                         slot_end,
  output logic [CHANNEL_BITS-1:0]      slot_end_channel,
  output logic [COUNT_BITS-1:0]        slot_end_count
);

  localparam int                  TAPS       = TAPS_PER_CLUSTER;
  localparam logic [TAP_BITS-1:0] STEP       = TAP_BITS'(LANES);
  localparam logic [TAP_BITS-1:0] LAST_START = TAP_BITS'(TAPS - LANES);

  // Passes share a cycle only when LANES does not divide the tap count
  localparam bit PACKED = (TAPS % LANES) != 0;

  // --------------------------------------------------------------------------
  // Running pass
  // --------------------------------------------------------------------------
  // These registers describe the next cycle that the running pass issues:
  // run_tap is the tap of lane 0 and run_anchor the history slot of lane 0.
  // The bank words, the last-cycle flag and the lanes left in it are derived
  // one cycle ahead.
  logic                    run_valid;
  logic [CHANNEL_BITS-1:0] run_channel;
  logic [COUNT_BITS-1:0]   run_count;
  logic [TAP_BITS-1:0]     run_tap;
  logic [TAP_BITS-1:0]     run_anchor;
  logic [3:0]              run_hist_even;
  logic [3:0]              run_hist_odd;
  logic [3:0]              run_coef_even;
  logic [3:0]              run_coef_odd;
  logic                    run_final;
  logic [2:0]              run_rest;

  // --------------------------------------------------------------------------
  // Bank operations in progress
  // --------------------------------------------------------------------------
  // A read-modify-write reads in one cycle and stores in the next
  logic                    store_hist;
  logic                    store_bank;
  logic                    store_coef;
  logic                    coef_issued;
  logic                    coef_read_slot;
  logic [1:0]              merge_slot;
  logic [SAMPLE_BITS-1:0]  merge_data;
  logic                    hist_zero;
  logic [7:0]              init_address;
  logic [3:0]              clear_word;

  // --------------------------------------------------------------------------
  // Cycle decision
  // --------------------------------------------------------------------------
  logic ready;
  logic tail;
  logic pack;
  logic fresh;
  logic pass_hist;
  logic pass_coef;
  logic hist_free;
  logic do_store;
  logic do_init;
  logic do_fetch;
  logic do_clear;
  logic coef_free;
  logic do_coef_store;
  logic do_coef_read;

  assign ready = next_valid
              && !next_waits
              && !init_active
              && !(clear_request && (next_channel == op_channel));

  // A tail cycle holds the last taps of a pass in fewer than LANES lanes
  assign tail  = PACKED && run_valid && run_final && (run_rest != 3'(LANES));
  assign pack  = tail && ready;
  assign fresh = !run_valid && ready && !store_hist && !store_coef;

  assign next_start = pack || fresh;

  // The tail lanes take their samples from the carry registers
  assign pass_hist = (run_valid && !tail) || next_start;
  assign pass_coef = run_valid || fresh;

  // History bank work in cycles without a pass read
  assign hist_free  = !pass_hist;
  assign do_store   = hist_free && store_hist;
  assign do_init    = hist_free && !store_hist && init_active;
  assign do_fetch   = hist_free && !store_hist && !init_active && write_valid;
  assign do_clear   = hist_free && !store_hist && !init_active && !write_valid
                   && clear_request && !clear_waits;

  assign write_done = do_store;
  assign clear_done = do_clear && (clear_word == 4'hF);

  // Coefficient bank work in cycles without a pass
  assign coef_free     = !pass_coef;
  assign do_coef_store = coef_free && store_coef;
  assign do_coef_read  = coef_free && !store_coef && coef_request && !coef_issued;

  // --------------------------------------------------------------------------
  // Next state of the running pass
  // --------------------------------------------------------------------------
  logic                run_more;
  logic [TAP_BITS-1:0] tap_after;
  logic [TAP_BITS-1:0] anchor_after;

  assign run_more     = run_valid && !run_final;
  assign tap_after    = (run_valid ? run_tap : '0) + STEP;
  assign anchor_after = run_more ? (run_anchor + STEP) : (next_slot + tap_after);

  always_ff @(posedge clk) begin
    if (!rst_n)
      run_valid <= 1'b0;
    else
      run_valid <= run_more || next_start;
  end

  always_ff @(posedge clk) begin
    if (run_more || next_start) begin
      run_tap       <= tap_after;
      run_anchor    <= anchor_after;
      run_hist_even <= anchor_after[6:3] + 4'(anchor_after[2]);
      run_hist_odd  <= anchor_after[6:3];
      run_coef_even <= tap_after[6:3] + 4'(tap_after[2]);
      run_coef_odd  <= tap_after[6:3];
      run_final     <= (tap_after >= LAST_START);
      run_rest      <= 3'(TAP_BITS'(TAPS) - tap_after);
    end
    if (next_start) begin
      run_channel <= next_channel;
      run_count   <= next_count;
    end
  end

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_hist     <= 1'b0;
      store_coef     <= 1'b0;
      coef_issued    <= 1'b0;
      coef_read_slot <= 1'b0;
      coef_done      <= 1'b0;
      init_active    <= 1'b1;
      init_address   <= '0;
      clear_word     <= '0;
    end else begin
      store_hist     <= do_fetch;
      store_coef     <= do_coef_read && coef_update;
      coef_read_slot <= do_coef_read;
      coef_done      <= coef_read_slot;
      if (do_coef_read)
        coef_issued <= 1'b1;
      else if (coef_done)
        coef_issued <= 1'b0;
      if (do_init) begin
        init_address <= init_address + 1'b1;
        if (init_address == 8'hFF)
          init_active <= 1'b0;
      end
      if (do_clear)
        clear_word <= clear_word + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // History bank pins
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_enable <= '0;
      hist_write  <= '0;
    end else if (pass_hist) begin
      hist_enable <= 2'b11;
      hist_write  <= 2'b00;
    end else if (do_store) begin
      hist_enable <= store_bank ? 2'b10 : 2'b01;
      hist_write  <= store_bank ? 2'b10 : 2'b01;
    end else if (do_init || do_clear) begin
      hist_enable <= 2'b11;
      hist_write  <= 2'b11;
    end else if (do_fetch) begin
      hist_enable <= write_slot[2] ? 2'b10 : 2'b01;
      hist_write  <= 2'b00;
    end else begin
      hist_enable <= 2'b00;
      hist_write  <= 2'b00;
    end
  end

  // The write of a read-modify-write keeps the address of its read
  always_ff @(posedge clk) begin
    if (pass_hist) begin
      if (run_valid && !tail) begin
        hist_address[0] <= {run_channel, run_hist_even};
        hist_address[1] <= {run_channel, run_hist_odd};
      end else begin
        hist_address[0] <= {next_channel, next_word_even};
        hist_address[1] <= {next_channel, next_word_odd};
      end
    end else if (do_init) begin
      hist_address[0] <= init_address;
      hist_address[1] <= init_address;
    end else if (do_fetch) begin
      hist_address[0] <= {write_channel, write_slot[6:3]};
      hist_address[1] <= {write_channel, write_slot[6:3]};
    end else if (do_clear) begin
      hist_address[0] <= {op_channel, clear_word};
      hist_address[1] <= {op_channel, clear_word};
    end
  end

  always_ff @(posedge clk) begin
    hist_zero <= do_init || do_clear;
    if (do_fetch) begin
      store_bank <= write_slot[2];
      merge_slot <= write_slot[1:0];
      merge_data <= write_data;
    end
  end

  // New sample merged into the word read in the cycle before
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (hist_zero)
          hist_wdata[b][32*k +: 32] = '0;
        else if (merge_slot == 2'(k))
          hist_wdata[b][32*k +: 32] = {{8{merge_data[SAMPLE_BITS-1]}}, merge_data};
        else
          hist_wdata[b][32*k +: 32] = hist_rdata[b][32*k +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient bank pins
  // --------------------------------------------------------------------------
  // At LANES = 4 a pass cycle needs one word, in the bank of bit 2 of its tap.
  // In a packed cycle the even bank already holds word 0 of the next pass.
  logic [1:0] pass_coef_banks;

  generate
    if (PACKED) begin : g_coef_both
      assign pass_coef_banks = 2'b11;
    end else begin : g_coef_one
      assign pass_coef_banks = (run_valid && run_tap[2]) ? 2'b10 : 2'b01;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_enable <= '0;
      coef_write  <= '0;
    end else if (pass_coef) begin
      coef_enable <= pass_coef_banks;
      coef_write  <= 2'b00;
    end else if (do_coef_store) begin
      coef_enable <= op_tap[2] ? 2'b10 : 2'b01;
      coef_write  <= op_tap[2] ? 2'b10 : 2'b01;
    end else if (do_coef_read) begin
      coef_enable <= op_tap[2] ? 2'b10 : 2'b01;
      coef_write  <= 2'b00;
    end else begin
      coef_enable <= 2'b00;
      coef_write  <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_coef) begin
      if (run_valid) begin
        coef_address[0] <= {pack ? next_channel : run_channel, run_coef_even};
        coef_address[1] <= {run_channel, run_coef_odd};
      end else begin
        coef_address[0] <= {next_channel, 4'h0};
        coef_address[1] <= {next_channel, 4'h0};
      end
    end else if (do_coef_read) begin
      coef_address[0] <= {op_channel, op_tap[6:3]};
      coef_address[1] <= {op_channel, op_tap[6:3]};
    end
  end

  // Tap merged into its coefficient word
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (op_tap[1:0] == 2'(k))
          coef_wdata[b][32*k +: 32] = {{8{op_wdata[COEF_BITS-1]}}, op_wdata};
        else
          coef_wdata[b][32*k +: 32] = coef_rdata[b][32*k +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane work of the cycle
  // --------------------------------------------------------------------------
  logic [LANES-1:0] tail_lanes;

  always_comb begin
    for (int j = 0; j < LANES; j++)
      tail_lanes[j] = (3'(j) < run_rest);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pass  <= 1'b0;
      slot_first <= 1'b0;
      slot_end   <= 1'b0;
    end else begin
      slot_pass  <= pass_coef;
      slot_first <= next_start;
      slot_end   <= run_valid && run_final;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_coef) begin
      slot_tap   <= run_valid ? run_tap : '0;
      slot_split <= tail ? run_rest[1:0] : 2'd0;
      slot_lanes <= (tail && !pack) ? tail_lanes : '1;
      if (run_valid && !tail)
        slot_base <= run_anchor[2:0];
      else
        slot_base <= next_slot[2:0] - (tail ? run_rest : 3'd0);
    end
    if (next_start) begin
      slot_evict         <= next_slot[2:0];
      slot_sample        <= next_data;
      slot_first_channel <= next_channel;
      slot_first_count   <= next_count;
    end
    if (run_valid && run_final) begin
      slot_end_channel <= run_channel;
      slot_end_count   <= run_count;
    end
  end

endmodule
