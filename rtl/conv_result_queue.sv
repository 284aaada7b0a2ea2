// ============================================================================
// conv_result_queue.sv : 16-entry result queue with tagged accumulation
// ============================================================================
module conv_result_queue
  import conv_pkg::*;
#(
  parameter int SUM_BITS = ACC_BITS + 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Accepted samples from the input stage
  input  logic                    accept_valid,
  input  logic [CHANNEL_BITS-1:0] accept_channel,
  input  logic [COUNT_BITS-1:0]   accept_count,

  // Addend from the combiner
  input  logic                    select_valid,
  input  logic                    select_tail,
  input  logic [CHANNEL_BITS-1:0] select_channel,
  input  logic [COUNT_BITS-1:0]   select_count,
  input  logic [ACC_BITS-1:0]     select_data,

  // Head entry to the output stage
  output logic                    head_valid,
  output logic [CHANNEL_BITS-1:0] head_channel,
  output logic [SUM_BITS-1:0]     head_sum,
  output logic                    head_underrun
);

  localparam int ENTRIES      = IN_FLIGHT_MAX;
  localparam int INDEX_BITS   = $clog2(ENTRIES);
  localparam int TIME_BITS    = 10;

  // The sample presented at edge k is written here at edge k+3, and the head
  // read at edge k+796 is sampled at the east port at edge k+800.
  localparam int WRITE_DELAY  = 3;
  localparam int OUTPUT_DELAY = 4;
  localparam logic [TIME_BITS-1:0] DUE_OFFSET =
    TIME_BITS'(LATENCY_CYCLES - WRITE_DELAY - OUTPUT_DELAY);

  logic                    write_valid;
  logic [CHANNEL_BITS-1:0] write_channel;
  logic [COUNT_BITS-1:0]   write_count;
  logic [TIME_BITS-1:0]    now;
  logic [INDEX_BITS-1:0]   write_pointer;
  logic [INDEX_BITS-1:0]   read_pointer;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_fresh;
  logic [ENTRIES-1:0]      entry_tail;
  logic [CHANNEL_BITS-1:0] entry_channel [ENTRIES];
  logic [COUNT_BITS-1:0]   entry_count   [ENTRIES];
  logic [TIME_BITS-1:0]    entry_due     [ENTRIES];
  logic [SUM_BITS-1:0]     entry_sum     [ENTRIES];

  logic [ENTRIES-1:0]      write_select;
  logic [ENTRIES-1:0]      hit;
  logic [ENTRIES-1:0]      tail_taken;
  logic [ENTRIES-1:0]      fresh_next;
  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      read_select;
  logic                    match_tail;
  logic [ACC_BITS-1:0]     match_data;
  logic [ENTRIES-1:0]      target;
  logic                    target_tail;
  logic [ACC_BITS-1:0]     addend;
  logic [SUM_BITS-1:0]     operand;
  logic [ENTRIES-1:0]      accumulate;
  logic [SUM_BITS-1:0]     sum_read;
  logic [SUM_BITS-1:0]     sum_next;
  logic                    forward;
  logic                    head_due;

  // Write side, one register after the input stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= accept_valid;
  end

  always_ff @(posedge clk) begin
    write_channel <= accept_channel;
    write_count   <= accept_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now           <= '0;
      write_pointer <= '0;
    end else begin
      now <= now + 1'b1;
      if (write_valid)
        write_pointer <= write_pointer + 1'b1;
    end
  end

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic tag_clk;
    logic sum_clk;

    assign write_select[e] = write_valid & (write_pointer == INDEX_BITS'(e));
    assign accumulate[e]   = target[e] & entry_valid[e];
    assign fresh_next[e]   = write_select[e] | (entry_fresh[e] & ~accumulate[e]);

    conv_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    conv_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (accumulate[e]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    logic [CHANNEL_BITS-1:0] channel_q;
    logic [COUNT_BITS-1:0]   count_q;
    logic [TIME_BITS-1:0]    due_q;
    logic [SUM_BITS-1:0]     sum_q;

    always_ff @(posedge tag_clk) begin
      channel_q <= write_channel;
      count_q   <= write_count;
      due_q     <= now + DUE_OFFSET;
    end

    always_ff @(posedge sum_clk) begin
      sum_q <= sum_next;
    end

    assign entry_channel[e] = channel_q;
    assign entry_count[e]   = count_q;
    assign entry_due[e]     = due_q;
    assign entry_sum[e]     = sum_q;

    // A fresh entry has no sum yet, so its stale sum is never read
    always_ff @(posedge clk) begin
      if (write_select[e]) begin
        entry_fresh[e] <= 1'b1;
        entry_tail[e]  <= 1'b0;
      end else if (accumulate[e]) begin
        entry_fresh[e] <= 1'b0;
        entry_tail[e]  <= entry_tail[e] | target_tail;
      end
    end

    // An entry counts as having its tail sample from the match stage on
    assign tail_taken[e] = entry_tail[e] | (match[e] & match_tail) | (target[e] & target_tail);

    assign hit[e] = entry_valid[e]
                  & ~(select_tail & tail_taken[e])
                  & (entry_channel[e] == select_channel)
                  & (entry_count[e] == select_count);
  end

  // Valid bits
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n)
        entry_valid[e] <= 1'b0;
      else if (write_select[e])
        entry_valid[e] <= 1'b1;
      else if (head_due && read_pointer == INDEX_BITS'(e))
        entry_valid[e] <= 1'b0;
    end
  end

  // Accumulation in three stages: tag match, read and add
  // An addend that matches no entry (a tail sample whose result has left) is
  // dropped at the match, and so is a tail sample for an entry that already
  // has one. The read takes the sum of the add stage when both work on one
  // entry, so addends for one entry may follow back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match       <= '0;
      read_select <= '0;
      target      <= '0;
    end else begin
      match       <= hit & {ENTRIES{select_valid}};
      read_select <= hit & {ENTRIES{select_valid}} & ~fresh_next;
      target      <= match;
    end
  end

  always_ff @(posedge clk) begin
    match_tail  <= select_tail;
    match_data  <= select_data;
    target_tail <= match_tail;
    addend      <= match_data;
  end

  always_comb begin
    sum_read = '0;
    for (int e = 0; e < ENTRIES; e++)
      sum_read = sum_read | (entry_sum[e] & {SUM_BITS{read_select[e]}});
  end

  assign forward = |(match & accumulate);

  always_ff @(posedge clk) begin
    if (forward)
      operand <= sum_next;
    else
      operand <= sum_read;
  end

  assign sum_next = operand + {{(SUM_BITS-ACC_BITS){addend[ACC_BITS-1]}}, addend};

  // Head read
  assign head_due = entry_valid[read_pointer] & (entry_due[read_pointer] == now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      head_valid   <= 1'b0;
    end else begin
      head_valid <= head_due;
      if (head_due)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    head_channel  <= entry_channel[read_pointer];
    head_sum      <= entry_sum[read_pointer] & {SUM_BITS{~entry_fresh[read_pointer]}};
    head_underrun <= ~entry_tail[read_pointer];
  end

endmodule
