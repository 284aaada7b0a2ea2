// ============================================================================
// tb_scoreboard.sv : expected results and result port checks
// ============================================================================
`timescale 1ns/1ps
module tb_scoreboard
  import conv_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [3:0]  sample_channel,
  input  logic [23:0] sample_data,
  input  logic        result_valid,
  input  logic [3:0]  result_channel,
  input  logic [23:0] result_data
);

  localparam int CHANNELS       = 16;
  localparam int LATENCY        = 800;
  localparam int IN_FLIGHT_MAX  = 16;
  localparam int HISTORY        = 2048;
  localparam int SPECTRUM_RING  = 2 * BENCH_MAX_PARTITIONS;
  localparam int HOP            = 256;
  localparam int RESET_GRACE    = 5;

  // ---------------------------------------------------------------------------
  // Configuration, set by the test
  // ---------------------------------------------------------------------------
  int     shift;
  int     shift_previous;
  longint shift_settle_edge;
  int     partitions;
  bit     round_even;
  bit     tail_optional;
  bit     active [CHANNELS];
  bit     closing [CHANNELS];
  bit     closed [CHANNELS];
  longint taps [CHANNELS][HEAD_TAPS];
  longint tail_taps [CHANNELS][BENCH_MAX_PARTITIONS][HEAD_TAPS];
  longint filter_re [CHANNELS][BENCH_MAX_PARTITIONS][SPECTRUM_BINS];
  longint filter_im [CHANNELS][BENCH_MAX_PARTITIONS][SPECTRUM_BINS];

  // ---------------------------------------------------------------------------
  // Channel streams
  // ---------------------------------------------------------------------------
  longint count [CHANNELS];
  longint history [CHANNELS][HISTORY];
  longint spectrum_re [CHANNELS][SPECTRUM_RING][SPECTRUM_BINS];
  longint spectrum_im [CHANNELS][SPECTRUM_RING][SPECTRUM_BINS];
  longint spectrum_block [CHANNELS][SPECTRUM_RING];
  longint tail_value [CHANNELS][2][HOP];
  longint tail_block [CHANNELS][2];

  // ---------------------------------------------------------------------------
  // Expected results
  // ---------------------------------------------------------------------------
  // head_other is the head sum with a tap that was rewritten while the
  // sample was in flight, which the result may or may not use
  typedef struct packed {
    longint      due;
    longint      sample_edge;
    longint      index;
    longint      head;
    longint      head_other;
    longint      tail;
    logic [3:0]  channel;
    bit          tail_may_miss;
    bit          may_drop;
  } expectation_t;

  typedef struct packed {
    longint      edge_index;
    logic [3:0]  channel;
    logic [23:0] data;
  } model_result_t;

  typedef struct packed {
    longint edge_index;
    bit     accepted;
  } model_accept_t;

  expectation_t  pending [$];
  model_result_t model_results [$];
  model_accept_t model_accepts [$];

  // Raised at the edge that frees a place after IN_FLIGHT_MAX were in flight
  event          room;
  bit            was_full = 0;

  // ---------------------------------------------------------------------------
  // Counters read by the test
  // ---------------------------------------------------------------------------
  longint edge_number;
  longint reset_edges;
  longint predicted_drops;
  longint results_checked;
  longint tail_results;
  longint tails_missing;
  longint tails_ambiguous;
  longint tails_zero;
  longint missing_last [CHANNELS];
  longint latency_min;
  longint latency_max;
  longint closing_accepted;
  longint closing_dropped;
  longint last_accept_edge;

  initial begin
    shift            = 23;
    shift_previous   = 23;
    shift_settle_edge = 0;
    partitions       = 0;
    round_even       = 0;
    tail_optional    = 0;
    edge_number      = 0;
    reset_edges      = 0;
    predicted_drops  = 0;
    results_checked  = 0;
    tail_results     = 0;
    tails_missing    = 0;
    tails_ambiguous  = 0;
    tails_zero       = 0;
    latency_min      = 64'h7fff_ffff_ffff_ffff;
    latency_max      = 0;
    closing_accepted = 0;
    closing_dropped  = 0;
    last_accept_edge = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      active[c]       = 0;
      closing[c]      = 0;
      closed[c]       = 0;
      count[c]        = 0;
      missing_last[c] = -1;
      for (int t = 0; t < HEAD_TAPS; t++)
        taps[c][t] = 0;
      for (int p = 0; p < BENCH_MAX_PARTITIONS; p++) begin
        for (int m = 0; m < HEAD_TAPS; m++)
          tail_taps[c][p][m] = 0;
        for (int k = 0; k < SPECTRUM_BINS; k++) begin
          filter_re[c][p][k] = 0;
          filter_im[c][p][k] = 0;
        end
      end
      clear_stream(c);
    end
  end

  // ---------------------------------------------------------------------------
  // Test interface
  // ---------------------------------------------------------------------------
  function automatic void clear_stream(int c);
    count[c] = 0;
    for (int i = 0; i < HISTORY; i++)
      history[c][i] = 0;
    for (int r = 0; r < SPECTRUM_RING; r++)
      spectrum_block[c][r] = -1;
    tail_block[c][0] = -1;
    tail_block[c][1] = -1;
  endfunction

  function automatic void activate(int c);
    clear_stream(c);
    active[c]  = 1;
    closed[c]  = 0;
    closing[c] = 0;
  endfunction

  function automatic void deactivate(int c);
    active[c]  = 0;
    closing[c] = 0;
  endfunction

  // Samples of a channel presented while its disable is under way may be
  // accepted or dropped. Once one is dropped, every later one must be too.
  function automatic void begin_close(int c);
    closing[c] = active[c];
    closed[c]  = 0;
  endfunction

  // Results of samples in flight when a tap is written may use the old or
  // the new value. Writes are spaced so that no sample sees two of them.
  function automatic void set_tap(int c, int t, longint value);
    longint change;
    change = value - taps[c][t];
    foreach (pending[i]) begin
      if (pending[i].channel != 4'(c) || pending[i].index < t || change == 0)
        continue;
      if (pending[i].head_other != pending[i].head)
        fail("bench: two tap writes reach one sample in flight");
      pending[i].head_other = pending[i].head + change * history[c][(pending[i].index - t) % HISTORY];
    end
    taps[c][t] = value;
  endfunction

  // After a SHIFT write, results use the new value from the 8th edge on
  // and either value before
  function automatic void change_shift(int value);
    shift_previous    = shift;
    shift             = value;
    shift_settle_edge = edge_number + 8;
  endfunction

  function automatic void set_filter(int c, int p, int k, longint re, longint im);
    filter_re[c][p-1][k] = re;
    filter_im[c][p-1][k] = im;
  endfunction

  // Filter spectra from the tail taps h[512p .. 512p+511] of one partition,
  // with the forward engine's arithmetic on the zero-padded partition
  function automatic void make_filter(int c, int p);
    for (int m = 0; m < FFT_POINTS; m++) begin
      transform_in_re[m] = m < HEAD_TAPS ? tail_taps[c][p-1][m] : 0;
      transform_in_im[m] = 0;
    end
    transform(0, 0, SPECTRUM_BINS - 1);
    for (int k = 0; k < SPECTRUM_BINS; k++)
      set_filter(c, p, k, transform_out_re[k], transform_out_im[k]);
  endfunction

  function automatic int in_flight();
    return pending.size();
  endfunction

  function automatic void expect_model_result(longint edge_index, int channel, logic [23:0] data);
    model_result_t entry;
    entry.edge_index    = edge_index;
    entry.channel = 4'(channel);
    entry.data    = data;
    model_results.push_back(entry);
  endfunction

  function automatic void expect_model_accept(longint edge_index, bit accepted);
    model_accept_t entry;
    entry.edge_index     = edge_index;
    entry.accepted = accepted;
    model_accepts.push_back(entry);
  endfunction

  // ---------------------------------------------------------------------------
  // Tail blocks
  // ---------------------------------------------------------------------------
  // The functions below run at every clock edge and are static on purpose.
  // The simulator inlines them into the edge process, and automatic locals
  // would be cleared and their queues allocated at every edge, called or not.

  // X_j of a completed FFT block, then output block j+1
  function void complete_block(int c, longint j);
    int     slot;
    longint first_sample;
    longint source;
    longint block;
    logic signed [127:0] acc_re;
    logic signed [127:0] acc_im;
    logic signed [127:0] product;
    longint y_re [SPECTRUM_BINS];
    longint y_im [SPECTRUM_BINS];
    int     ring;

    first_sample = HOP * j - FFT_POINTS;
    for (int m = 0; m < FFT_POINTS; m++) begin
      source = first_sample + m;
      transform_in_re[m] = source < 0 ? 0 : history[c][source % HISTORY];
      transform_in_im[m] = 0;
    end
    transform(0, 0, SPECTRUM_BINS - 1);
    slot = int'(j % SPECTRUM_RING);
    for (int k = 0; k < SPECTRUM_BINS; k++) begin
      spectrum_re[c][slot][k] = transform_out_re[k];
      spectrum_im[c][slot][k] = transform_out_im[k];
    end
    spectrum_block[c][slot] = j;

    for (int k = 0; k < SPECTRUM_BINS; k++) begin
      acc_re = 0;
      acc_im = 0;
      for (int p = 1; p <= partitions; p++) begin
        block = j + 1 - 2 * p + 1;
        if (block < 1)
          continue;
        if (p > BENCH_MAX_PARTITIONS)
          fail($sformatf("bench holds 4 partitions, channel %0d needs partition %0d", c, p));
        ring = int'(block % SPECTRUM_RING);
        if (spectrum_block[c][ring] != block)
          fail($sformatf("bench lost spectrum X_%0d of channel %0d", block, c));
        product = spectrum_re[c][ring][k] * filter_re[c][p-1][k];
        acc_re  = acc_re + product;
        product = spectrum_im[c][ring][k] * filter_im[c][p-1][k];
        acc_re  = acc_re - product;
        product = spectrum_re[c][ring][k] * filter_im[c][p-1][k];
        acc_im  = acc_im + product;
        product = spectrum_im[c][ring][k] * filter_re[c][p-1][k];
        acc_im  = acc_im + product;
      end
      y_re[k] = round_saturate32(acc_re, 16);
      y_im[k] = round_saturate32(acc_im, 16);
    end

    for (int m = 0; m < FFT_POINTS; m++) begin
      if (m < SPECTRUM_BINS) begin
        transform_in_re[m] = y_re[m];
        transform_in_im[m] = y_im[m];
      end else begin
        transform_in_re[m] = y_re[FFT_POINTS - m];
        transform_in_im[m] = -y_im[FFT_POINTS - m];
      end
    end
    transform(1, FFT_POINTS - HOP, FFT_POINTS - 1);
    block = j + 1;
    for (int i = 0; i < HOP; i++)
      tail_value[c][block % 2][i] = transform_out_re[FFT_POINTS - HOP + i] <<< 22;
    tail_block[c][block % 2] = block;
  endfunction

  // ---------------------------------------------------------------------------
  // One accepted sample
  // ---------------------------------------------------------------------------
  function expectation_t accept(int c, logic [23:0] data, longint edge_index);
    expectation_t entry;
    longint n;
    longint head;
    longint tail;
    longint block;
    n = count[c];
    history[c][n % HISTORY] = longint'($signed(data));
    count[c]++;

    head = 0;
    for (longint i = 0; i < HEAD_TAPS && i <= n; i++)
      head += taps[c][i] * history[c][(n - i) & (HISTORY - 1)];

    tail  = 0;
    block = n / HOP;
    if (partitions > 0 && block >= 2) begin
      if (tail_block[c][block % 2] != block)
        fail($sformatf("bench has no tail block %0d for channel %0d", block, c));
      tail = tail_value[c][block % 2][n % HOP];
    end

    entry.due          = edge_index + LATENCY;
    entry.sample_edge  = edge_index;
    entry.index        = n;
    entry.head         = head;
    entry.tail         = tail;
    entry.channel      = 4'(c);
    entry.head_other    = head;
    entry.tail_may_miss = tail_optional && partitions > 0 && block >= 2;
    entry.may_drop      = closing[c];

    if (partitions > 0 && n % HOP == HOP - 1)
      complete_block(c, (n + 1) / HOP);
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Port checks at each rising edge
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    edge_number = edge_number + 1;

    if (!rst_n) begin
      reset_edges++;
      pending.delete();
      model_results.delete();
      model_accepts.delete();
      predicted_drops = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        active[c]  = 0;
        closing[c] = 0;
      end
      if (reset_edges > RESET_GRACE && (result_valid !== 1'b0 || result_channel !== '0 ||
                                        result_data !== '0))
        fail($sformatf("result port not idle during core reset (valid %b channel %h data %h)",
                       result_valid, result_channel, result_data));
    end else begin
      reset_edges = 0;
      check_result();
      check_sample();
    end

    if (was_full && pending.size() < IN_FLIGHT_MAX)
      -> room;
    was_full = pending.size() >= IN_FLIGHT_MAX;
  end

  // Values the result may take, and whether each lacks the tail term
  logic [23:0] result_values [$];
  bit          result_lacks_tail [$];

  function void allowed_values(expectation_t entry);
    int     shifts [$];
    longint heads [$];
    result_values.delete();
    result_lacks_tail.delete();
    shifts.delete();
    heads.delete();
    shifts.push_back(shift);
    if (edge_number < shift_settle_edge)
      shifts.push_back(shift_previous);
    heads.push_back(entry.head);
    if (entry.head_other != entry.head)
      heads.push_back(entry.head_other);
    foreach (shifts[s])
      foreach (heads[h]) begin
        result_values.push_back(output_value(heads[h] + entry.tail, shifts[s], round_even));
        result_lacks_tail.push_back(0);
        if (entry.tail_may_miss) begin
          result_values.push_back(output_value(heads[h], shifts[s], round_even));
          result_lacks_tail.push_back(entry.tail != 0);
        end
      end
  endfunction

  function void check_result();
    expectation_t  entry;
    model_result_t model;
    bit            due;
    bit            matched;
    bit            only_without_tail;
    logic [23:0]   expected;
    string         hint;
    due = pending.size() > 0 && pending[0].due == edge_number;

    if (model_results.size() > 0 && model_results[0].edge_index < edge_number)
      fail($sformatf("model result at edge %0d was never due in the bench", model_results[0].edge_index));
    if (model_results.size() > 0 && model_results[0].edge_index == edge_number) begin
      model = model_results.pop_front();
      if (!due)
        fail($sformatf("model expects a result at edge %0d, the bench accepted no sample for it",
                       edge_number));
      expected = output_value(pending[0].head + pending[0].tail, shift, round_even);
      if (model.channel != pending[0].channel || model.data != expected)
        fail($sformatf("bench reference differs from the model at edge %0d: channel %0d data %h, model channel %0d data %h",
                       edge_number, pending[0].channel, expected, model.channel, model.data));
    end

    if (!due) begin
      if (result_valid !== 1'b0)
        fail($sformatf("unexpected result at edge %0d (channel %0d data %h)",
                       edge_number, result_channel, result_data));
      if (result_channel !== '0 || result_data !== '0)
        fail($sformatf("result_channel/result_data not zero while result_valid is low at edge %0d (%h %h)",
                       edge_number, result_channel, result_data));
      return;
    end

    entry    = pending.pop_front();
    expected = output_value(entry.head + entry.tail, shift, round_even);
    if (entry.may_drop && result_valid === 1'b0) begin
      if (result_channel !== '0 || result_data !== '0)
        fail($sformatf("result_channel/result_data not zero while result_valid is low at edge %0d (%h %h)",
                       edge_number, result_channel, result_data));
      closed[entry.channel] = 1;
      predicted_drops++;
      closing_dropped++;
      return;
    end
    if (entry.may_drop && closed[entry.channel])
      fail($sformatf("result at edge %0d for channel %0d sample %0d, after an earlier sample of the channel was dropped in its disable",
                     edge_number, entry.channel, entry.index));
    if (entry.may_drop)
      closing_accepted++;
    if (result_valid !== 1'b1)
      fail($sformatf("missing result at edge %0d for channel %0d sample %0d (accepted at edge %0d), expected %h",
                     edge_number, entry.channel, entry.index, entry.sample_edge, expected));
    if (result_channel !== entry.channel)
      fail($sformatf("result at edge %0d has channel %0d, expected %0d", edge_number,
                     result_channel, entry.channel));

    allowed_values(entry);
    matched           = 0;
    only_without_tail = 1;
    foreach (result_values[i])
      if (result_data === result_values[i]) begin
        matched = 1;
        if (!result_lacks_tail[i])
          only_without_tail = 0;
      end
    if (!matched) begin
      hint = result_data === output_value(entry.head, shift, round_even) && entry.tail != 0 ?
             ", got the value without the tail term" : "";
      fail($sformatf("result at edge %0d channel %0d sample %0d: got %h, expected %h (head %0d, tail %0d%s)",
                     edge_number, entry.channel, entry.index, result_data, expected,
                     entry.head, entry.tail, hint));
    end
    if (only_without_tail) begin
      tails_missing++;
      missing_last[entry.channel] = entry.index;
    end else if (entry.tail_may_miss && entry.tail != 0 &&
                 output_value(entry.head, shift, round_even) == expected) begin
      tails_ambiguous++;
    end

    // A tail term of exactly 0 gives the same result with or without it
    if (entry.tail_may_miss && entry.tail == 0)
      tails_zero++;

    if (entry.tail != 0)
      tail_results++;
    results_checked++;
    if (edge_number - entry.sample_edge < latency_min)
      latency_min = edge_number - entry.sample_edge;
    if (edge_number - entry.sample_edge > latency_max)
      latency_max = edge_number - entry.sample_edge;
  endfunction

  function void check_sample();
    bit accepted;
    model_accept_t model;
    if (sample_valid === 1'b0)
      return;
    if (sample_valid !== 1'b1)
      fail("sample_valid unknown");
    accepted = active[sample_channel] && pending.size() < IN_FLIGHT_MAX;
    if (model_accepts.size() > 0) begin
      model = model_accepts.pop_front();
      if (model.edge_index != edge_number)
        fail($sformatf("scenario sample expected at edge %0d, presented at %0d", model.edge_index,
                       edge_number));
      if (model.accepted != accepted)
        fail($sformatf("bench and model disagree on accepting the sample at edge %0d (bench %0d)",
                       edge_number, accepted));
    end
    if (accepted) begin
      pending.push_back(accept(int'(sample_channel), sample_data, edge_number));
      last_accept_edge = edge_number;
    end else begin
      predicted_drops++;
    end
  endfunction

endmodule
