// ============================================================================
// conv_output_stage_tb.sv : arithmetic test of the shift and saturate stages
// ============================================================================
`timescale 1ns / 1ps

module conv_output_stage_tb;

  import conv_pkg::*;

  localparam int SUM_BITS = ACC_BITS + 3;
  localparam int RANDOM   = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                    head_valid = 1'b0;
  logic [CHANNEL_BITS-1:0] head_channel = '0;
  logic [SUM_BITS-1:0]     head_sum = '0;
  logic                    head_underrun = 1'b0;
  logic [5:0]              shift = '0;
  logic                    underrun_event;
  logic                    saturate_valid;
  logic [CHANNEL_BITS-1:0] saturate_channel;
  logic                    result_valid;
  logic [CHANNEL_BITS-1:0] result_channel;
  logic [SAMPLE_BITS-1:0]  result_data;

  conv_output_stage #(
    .SUM_BITS (SUM_BITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_channel     (head_channel),
    .head_sum         (head_sum),
    .head_underrun    (head_underrun),
    .shift            (shift),
    .underrun_event   (underrun_event),
    .saturate_valid   (saturate_valid),
    .saturate_channel (saturate_channel),
    .result_valid     (result_valid),
    .result_channel   (result_channel),
    .result_data      (result_data)
  );

  // Revision A floors, revision B (REVISION_B defined) rounds half to even,
  // and both then saturate to 24 bits
  function automatic logic [SAMPLE_BITS-1:0] reference(input logic [SUM_BITS-1:0] sum,
                                                       input int                  s);
    longint      value;
    logic [63:0] rest;
    logic [63:0] half;
    value = longint'($signed(sum)) >>> s;
`ifdef REVISION_B
    if (s > 0) begin
      rest = 64'(longint'($signed(sum))) & ((64'd1 << s) - 64'd1);
      half = 64'd1 << (s - 1);
      if (rest > half || (rest == half && value[0]))
        value++;
    end
`endif
    if (value > 64'sd8388607)
      return 24'h7FFFFF;
    if (value < -64'sd8388608)
      return 24'h800000;
    return value[SAMPLE_BITS-1:0];
  endfunction

  // Sums near both limits: whole * 2^s + quarters * 2^(s-2) + lsb
  typedef struct {
    longint whole;
    longint quarters;
    longint lsb;
    int     revision_a;
    int     revision_b;
  } limit_case_t;

  limit_case_t limit_cases [13] = '{
    '{-8388609, 2,  0, -8388608, -8388608},
    '{-8388609, 2,  1, -8388608, -8388608},
    '{-8388609, 2, -1, -8388608, -8388608},
    '{-8388609, 3,  0, -8388608, -8388608},
    '{-8388609, 1,  0, -8388608, -8388608},
    '{-8388609, 0,  0, -8388608, -8388608},
    '{-8388608, 2,  0, -8388608, -8388608},
    '{-8388607, 2,  0, -8388607, -8388606},
    '{ 8388607, 2,  0,  8388607,  8388607},
    '{ 8388607, 3,  0,  8388607,  8388607},
    '{ 8388607, 1,  0,  8388607,  8388607},
    '{ 8388606, 2,  0,  8388606,  8388606},
    '{ 8388608, 0,  0,  8388607,  8388607}
  };

`ifdef REVISION_B
  localparam string REVISION = "revision B";
`else
  localparam string REVISION = "revision A";
`endif

  int errors = 0;
  int checked = 0;
  int passed = 0;
  int failed = 0;

  // Inputs change at a falling edge
  task automatic present(input logic [SUM_BITS-1:0] sum, input int s,
                         input logic [CHANNEL_BITS-1:0] channel, input logic underrun);
    @(negedge clk);
    head_valid    = 1'b1;
    head_sum      = sum;
    shift         = 6'(s);
    head_channel  = channel;
    head_underrun = underrun;
  endtask

  // A sum with a known result, which the reference must give as well
  task automatic present_known(input longint value, input int s,
                               input int revision_a, input int revision_b);
    int                     expected;
    logic [SAMPLE_BITS-1:0] modelled;
`ifdef REVISION_B
    expected = revision_b;
`else
    expected = revision_a;
`endif
    modelled = reference(SUM_BITS'(value), s);
    if (modelled != SAMPLE_BITS'(expected)) begin
      $display("ERROR: reference gives %0d for sum %0d shift %0d, expected %0d",
               $signed(modelled), value, s, expected);
      errors++;
    end
    present(SUM_BITS'(value), s, 4'(s), 1'b0);
  endtask

  task automatic idle();
    @(negedge clk);
    head_valid = 1'b0;
    head_sum   = '1;
  endtask

  // Expected results, three register stages like the device
  logic [2:0]                   expect_valid = '0;
  logic [2:0]                   expect_underrun = '0;
  logic [2:0][CHANNEL_BITS-1:0] expect_channel;
  logic [2:0][SAMPLE_BITS-1:0]  expect_data;
  logic [2:0][SUM_BITS-1:0]     expect_sum;
  logic [2:0][5:0]              expect_shift;

  always @(posedge clk) begin
    expect_valid    <= {expect_valid[1:0], head_valid};
    expect_underrun <= {expect_underrun[1:0], head_valid & head_underrun};
    expect_channel  <= {expect_channel[1:0], head_channel};
    expect_data     <= {expect_data[1:0], reference(head_sum, int'(shift))};
    expect_sum      <= {expect_sum[1:0], head_sum};
    expect_shift    <= {expect_shift[1:0], shift};
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (expect_valid[2]) begin
        checked++;
        if (!result_valid || result_channel != expect_channel[2] || result_data != expect_data[2]) begin
          $display("ERROR: sum %0d shift %0d: got %b %h %0d, expected %h %0d",
                   $signed(expect_sum[2]), expect_shift[2], result_valid, result_channel,
                   $signed(result_data), expect_channel[2], $signed(expect_data[2]));
          errors++;
        end
      end else if (result_valid || result_channel != '0 || result_data != '0) begin
        $display("ERROR: output not idle");
        errors++;
      end
      if (underrun_event != expect_underrun[0]) begin
        $display("ERROR: underrun event %b, expected %b", underrun_event, expect_underrun[0]);
        errors++;
      end
    end
  end

  initial begin
    logic [SUM_BITS-1:0] sum;
    int s;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Examples of the specification at s = 23
    present_known(3 * (64'sd1 << 22), 23, 1, 2);
    present_known(64'sd1 << 22, 23, 0, 0);
    present_known(-(64'sd1 << 22), 23, -1, 0);
    present_known(5 * (64'sd1 << 22), 23, 2, 2);
    present_known(64'sd1 << 47, 23, 8388607, 8388607);
    idle();

    // Both limits, with the rest in quarters of a step and one LSB either side
    for (s = 2; s <= 34; s++) begin
      foreach (limit_cases[i]) begin
        longint value;
        value = (limit_cases[i].whole <<< s) + (limit_cases[i].quarters <<< (s - 2))
              + limit_cases[i].lsb;
        present_known(value, s, limit_cases[i].revision_a, limit_cases[i].revision_b);
      end
    end
    idle();

    // Edges of the range at every shift
    for (s = 0; s < 64; s++) begin
      present({1'b0, {(SUM_BITS-1){1'b1}}}, s, 4'(s), 1'b0);
      present({1'b1, {(SUM_BITS-1){1'b0}}}, s, 4'(s), 1'b1);
      present('1, s, 4'(s), 1'b0);
      present('0, s, 4'(s), 1'b0);
      present(SUM_BITS'(64'sd8388607) << (s % 36), s, 4'(s), 1'b0);
      present(SUM_BITS'(64'sd8388608) << (s % 36), s, 4'(s), 1'b0);
      present(SUM_BITS'(-64'sd8388608) << (s % 36), s, 4'(s), 1'b0);
      present(SUM_BITS'(-64'sd8388609) << (s % 36), s, 4'(s), 1'b0);
    end
    idle();

    // Random sums of random width, with gaps
    for (int i = 0; i < RANDOM; i++) begin
      sum = SUM_BITS'({$urandom, $urandom});
      sum = SUM_BITS'($signed(sum) >>> ($urandom % SUM_BITS));
      present(sum, $urandom % 64, 4'($urandom), 1'($urandom));
      if ($urandom % 5 == 0)
        idle();
    end
    repeat (4) idle();

    if (errors == 0 && checked > RANDOM) begin
      $display("PASS output stage arithmetic, %s (%0d results)", REVISION, checked);
      passed++;
    end else begin
      $display("FAIL output stage arithmetic, %s (%0d errors, %0d checked)", REVISION, errors, checked);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
