// ============================================================================
// conv_cluster_queue.sv : cluster sample intake and pass queue
// ============================================================================
module conv_cluster_queue
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Sample chain from the west
  input  logic                    smp_in_valid,
  input  logic [CHANNEL_BITS-1:0] smp_in_channel,
  input  logic [COUNT_BITS-1:0]   smp_in_count,
  input  logic [SAMPLE_BITS-1:0]  smp_in_data,

  // Next pass to start
  output logic                    next_valid,
  output logic [CHANNEL_BITS-1:0] next_channel,
  output logic [COUNT_BITS-1:0]   next_count,
  output logic [SAMPLE_BITS-1:0]  next_data,
  output logic [TAP_BITS-1:0]     next_slot,
  output logic [3:0]              next_word_even,
  output logic [3:0]              next_word_odd,
  output logic                    next_waits,
  input  logic                    next_start,

  // Oldest pending history write
  output logic                    write_valid,
  output logic [CHANNEL_BITS-1:0] write_channel,
  output logic [TAP_BITS-1:0]     write_slot,
  output logic [SAMPLE_BITS-1:0]  write_data,
  input  logic                    write_done,

  // Channel of a history clear
  input  logic [CHANNEL_BITS-1:0] clear_channel,
  output logic                    clear_waits
);

  localparam int DEPTH    = IN_FLIGHT_MAX;
  localparam int PTR_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic                    in_valid;
  logic [CHANNEL_BITS-1:0] in_channel;
  logic [COUNT_BITS-1:0]   in_count;
  logic [SAMPLE_BITS-1:0]  in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= smp_in_valid;
  end

  always_ff @(posedge clk) begin
    in_channel <= smp_in_channel;
    in_count   <= smp_in_count;
    in_data    <= smp_in_data;
  end

  // --------------------------------------------------------------------------
  // History position of every channel
  // --------------------------------------------------------------------------
  // free_slot holds the slot of the channel's oldest sample, which the next
  // arrival takes. Positions move toward lower slots, so a pass reads its
  // history upward from the new sample.
  logic [CHANNELS-1:0][TAP_BITS-1:0] free_slot;
  logic [TAP_BITS-1:0]               in_slot;

  assign in_slot = free_slot[in_channel];

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_slot <= '0;
    else if (in_valid)
      free_slot[in_channel] <= in_slot - 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sample buffer
  // --------------------------------------------------------------------------
  // An entry lives from its arrival until its history write is done. The
  // pointers keep arrival order: fill, then load into the next-pass register,
  // then start, then write.
  logic [DEPTH-1:0][CHANNEL_BITS-1:0] entry_channel;
  logic [DEPTH-1:0][COUNT_BITS-1:0]   entry_count;
  logic [DEPTH-1:0][SAMPLE_BITS-1:0]  entry_data;
  logic [DEPTH-1:0][TAP_BITS-1:0]     entry_slot;

  logic [PTR_BITS:0] fill_ptr;
  logic [PTR_BITS:0] load_ptr;
  logic [PTR_BITS:0] start_ptr;
  logic [PTR_BITS:0] write_ptr;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_channel[fill_ptr[PTR_BITS-1:0]] <= in_channel;
      entry_count[fill_ptr[PTR_BITS-1:0]]   <= in_count;
      entry_data[fill_ptr[PTR_BITS-1:0]]    <= in_data;
      entry_slot[fill_ptr[PTR_BITS-1:0]]    <= in_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Next-pass register
  // --------------------------------------------------------------------------
  // An arrival into an empty queue goes straight to the register, which saves
  // a cycle of latency in every cluster.
  logic                    queued;
  logic                    load;
  logic [CHANNEL_BITS-1:0] load_channel;
  logic [COUNT_BITS-1:0]   load_count;
  logic [SAMPLE_BITS-1:0]  load_data;
  logic [TAP_BITS-1:0]     load_slot;

  assign queued = (load_ptr != fill_ptr);
  assign load   = !next_valid && (queued || in_valid);

  always_comb begin
    if (queued) begin
      load_channel = entry_channel[load_ptr[PTR_BITS-1:0]];
      load_count   = entry_count[load_ptr[PTR_BITS-1:0]];
      load_data    = entry_data[load_ptr[PTR_BITS-1:0]];
      load_slot    = entry_slot[load_ptr[PTR_BITS-1:0]];
    end else begin
      load_channel = in_channel;
      load_count   = in_count;
      load_data    = in_data;
      load_slot    = in_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (load)
      next_valid <= 1'b1;
    else if (next_start)
      next_valid <= 1'b0;
  end

  // First window words: the new slot and the three after it
  always_ff @(posedge clk) begin
    if (load) begin
      next_channel   <= load_channel;
      next_count     <= load_count;
      next_data      <= load_data;
      next_slot      <= load_slot;
      next_word_even <= load_slot[6:3] + 4'(load_slot[2]);
      next_word_odd  <= load_slot[6:3];
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr  <= '0;
      load_ptr  <= '0;
      start_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (in_valid)
        fill_ptr <= fill_ptr + 1'b1;
      if (load)
        load_ptr <= load_ptr + 1'b1;
      if (next_start)
        start_ptr <= start_ptr + 1'b1;
      if (write_done)
        write_ptr <= write_ptr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Pending writes
  // --------------------------------------------------------------------------
  // A channel has at most one started pass whose write is pending, because
  // its next pass waits for that write.
  logic [CHANNELS-1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (write_done)
        pending[write_channel] <= 1'b0;
      if (next_start)
        pending[next_channel] <= 1'b1;
    end
  end

  assign next_waits    = pending[next_channel];
  assign clear_waits   = pending[clear_channel];

  assign write_valid   = (write_ptr != start_ptr);
  assign write_channel = entry_channel[write_ptr[PTR_BITS-1:0]];
  assign write_slot    = entry_slot[write_ptr[PTR_BITS-1:0]];
  assign write_data    = entry_data[write_ptr[PTR_BITS-1:0]];

endmodule
