// ============================================================================
// conv_tail_sequencer.sv : job queue and FFT block job sequence
// ============================================================================
module conv_tail_sequencer
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Configuration and channel state
  input  logic [7:0]              partitions,
  input  logic [13:0]             window,
  input  logic [CHANNELS-1:0]     enable,
  input  logic [CHANNELS-1:0]     enable_rise,

  // New jobs: channel, j high flag, j, ring slot, input sequence number
  input  logic                    job_valid,
  input  logic [33:0]             job_data,

  // Block ready
  output logic                    ready_set,
  output logic [CHANNEL_BITS-1:0] ready_channel,
  output logic [8:0]              ready_block,

  // Job queue state and forward reads returned, for the overload guard
  output logic                    queue_full,
  output logic                    reads_done,
  output logic [CHANNEL_BITS-1:0] reads_channel,
  output logic [4:0]              reads_block,

  // Scoreboard and tail sample read counts
  input  logic [11:0]             input_done,
  input  logic                    delay_idle,
  input  logic                    spectrum_idle,
  input  logic                    tail_idle,
  input  logic [7:0]              tout_queued,
  input  logic [7:0]              tout_returned,

  // Job writes
  output logic                    write_valid,
  input  logic                    write_ready,
  output logic [2:0]              write_id,
  output logic [21:0]             write_address,
  output logic                    write_half,
  output logic                    write_half_high,
  output logic [127:0]            write_data,

  // Stream A segments and entries
  output logic                    a_segment_valid,
  input  logic                    a_segment_ready,
  output logic [17:0]             a_segment_base,
  output logic [21:0]             a_segment_offset,
  output logic [20:0]             a_segment_mask,
  output logic [16:0]             a_segment_count,
  output logic [2:0]              a_segment_id,
  input  logic                    a_entry_valid,
  input  logic [63:0]             a_entry_data,
  output logic                    a_entry_pop,

  // Stream B segments
  output logic                    b_segment_valid,
  input  logic                    b_segment_ready,
  output logic [21:0]             b_segment_offset,
  output logic [16:0]             b_segment_count,

  // CMAC
  output logic                    cmac_start,
  output logic [7:0]              cmac_partitions,
  output logic [7:0]              cmac_used,
  output logic [7:0]              cmac_slot,
  input  logic                    cmac_last,
  input  logic                    y_valid,
  input  logic [63:0]             y_data,
  output logic                    y_space,

  // FFT engine client
  output logic                    request_valid,
  input  logic                    request_ready,
  output logic [63:0]             request_data,
  output logic                    request_last,
  output logic                    request_inverse,
  input  logic                    response_valid,
  input  logic [63:0]             response_data,
  output logic                    response_pop,

  // DRAM window of the running job
  output logic [13:0]             job_window,

  // Job queue pointers and state, for the idle status
  output logic [4:0]              queue_write,
  output logic [4:0]              queue_read,
  output logic [3:0]              job_state
);

  // Region bases in 256-byte units for reads, 16-byte units for writes,
  // 8-byte units for the delay line
  localparam logic [17:0] DELAY_BLOCK    = 18'h1_0000;
  localparam logic [22:0] DELAY_VALUES   = 23'h20_0000;
  localparam logic [17:0] INPUT_BLOCK    = 18'h3_4000;
  localparam logic [17:0] SPECTRUM_BLOCK = 18'h3_4800;
  localparam logic [21:0] SPECTRUM_BASE  = 22'h34_8000;
  localparam logic [21:0] TAIL_BASE      = 22'h35_0000;

  localparam logic [2:0] ID_INPUT    = 3'd1;
  localparam logic [2:0] ID_DELAY    = 3'd2;
  localparam logic [2:0] ID_SPECTRUM = 3'd3;
  localparam logic [2:0] ID_TAIL     = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    WAIT_INPUT,
    FORWARD,
    WAIT_DELAY,
    MULTIPLY,
    WAIT_SPECTRUM,
    INVERSE,
    WAIT_TAIL,
    FINISH
  } state_t;

  state_t state;

  assign job_state = state;

  // ==========================================================================
  // Job queue
  // ==========================================================================
  // An enable rise marks every queued job of its channel stale. A stale job
  // is dropped at its start, because an earlier activation's block must
  // never be marked ready.
  logic [33:0] queue_entries [16];
  logic [15:0] queue_stale;
  logic [33:0] queue_head;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;

  assign queue_empty = (queue_write == queue_read);
  assign queue_full  = ((queue_write - queue_read) == 5'd16);
  assign queue_head  = queue_entries[queue_read[3:0]];
  assign queue_push  = job_valid && !queue_full;
  assign queue_pop   = (state == IDLE) && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 5'd1;
      if (queue_pop)
        queue_read <= queue_read + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_entries[queue_write[3:0]] <= job_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_stale <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (queue_push && (queue_write[3:0] == i[3:0]))
          queue_stale[i] <= 1'b0;
        else if (enable_rise[queue_entries[i][33:30]])
          queue_stale[i] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Job parameters
  // ==========================================================================
  logic [CHANNEL_BITS-1:0] job_channel;
  logic                    job_stale;
  logic                    job_high;
  logic [8:0]              job_fft_block;
  logic [7:0]              job_slot;
  logic [11:0]             job_sequence;
  logic [7:0]              job_partitions;

  logic                    drop;
  logic                    early_block;
  logic [2:0]              filled;
  logic [8:0]              half_block;
  logic [4:0]              row;
  logic [16:0]             partitions_513;
  logic [21:0]             ring_product;
  logic [21:0]             filter_product;

  logic [7:0]              slot;
  logic [7:0]              partitions_used;
  logic [10:0]             zero_beats;
  logic [9:0]              input_offset;
  logic [10:0]             input_count;
  logic [21:0]             ring_start;
  logic [21:0]             filter_start;
  logic [21:0]             tail_base;
  logic [7:0]              guard_snapshot;
  logic                    guard_met;

  assign drop              = job_stale || !enable[job_channel] || (job_partitions == 8'd0);
  assign early_block       = !job_high && (job_fft_block < 9'd4);
  assign filled            = early_block ? job_fft_block[2:0] : 3'd4;
  assign half_block        = job_high ? 9'h1FF : ({1'b0, job_fft_block[8:1]} + {8'd0, job_fft_block[0]});
  // Spectrum blocks are 513 x P entries long: a ring of the delay line per
  // channel and j parity, a filter block per channel. The product is wired
  // from the job's P rather than registered, because a register would lag
  // a new P by a cycle.
  assign row            = {job_channel, job_fft_block[0]};
  assign partitions_513 = {job_partitions, 9'd0} + {9'd0, job_partitions};
  assign ring_product   = {17'd0, row} * {5'd0, partitions_513};
  assign filter_product = {18'd0, job_channel} * {5'd0, partitions_513};

  // P and the DRAM window may change while the last job of a disabled
  // channel runs. A job keeps the ones it started with.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_channel    <= queue_head[33:30];
      job_high       <= queue_head[29];
      job_fft_block  <= queue_head[28:20];
      job_slot       <= queue_head[19:12];
      job_sequence   <= queue_head[11:0];
      job_partitions <= partitions;
      job_window     <= window;
    end
    if (state == CHECK) begin
      slot            <= (job_slot < job_partitions) ? job_slot : 8'd0;
      partitions_used <= (half_block < {1'b0, job_partitions}) ? half_block[7:0] : job_partitions;
      zero_beats      <= {3'd4 - filled, 8'd0};
      input_offset    <= {job_fft_block[2:0] - filled, 7'd0};
      input_count     <= {1'b0, filled, 7'd0};
      ring_start      <= ring_product;
      filter_start    <= filter_product;
      tail_base       <= TAIL_BASE + {11'd0, job_channel, !job_fft_block[0], 6'd0};
      guard_snapshot  <= tout_queued;
    end
  end

  // A running job whose channel rises again finishes its AXI traffic but
  // does not mark its block ready.
  always_ff @(posedge clk) begin
    if (queue_pop)
      job_stale <= queue_stale[queue_read[3:0]] || enable_rise[queue_head[33:30]];
    else if (enable_rise[job_channel])
      job_stale <= 1'b1;
  end

  // Write-after-read guard on the tail sample slots. The snapshot counts
  // reads queued for the tout path, issued or not, so a read held back by
  // ARREADY is waited for too. The read of the last sample before the job is
  // queued two cycles ahead of the job's CHECK. The guard is sticky because
  // the 8-bit counts are compared only near each other.
  logic guard_behind;

  assign guard_behind = (8'(tout_returned - guard_snapshot) >= 8'd128);

  always_ff @(posedge clk) begin
    if (state == CHECK)
      guard_met <= 1'b0;
    else if (!guard_behind)
      guard_met <= 1'b1;
  end

  // ==========================================================================
  // Request and response counters
  // ==========================================================================
  logic [10:0] request_index;
  logic        request_half;
  logic [10:0] response_index;
  logic        segment_sent;
  logic        request_zero;
  logic        request_push;
  logic        request_done;
  logic        response_done;
  logic        phase_start;

  assign request_done  = request_index[10];
  assign response_done = response_index[10];
  assign request_zero  = (state == FORWARD) && (request_index < zero_beats);

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [9:0]  y_index;
  logic        input_written;

  // The job's sample beats are written once done has reached its sequence
  // number, since write responses of one ID return in order.
  assign input_written = (12'(input_done - job_sequence) < 12'd2048);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:          if (!queue_empty) state <= CHECK;
        CHECK:         state <= drop ? IDLE : WAIT_INPUT;
        WAIT_INPUT:    if (input_written) state <= FORWARD;
        FORWARD:       if (request_done && response_done) state <= WAIT_DELAY;
        WAIT_DELAY:    if (delay_idle) state <= MULTIPLY;
        MULTIPLY:      if (y_index == 10'd513) state <= WAIT_SPECTRUM;
        WAIT_SPECTRUM: if (spectrum_idle && guard_met) state <= INVERSE;
        INVERSE:       if (request_done && response_done) state <= WAIT_TAIL;
        WAIT_TAIL:     if (tail_idle) state <= FINISH;
        default:       state <= IDLE;
      endcase
    end
  end

  // A stale job's reads belong to an earlier activation of its channel
  assign reads_done    = (state == FORWARD) && request_done && response_done && !job_stale;
  assign reads_channel = job_channel;
  assign reads_block   = job_fft_block[4:0];

  assign phase_start = ((state == WAIT_INPUT) && input_written) ||
                       ((state == WAIT_SPECTRUM) && spectrum_idle && guard_met);
  assign cmac_start  = (state == WAIT_DELAY) && delay_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_set <= 1'b0;
    end else begin
      ready_set <= (state == WAIT_TAIL) && tail_idle && !job_stale && !enable_rise[job_channel];
    end
  end

  always_ff @(posedge clk) begin
    ready_channel <= job_channel;
    ready_block   <= job_fft_block + 9'd1;
  end

  assign cmac_partitions = job_partitions;
  assign cmac_used       = partitions_used;
  assign cmac_slot       = slot;

  // ==========================================================================
  // Read segments
  // ==========================================================================
  // The CMAC phase reads the channel's ring and filter block each as one
  // linear segment.
  logic filter_sent;

  always_comb begin
    a_segment_valid  = 1'b0;
    a_segment_base   = SPECTRUM_BLOCK;
    a_segment_offset = '0;
    a_segment_mask   = 21'h00_01FF;
    a_segment_count  = 17'd1024;
    a_segment_id     = ID_SPECTRUM;
    case (state)
      FORWARD: begin
        a_segment_valid  = !segment_sent;
        a_segment_base   = INPUT_BLOCK + {9'd0, job_channel, 5'd0};
        a_segment_offset = {12'd0, input_offset};
        a_segment_count  = {6'd0, input_count};
        a_segment_id     = ID_INPUT;
      end
      MULTIPLY: begin
        a_segment_valid  = !segment_sent;
        a_segment_base   = DELAY_BLOCK;
        a_segment_offset = ring_start;
        a_segment_mask   = 21'h1F_FFFF;
        a_segment_count  = partitions_513;
        a_segment_id     = ID_DELAY;
      end
      INVERSE: begin
        a_segment_valid  = !segment_sent;
      end
      default: begin
      end
    endcase
  end

  assign b_segment_valid  = (state == MULTIPLY) && !filter_sent;
  assign b_segment_offset = filter_start;
  assign b_segment_count  = partitions_513;

  always_ff @(posedge clk) begin
    if (phase_start || cmac_start) begin
      segment_sent <= 1'b0;
    end else if (a_segment_valid && a_segment_ready) begin
      segment_sent <= 1'b1;
    end

    if (cmac_start) begin
      filter_sent <= 1'b0;
    end else if (b_segment_valid && b_segment_ready) begin
      filter_sent <= 1'b1;
    end
  end

  // ==========================================================================
  // FFT requests
  // ==========================================================================
  always_comb begin
    request_inverse = (state == INVERSE);
    request_last    = (request_index == 11'd1023);
    if (request_zero)
      request_data = '0;
    else if (state == FORWARD)
      request_data = {32'd0, request_half ? a_entry_data[63:32] : a_entry_data[31:0]};
    else
      request_data = a_entry_data;
    request_valid = ((state == FORWARD) || (state == INVERSE)) && !request_done &&
                    (request_zero || a_entry_valid);
  end

  assign request_push = request_valid && request_ready;
  assign a_entry_pop  = request_push && !request_zero && ((state == INVERSE) || request_half);

  always_ff @(posedge clk) begin
    if (phase_start) begin
      request_index <= '0;
      request_half  <= 1'b0;
    end else if (request_push) begin
      request_index <= request_index + 11'd1;
      if (!request_zero && (state == FORWARD))
        request_half <= !request_half;
    end
  end

  // ==========================================================================
  // FFT responses and job writes
  // ==========================================================================
  logic [22:0]  delay_write_value;
  logic [95:0]  tail_words;
  logic         response_keep;
  logic         response_write;

  logic [63:0]  y_head;
  logic         y_empty;
  logic [3:0]   y_count;
  logic [4:0]   y_pending;
  logic [4:0]   y_held;
  logic         unused_y_full;

  logic         y_pop;
  logic [63:0]  y_previous;
  logic         y_write;

  // Spectrum pairs: odd bins give natural beats, even bins give mirrored,
  // conjugated beats of the inverse request.
  function automatic logic [63:0] conjugate(input logic [63:0] value);
    logic [31:0] imag;
    imag = (value[63:32] == 32'h8000_0000) ? 32'h7FFF_FFFF : (32'd0 - value[63:32]);
    conjugate = {imag, value[31:0]};
  endfunction

  always_comb begin
    response_keep  = 1'b0;
    response_write = 1'b0;
    write_valid     = 1'b0;
    write_id        = ID_DELAY;
    write_address   = delay_write_value[22:1];
    write_half      = 1'b1;
    write_half_high = delay_write_value[0];
    write_data     = {response_data, response_data};
    y_write        = 1'b0;
    case (state)
      FORWARD: begin
        response_keep  = (response_index <= 11'd512);
        response_write = response_keep;
        write_valid    = response_valid && response_keep;
      end
      MULTIPLY: begin
        y_write       = !y_empty && (y_index != 10'd0) && (y_index != 10'd513);
        write_valid   = y_write;
        write_id      = ID_SPECTRUM;
        write_half    = 1'b0;
        if (y_index[0]) begin
          write_address = SPECTRUM_BASE + {13'd0, y_index[9:1]};
          write_data    = {y_head, y_previous};
        end else begin
          write_address = SPECTRUM_BASE + 22'd512 - {13'd0, y_index[9:1]};
          write_data    = {conjugate(y_previous),
                           (y_index == 10'd512) ? y_head : conjugate(y_head)};
        end
      end
      INVERSE: begin
        response_keep  = (response_index >= 11'd768);
        response_write = response_keep && (response_index[1:0] == 2'd3);
        write_valid    = response_valid && response_write;
        write_id       = ID_TAIL;
        write_address  = tail_base + {16'd0, response_index[7:2]};
        write_half     = 1'b0;
        write_data     = {response_data[31:0], tail_words};
      end
      default: begin
      end
    endcase
  end

  assign response_pop = response_valid && ((state == FORWARD) || (state == INVERSE)) &&
                        (!response_write || write_ready);

  always_ff @(posedge clk) begin
    if (phase_start) begin
      response_index    <= '0;
      delay_write_value <= DELAY_VALUES + {1'b0, ring_start} + {15'd0, slot};
    end else if (response_pop) begin
      response_index <= response_index + 11'd1;
      if (state == FORWARD)
        delay_write_value <= delay_write_value + {15'd0, job_partitions};
    end
    if (response_pop && response_keep && (state == INVERSE)) begin
      case (response_index[1:0])
        2'd0:    tail_words[31:0]  <= response_data[31:0];
        2'd1:    tail_words[63:32] <= response_data[31:0];
        2'd2:    tail_words[95:64] <= response_data[31:0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Scaled spectrum queue
  // ==========================================================================
  conv_tail_fifo #(.WIDTH(64), .DEPTH_BITS(3)) u_y_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (y_valid),
    .push_data (y_data),
    .pop       (y_pop),
    .head      (y_head),
    .empty     (y_empty),
    .full      (unused_y_full),
    .count     (y_count)
  );

  // Results still in the CMAC pipeline hold a place in the queue. At P = 1
  // every step ends a bin, and eight places cover the pipeline only because
  // a result that leaves the queue frees its place in the same cycle.
  assign y_held  = {1'b0, y_count} + y_pending;
  assign y_space = (y_held < 5'd8) || (y_pop && (y_held == 5'd8));

  always_ff @(posedge clk) begin
    if (!rst_n)
      y_pending <= '0;
    else
      y_pending <= y_pending + {4'd0, cmac_last} - {4'd0, y_valid};
  end
  assign y_pop   = (state == MULTIPLY) && !y_empty && ((y_index == 10'd0) || (y_write && write_ready));

  always_ff @(posedge clk) begin
    if (cmac_start)
      y_index <= '0;
    else if (y_pop)
      y_index <= y_index + 10'd1;
    if (y_pop)
      y_previous <= y_head;
  end

endmodule
