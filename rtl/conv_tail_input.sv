// ============================================================================
// conv_tail_input.sv : sample counting, staging and tout requests
// ============================================================================
module conv_tail_input
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Accepted samples
  input  logic                    tin_valid,
  input  logic [CHANNEL_BITS-1:0] tin_channel,
  input  logic [COUNT_BITS-1:0]   tin_count,
  input  logic [SAMPLE_BITS-1:0]  tin_data,

  // Configuration, already registered
  input  logic [CHANNELS-1:0]     enable,
  input  logic [7:0]              partitions,

  // Enable rises for the sequencer
  output logic [CHANNELS-1:0]     enable_rise,

  // Block ready from the sequencer
  input  logic                    ready_set,
  input  logic [CHANNEL_BITS-1:0] ready_channel,
  input  logic [8:0]              ready_block,

  // Job queue state and forward reads returned, for the overload guard
  input  logic                    queue_full,
  input  logic                    reads_done,
  input  logic [CHANNEL_BITS-1:0] reads_channel,
  input  logic [4:0]              reads_block,

  // Sample beats to the write queue
  output logic                    beat_valid,
  input  logic                    beat_ready,
  output logic [21:0]             beat_address,
  output logic [127:0]            beat_data,
  input  logic [11:0]             input_queued,

  // New jobs
  output logic                    job_valid,
  output logic [33:0]             job_data,

  // tout requests
  output logic                    zero_valid,
  output logic                    read_valid,
  output logic [CHANNEL_BITS-1:0] request_channel,
  output logic [COUNT_BITS-1:0]   request_count,
  output logic                    request_parity,

  // Sample register, for the idle status
  output logic                    sample_valid
);

  localparam logic [21:0] INPUT_BASE = 22'h34_0000;

  // ==========================================================================
  // Sample capture
  // ==========================================================================
  logic [CHANNEL_BITS-1:0] sample_channel;
  logic [COUNT_BITS-1:0]   sample_count;
  logic [SAMPLE_BITS-1:0]  sample_data;
  logic [CHANNELS-1:0]     enable_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      enable_previous <= '0;
    end else begin
      sample_valid    <= tin_valid;
      enable_previous <= enable;
    end
  end

  always_ff @(posedge clk) begin
    sample_channel <= tin_channel;
    sample_count   <= tin_count;
    sample_data    <= tin_data;
  end

  assign enable_rise = enable & ~enable_previous;

  // ==========================================================================
  // Channel table
  // ==========================================================================
  logic [8:0]  block_table [CHANNELS];
  logic        high_table  [CHANNELS];
  logic [7:0]  slot_table  [CHANNELS];
  logic [8:0]  ready_table [CHANNELS];
  logic        ready_valid [CHANNELS];
  logic        poisoned    [CHANNELS];
  logic        job_lost    [CHANNELS];

  logic [8:0]  block;
  logic        high;
  logic [7:0]  slot;
  logic [7:0]  next_slot;
  logic [8:0]  ready_block_of_channel;
  logic        ready_valid_of_channel;
  logic        block_end;
  logic        beat_end;
  logic        early;
  logic        block_ready;
  logic        block_marked;
  logic [4:0]  reads_hop;
  logic [4:0]  reads_distance;
  logic        reads_late;
  logic        sample_loss;
  logic [8:0]  release_block;
  logic        queue_refused;
  logic        beat_full;
  logic [CHANNEL_BITS-1:0] head_channel;

  assign block                  = block_table[sample_channel];
  assign high                   = high_table[sample_channel];
  assign slot                   = slot_table[sample_channel];
  assign ready_block_of_channel = ready_table[sample_channel];
  assign ready_valid_of_channel = ready_valid[sample_channel];
  assign block_end              = (sample_count == 8'hFF);
  assign beat_end               = (sample_count[1:0] == 2'd3);
  assign early                  = !high && (block < 9'd2);
  assign block_marked           = (ready_block_of_channel == block);
  assign block_ready            = ready_valid_of_channel &&
                                  (block_marked || (ready_block_of_channel == block + 9'd1));

  // Overload guard. A job whose forward reads return after its channel has
  // reached hop j+4 read samples that may have been written over. With the
  // job running and 16 queued behind it, the channel is at most 16 hops on
  // before a job is refused, so five bits of the hop suffice. A lost job
  // counts at the channel's next sample, whose hop h is then known, and a
  // lost beat at its own sample. Blocks up to h+2P+3 may use an FFT block up
  // to h+4, so the ready table holds h+2P+4 while the channel ignores its
  // ready marks, and a sample of that block ends it.
  assign reads_hop      = block_table[reads_channel][4:0];
  assign reads_distance = reads_hop - reads_block;
  assign reads_late     = reads_done && (reads_distance >= 5'd4);
  assign sample_loss    = sample_valid && ((beat_end && beat_full) || job_lost[sample_channel]);
  assign release_block  = block + {partitions, 1'b0} + 9'd4;

  // Delay-line ring slot of FFT block j: (-(j div 2)) mod P. It steps back
  // when j becomes even, and it counts past the wrap of the 9-bit j.
  always_comb begin
    if (!block[0])
      next_slot = slot;
    else if ((slot == 8'd0) || (slot >= partitions))
      next_slot = partitions - 8'd1;
    else
      next_slot = slot - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        block_table[c] <= '0;
        high_table[c]  <= 1'b0;
        slot_table[c]  <= '0;
        ready_valid[c] <= 1'b0;
        poisoned[c]    <= 1'b0;
        job_lost[c]    <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (enable_rise[c]) begin
          block_table[c] <= '0;
          high_table[c]  <= 1'b0;
          slot_table[c]  <= '0;
          ready_valid[c] <= 1'b0;
          poisoned[c]    <= 1'b0;
          job_lost[c]    <= 1'b0;
        end else begin
          if (sample_valid && (sample_channel == c[CHANNEL_BITS-1:0]) && block_end) begin
            block_table[c] <= block + 9'd1;
            slot_table[c]  <= next_slot;
            if (block == 9'h1FF)
              high_table[c] <= 1'b1;
          end

          // A loss clears the ready block, so that no later sample reads a
          // tail sample older than the loss
          if (sample_loss && (sample_channel == c[CHANNEL_BITS-1:0])) begin
            poisoned[c]    <= 1'b1;
            ready_valid[c] <= 1'b0;
          end else if (poisoned[c]) begin
            if (sample_valid && (sample_channel == c[CHANNEL_BITS-1:0]) && block_marked)
              poisoned[c] <= 1'b0;
          end else if (ready_set && (ready_channel == c[CHANNEL_BITS-1:0])) begin
            ready_valid[c] <= 1'b1;
          end

          // A job refused by the full queue, or read too late, counts as a
          // loss at the channel's next sample
          if ((queue_refused && (head_channel == c[CHANNEL_BITS-1:0])) ||
              (reads_late && (reads_channel == c[CHANNEL_BITS-1:0])))
            job_lost[c] <= 1'b1;
          else if (sample_valid && (sample_channel == c[CHANNEL_BITS-1:0]))
            job_lost[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (sample_loss && (sample_channel == c[CHANNEL_BITS-1:0]))
        ready_table[c] <= release_block;
      else if (ready_set && (ready_channel == c[CHANNEL_BITS-1:0]) && !poisoned[c])
        ready_table[c] <= ready_block;
    end
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================
  logic [SAMPLE_BITS-1:0] staged [CHANNELS][3];
  logic [SAMPLE_BITS-1:0] staged_of_channel [3];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar s = 0; s < 3; s++) begin : g_slot
      logic slot_enable;
      logic slot_clk;

      assign slot_enable = sample_valid && (sample_channel == c[CHANNEL_BITS-1:0]) &&
                           (sample_count[1:0] == s[1:0]);

      conv_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [SAMPLE_BITS-1:0] value;

      always_ff @(posedge slot_clk) begin
        value <= sample_data;
      end

      assign staged[c][s] = value;
    end
  end

  assign staged_of_channel[0] = staged[sample_channel][0];
  assign staged_of_channel[1] = staged[sample_channel][1];
  assign staged_of_channel[2] = staged[sample_channel][2];

  // ==========================================================================
  // Sample beat queue
  // ==========================================================================
  // Entry: job flag, j high flag, j, ring slot, channel, beat index, four
  // samples
  logic         beat_push;
  logic         beat_pop;
  logic [127:0] beat_push_data;
  logic [127:0] beat_head;
  logic         beat_empty;
  logic [1:0]   beat_count;
  logic         job_flag;
  logic [8:0]   job_block;
  logic         job_high;

  assign job_flag  = block_end && (partitions != 8'd0);
  assign job_block = block + 9'd1;
  assign job_high  = high || (block == 9'h1FF);
  assign beat_push = sample_valid && beat_end && !beat_full;
  assign beat_pop  = beat_valid && beat_ready;

  assign beat_push_data = {job_flag, job_high, job_block, next_slot,
                           sample_channel, block[2:0], sample_count[7:2],
                           sample_data, staged_of_channel[2], staged_of_channel[1],
                           staged_of_channel[0]};

  conv_tail_fifo #(.WIDTH(128), .DEPTH_BITS(1)) u_beat_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data (beat_push_data),
    .pop       (beat_pop),
    .head      (beat_head),
    .empty     (beat_empty),
    .full      (beat_full),
    .count     (beat_count)
  );

  assign beat_valid   = !beat_empty;
  assign beat_address = INPUT_BASE + {9'd0, beat_head[108:96]};
  assign beat_data    = {{8{beat_head[95]}}, beat_head[95:72],
                         {8{beat_head[71]}}, beat_head[71:48],
                         {8{beat_head[47]}}, beat_head[47:24],
                         {8{beat_head[23]}}, beat_head[23:0]};

  // Beats queued before an enable rise of their channel belong to the
  // earlier activation. Their jobs are dropped here, since the sequencer
  // marks only jobs already in its queue.
  logic [1:0]              old_beats [CHANNELS];
  logic [1:0]              beats_kept;
  logic                    old_job;

  assign beats_kept   = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
  assign head_channel = beat_head[108:105];
  assign old_job      = enable_rise[head_channel] || (old_beats[head_channel] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        old_beats[c] <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (enable_rise[c])
          old_beats[c] <= beats_kept;
        else if (beat_pop && (old_beats[c] != 2'd0))
          old_beats[c] <= old_beats[c] - 2'd1;
      end
    end
  end

  // The block-end beat carries its job, which records the sequence number
  // that this beat gets in the write queue.
  assign job_valid     = beat_pop && beat_head[127] && !old_job;
  assign queue_refused = job_valid && queue_full;
  assign job_data  = {head_channel, beat_head[126], beat_head[125:117], beat_head[116:109],
                      input_queued + 12'd1};

  // ==========================================================================
  // tout requests
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      zero_valid <= sample_valid && ((partitions == 8'd0) || early);
      read_valid <= sample_valid && (partitions != 8'd0) && !early && block_ready && !sample_loss;
    end
  end

  always_ff @(posedge clk) begin
    request_channel <= sample_channel;
    request_count   <= sample_count;
    request_parity  <= block[0];
  end

endmodule
