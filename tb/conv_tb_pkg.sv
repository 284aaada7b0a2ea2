// ============================================================================
// conv_tb_pkg.sv : bench arithmetic and failure report
// ============================================================================
`timescale 1ns/1ps
package conv_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int FFT_POINTS     = 1024;
  localparam int SPECTRUM_BINS  = 513;
  localparam int HEAD_TAPS      = 512;
  localparam int BENCH_MAX_PARTITIONS = 4;
  localparam string TWIDDLE_FILE = "tests/cases/twiddle.hex";

  // AHB transfer outcomes
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------
  bit failed = 0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    failed = 1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Twiddle table
  // ---------------------------------------------------------------------------
  logic [63:0] twiddle_words [0:FFT_POINTS-1];
  longint      twiddle_cos   [FFT_POINTS];
  longint      twiddle_sin   [FFT_POINTS];
  bit          twiddles_ready = 0;

  // The table comes from the model. Each entry is compared with a double
  // precision evaluation, so that a missing or shifted file fails here and
  // not as a thousand result mismatches.
  function automatic void load_twiddles();
    real angle;
    longint expected_cos;
    longint expected_sin;
    if (twiddles_ready)
      return;
    for (int m = 0; m < FFT_POINTS; m++)
      twiddle_words[m] = 64'hxxxx_xxxx_xxxx_xxxx;
    $readmemh(TWIDDLE_FILE, twiddle_words);
    for (int m = 0; m < FFT_POINTS; m++) begin
      if ($isunknown(twiddle_words[m]))
        fail($sformatf("twiddle table %s has no entry %0d", TWIDDLE_FILE, m));
      twiddle_cos[m] = longint'($signed(twiddle_words[m][63:32]));
      twiddle_sin[m] = longint'($signed(twiddle_words[m][31:0]));
      angle = 2.0 * 3.14159265358979323846 * m / FFT_POINTS;
      expected_cos = longint'($floor(1073741824.0 * $cos(angle) + 0.5));
      expected_sin = longint'($floor(1073741824.0 * $sin(angle) + 0.5));
      if (twiddle_cos[m] - expected_cos > 1 || expected_cos - twiddle_cos[m] > 1 ||
          twiddle_sin[m] - expected_sin > 1 || expected_sin - twiddle_sin[m] > 1)
        fail($sformatf("twiddle %0d is (%0d, %0d), expected about (%0d, %0d)",
                       m, twiddle_cos[m], twiddle_sin[m], expected_cos, expected_sin));
    end
    twiddles_ready = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Exact rounding steps
  // ---------------------------------------------------------------------------
  // The rounding functions are static, since the models call them from their
  // clock processes. The simulator inlines them there, and automatic wide
  // locals would be cleared at every edge. transform stays automatic, so
  // that its sums are kept in registers.
  function longint saturate32(logic signed [127:0] value);
    if (value > 128'sd2147483647)
      return 64'sd2147483647;
    if (value < -128'sd2147483648)
      return -64'sd2147483648;
    return longint'(value[63:0]);
  endfunction

  // floor((value + 2^(shift-1)) / 2^shift), saturated to 32 bits
  function longint round_saturate32(logic signed [127:0] value, int shift);
    logic signed [127:0] biased;
    biased = value + (128'sd1 <<< (shift - 1));
    return saturate32(biased >>> shift);
  endfunction

  // Sums of 64-bit products are kept as a signed high part and an unsigned
  // low part, so the inner loops stay in 64-bit arithmetic and the result
  // is exact up to 2048 terms.
  function logic signed [127:0] join_parts(longint high, longint low);
    logic signed [127:0] wide_high;
    logic signed [127:0] wide_low;
    wide_high = {{64{high[63]}}, high};
    wide_low  = {{64{low[63]}}, low};
    return (wide_high <<< 32) + wide_low;
  endfunction

  // ---------------------------------------------------------------------------
  // Direct transform, the FFT engine's arithmetic
  // ---------------------------------------------------------------------------
  longint transform_in_re  [FFT_POINTS];
  longint transform_in_im  [FFT_POINTS];
  longint transform_out_re [FFT_POINTS];
  longint transform_out_im [FFT_POINTS];

  // Forward: out[k] = R3(sum in[n] * conj(W[nk])). Inverse: out[n] =
  // R10(sum in[k] * W[nk]). Only outputs first..last are computed.
  function automatic void transform(bit inverse, int first, int last);
    int     used [FFT_POINTS];
    int     used_count;
    bit     real_only;
    int     step;
    longint re_high;
    longint re_low;
    longint im_high;
    longint im_low;
    longint a;
    longint b;
    longint c;
    longint s;
    longint product_re;
    longint product_im;
    int     m;

    load_twiddles();
    used_count = 0;
    real_only  = 1;
    for (int n = 0; n < FFT_POINTS; n++) begin
      if (transform_in_re[n] != 0 || transform_in_im[n] != 0) begin
        used[used_count] = n;
        used_count++;
      end
      if (transform_in_im[n] != 0)
        real_only = 0;
    end

    for (int k = first; k <= last; k++) begin
      re_high = 0;
      re_low  = 0;
      im_high = 0;
      im_low  = 0;
      for (int u = 0; u < used_count; u++) begin
        m = (used[u] * k) & (FFT_POINTS - 1);
        a = transform_in_re[used[u]];
        c = twiddle_cos[m];
        s = inverse ? twiddle_sin[m] : -twiddle_sin[m];
        if (real_only) begin
          product_re = a * c;
          product_im = a * s;
        end else begin
          b = transform_in_im[used[u]];
          product_re = a * c - b * s;
          product_im = a * s + b * c;
        end
        re_high += product_re >>> 32;
        re_low  += product_re & 64'h0000_0000_ffff_ffff;
        im_high += product_im >>> 32;
        im_low  += product_im & 64'h0000_0000_ffff_ffff;
      end
      step = inverse ? 40 : 33;
      transform_out_re[k] = round_saturate32(join_parts(re_high, re_low), step);
      transform_out_im[k] = round_saturate32(join_parts(im_high, im_low), step);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  // Revision A shifts with floor, revision B rounds half to even. Both
  // saturate to 24 bits.
  function logic [23:0] output_value(logic signed [63:0] sum, int shift, bit round_even);
    logic signed [127:0] wide;
    logic signed [127:0] quotient;
    logic signed [127:0] remainder;
    logic signed [127:0] half;
    wide     = {{64{sum[63]}}, sum};
    quotient = wide >>> shift;
    if (round_even && shift > 0) begin
      remainder = wide - (quotient <<< shift);
      half      = 128'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    if (quotient > 128'sd8388607)
      return 24'h7fffff;
    if (quotient < -128'sd8388608)
      return 24'h800000;
    return quotient[23:0];
  endfunction

endpackage
