// ============================================================================
// conv_mac_lane.sv : 24x24 multiply-accumulate lane
// ============================================================================
module conv_mac_lane
  import conv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Operands of the window registers, the coefficient as radix-4 digits
  input  logic                   operand_valid,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [COEF_BITS/2-1:0] digit_sign,
  input  logic [COEF_BITS/2-1:0] digit_one,
  input  logic [COEF_BITS/2-1:0] digit_two,
  input  logic                   clear,
  input  logic                   last,

  // Accumulator at the last tap of a pass, held until the next one
  output logic [ACC_BITS-1:0]    result
);

  localparam int DIGITS       = COEF_BITS / 2;
  localparam int HALF         = DIGITS / 2;
  localparam int ROW_BITS     = SAMPLE_BITS + 2;
  localparam int HALF_BITS    = SAMPLE_BITS + 2 * HALF + 1;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS;

  // --------------------------------------------------------------------------
  // Stage flags
  // --------------------------------------------------------------------------
  logic multiply_valid;
  logic multiply_clear;
  logic multiply_last;
  logic product_valid;
  logic product_clear;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_clear <= 1'b0;
      multiply_last  <= 1'b0;
      product_valid  <= 1'b0;
      product_clear  <= 1'b0;
      product_last   <= 1'b0;
    end else begin
      multiply_valid <= operand_valid;
      multiply_clear <= operand_valid && clear;
      multiply_last  <= operand_valid && last;
      product_valid  <= multiply_valid;
      product_clear  <= multiply_clear;
      product_last   <= multiply_last;
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // A row is 0, 1 or 2 times the sample, inverted for a negative digit. The
  // +1 that completes the negation enters as a separate bit of the sum. The
  // lower and the upper six rows are summed and registered apart.
  logic                             multiply_clk;
  logic [ROW_BITS-1:0]              sample_wide;
  logic [DIGITS-1:0][ROW_BITS-1:0]  row;
  logic [1:0][HALF_BITS-1:0]        round_bits;
  logic [1:0][HALF_BITS-1:0]        half_sum;
  logic [1:0][HALF_BITS-1:0]        half_product;

  conv_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  assign sample_wide = ROW_BITS'($signed(sample));

  always_comb begin
    for (int d = 0; d < DIGITS; d++) begin
      logic [ROW_BITS-1:0] magnitude;

      magnitude = ({ROW_BITS{digit_one[d]}} & sample_wide)
                | ({ROW_BITS{digit_two[d]}} & (sample_wide <<< 1));
      row[d]    = magnitude ^ {ROW_BITS{digit_sign[d]}};
    end
    for (int h = 0; h < 2; h++) begin
      round_bits[h] = '0;
      half_sum[h]   = '0;
      for (int d = 0; d < HALF; d++) begin
        round_bits[h][2*d] = digit_sign[h*HALF+d];
        half_sum[h]        = half_sum[h] + (HALF_BITS'($signed(row[h*HALF+d])) <<< (2 * d));
      end
      half_sum[h] = half_sum[h] + round_bits[h];
    end
  end

  always_ff @(posedge multiply_clk) begin
    half_product <= half_sum;
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------
  logic                           product_clk;
  logic signed [PRODUCT_BITS-1:0] product;

  conv_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= (PRODUCT_BITS'($signed(half_product[1])) <<< (2 * HALF))
             + PRODUCT_BITS'($signed(half_product[0]));
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  // The first tap of a pass in this lane replaces the feedback operand by
  // zero, so the clear costs no extra adder.
  logic                accumulate_clk;
  logic                capture_clk;
  logic [ACC_BITS-1:0] accumulator;
  logic [ACC_BITS-1:0] feedback;
  logic [ACC_BITS-1:0] sum;

  conv_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  conv_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (product_last),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  assign feedback = product_clear ? '0 : accumulator;
  assign sum      = feedback + ACC_BITS'(product);

  always_ff @(posedge accumulate_clk) begin
    accumulator <= sum;
  end

  always_ff @(posedge capture_clk) begin
    result <= sum;
  end

endmodule
