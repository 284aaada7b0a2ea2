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

  // Revision A: floor, then saturate to 24 bits
  function automatic logic [SAMPLE_BITS-1:0] reference(input logic [SUM_BITS-1:0] sum,
                                                       input int                  s);
    longint value;
    value = longint'($signed(sum)) >>> s;
    if (value > 64'sd8388607)
      return 24'h7FFFFF;
    if (value < -64'sd8388608)
      return 24'h800000;
    return value[SAMPLE_BITS-1:0];
  endfunction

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

  always @(posedge clk) begin
    expect_valid    <= {expect_valid[1:0], head_valid};
    expect_underrun <= {expect_underrun[1:0], head_valid & head_underrun};
    expect_channel  <= {expect_channel[1:0], head_channel};
    expect_data     <= {expect_data[1:0], reference(head_sum, int'(shift))};
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (expect_valid[2]) begin
        checked++;
        if (!result_valid || result_channel != expect_channel[2] || result_data != expect_data[2]) begin
          $display("ERROR: got %b %h %h, expected %h %h", result_valid, result_channel,
                   result_data, expect_channel[2], expect_data[2]);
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
    present(SUM_BITS'(3 * (64'sd1 << 22)), 23, 4'd1, 1'b0);
    present(SUM_BITS'(64'sd1 << 22), 23, 4'd2, 1'b0);
    present(SUM_BITS'(-(64'sd1 << 22)), 23, 4'd3, 1'b0);
    present(SUM_BITS'(5 * (64'sd1 << 22)), 23, 4'd4, 1'b0);
    present(SUM_BITS'(64'sd1 << 47), 23, 4'd5, 1'b0);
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
      $display("PASS output stage arithmetic (%0d results)", checked);
      passed++;
    end else begin
      $display("FAIL output stage arithmetic (%0d errors, %0d checked)", errors, checked);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
