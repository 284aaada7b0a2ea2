// ============================================================================
// conv_combiner.sv : holding registers and arbiter for partials and tail
// ============================================================================
module conv_combiner
  import conv_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // Partials from the top channel stages, cluster k at index k
  input  logic [CLUSTERS-1:0]                      part_valid,
  input  logic [CLUSTERS-1:0][CHANNEL_BITS-1:0]    part_channel,
  input  logic [CLUSTERS-1:0][COUNT_BITS-1:0]      part_count,
  input  logic [CLUSTERS-1:0][ACC_BITS-1:0]        part_data,

  // Tail samples from the top channel stage
  input  logic                                     tail_valid,
  input  logic [CHANNEL_BITS-1:0]                  tail_channel,
  input  logic [COUNT_BITS-1:0]                    tail_count,
  input  logic [ACC_BITS-1:0]                      tail_data,

  // One addend per cycle to the result queue
  output logic                                     select_valid,
  output logic                                     select_tail,
  output logic [CHANNEL_BITS-1:0]                  select_channel,
  output logic [COUNT_BITS-1:0]                    select_count,
  output logic [ACC_BITS-1:0]                      select_data
);

  localparam int SOURCES     = CLUSTERS + 1;
  localparam int TAIL_SOURCE = CLUSTERS;

  logic [SOURCES-1:0]                   arrive;
  logic [SOURCES-1:0][CHANNEL_BITS-1:0] arrive_channel;
  logic [SOURCES-1:0][COUNT_BITS-1:0]   arrive_count;
  logic [SOURCES-1:0][ACC_BITS-1:0]     arrive_data;

  logic [SOURCES-1:0]                   held;
  logic [SOURCES-1:0][CHANNEL_BITS-1:0] held_channel;
  logic [SOURCES-1:0][COUNT_BITS-1:0]   held_count;
  logic [SOURCES-1:0][ACC_BITS-1:0]     held_data;
  logic [SOURCES-1:0]                   grant;
  logic [CHANNEL_BITS-1:0]              channel_next;
  logic [COUNT_BITS-1:0]                count_next;
  logic [ACC_BITS-1:0]                  data_next;

  assign arrive         = {tail_valid, part_valid};
  assign arrive_channel = {tail_channel, part_channel};
  assign arrive_count   = {tail_count, part_count};
  assign arrive_data    = {tail_data, part_data};

  // Holding registers
  // A source must not deliver again before its held word is granted. The
  // tail always wins, and a cluster gives one partial per pass (32 cycles or
  // more), while the tail and the other clusters hold it back for at most
  // 19 cycles.
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic gated_clk;

    conv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (arrive[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [CHANNEL_BITS-1:0] channel_q;
    logic [COUNT_BITS-1:0]   count_q;
    logic [ACC_BITS-1:0]     data_q;

    always_ff @(posedge gated_clk) begin
      channel_q <= arrive_channel[s];
      count_q   <= arrive_count[s];
      data_q    <= arrive_data[s];
    end

    assign held_channel[s] = channel_q;
    assign held_count[s]   = count_q;
    assign held_data[s]    = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        held[s] <= 1'b0;
      else
        held[s] <= arrive[s] | (held[s] & ~grant[s]);
    end
  end

  // Fixed priority: tail, then C3 down to C0
  always_comb begin
    grant = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (held[s])
        grant = SOURCES'(1) << s;
    end
  end

  // Selected addend, registered
  always_comb begin
    channel_next = '0;
    count_next   = '0;
    data_next    = '0;
    for (int s = 0; s < SOURCES; s++) begin
      channel_next = channel_next | (held_channel[s] & {CHANNEL_BITS{grant[s]}});
      count_next   = count_next   | (held_count[s]   & {COUNT_BITS{grant[s]}});
      data_next    = data_next    | (held_data[s]    & {ACC_BITS{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= |held;
  end

  always_ff @(posedge clk) begin
    select_tail    <= grant[TAIL_SOURCE];
    select_channel <= channel_next;
    select_count   <= count_next;
    select_data    <= data_next;
  end

endmodule
