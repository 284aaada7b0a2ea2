// ============================================================================
// conv_tail_cmac.sv : complex multiply-accumulate over partitions
// ============================================================================
module conv_tail_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // One job's pass over bins 0..512
  input  logic        start,
  input  logic [7:0]  partitions,

  // Operand streams
  input  logic        x_valid,
  input  logic [63:0] x_data,
  input  logic        h_valid,
  input  logic [63:0] h_data,
  output logic        pop,
  output logic        pop_last,

  // Scaled spectrum
  input  logic        y_space,
  output logic        y_valid,
  output logic [63:0] y_data,

  // Rate of the last completed pass
  output logic [23:0] cmac_cycles,
  output logic [23:0] cmac_count
);

  // ==========================================================================
  // Issue control
  // ==========================================================================
  logic       active;
  logic [7:0] partition;
  logic [9:0] bin;
  logic       issue_first;
  logic       issue_last;
  logic       issue_final;

  assign pop         = active && x_valid && h_valid && y_space;
  assign issue_first = (partition == 8'd0);
  assign issue_last  = (partition == partitions - 8'd1);
  assign issue_final = issue_last && (bin == 10'd512);
  assign pop_last    = pop && issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      partition <= '0;
      bin       <= '0;
    end else if (start) begin
      active    <= 1'b1;
      partition <= '0;
      bin       <= '0;
    end else if (pop) begin
      if (issue_last) begin
        partition <= '0;
        bin       <= bin + 10'd1;
      end else begin
        partition <= partition + 8'd1;
      end
      if (issue_final)
        active <= 1'b0;
    end
  end

  // ==========================================================================
  // Rate counters
  // ==========================================================================
  logic        counting;
  logic [23:0] cycles;
  logic [23:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      cycles      <= '0;
      count       <= '0;
      cmac_cycles <= '0;
      cmac_count  <= '0;
    end else begin
      if (start) begin
        counting <= 1'b0;
        cycles   <= '0;
        count    <= '0;
      end else if (pop && issue_final) begin
        counting    <= 1'b0;
        cmac_cycles <= cycles + 24'd1;
        cmac_count  <= count + 24'd1;
      end else if (pop || counting) begin
        counting <= 1'b1;
        cycles   <= cycles + 24'd1;
        count    <= count + {23'd0, pop};
      end
    end
  end

  // ==========================================================================
  // Pipeline valid and bin flags
  // ==========================================================================
  logic [4:0] stage_valid;
  logic [3:0] stage_first;
  logic [4:0] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      y_valid     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], pop};
      y_valid     <= stage_valid[4] && stage_last[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[2:0], issue_first};
    stage_last  <= {stage_last[3:0], issue_last};
  end

  // ==========================================================================
  // Stage 0: operands
  // ==========================================================================
  logic               operand_clk;
  logic signed [31:0] x_real;
  logic signed [31:0] x_imag;
  logic signed [31:0] h_real;
  logic signed [31:0] h_imag;

  conv_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_real <= x_data[31:0];
    x_imag <= x_data[63:32];
    h_real <= h_data[31:0];
    h_imag <= h_data[63:32];
  end

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================
  // Each 32x32 product is split on the filter operand into a signed upper and
  // an unsigned lower half: two 32x17 products, added in the next stage.
  function automatic logic signed [16:0] half_of(input logic [31:0] value, input int index);
    if (index == 0)
      half_of = {value[31], value[31:16]};
    else
      half_of = {1'b0, value[15:0]};
  endfunction

  logic               part_clk;
  logic signed [48:0] rr_part [2];
  logic signed [48:0] ii_part [2];
  logic signed [48:0] ri_part [2];
  logic signed [48:0] ir_part [2];

  conv_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int b = 0; b < 2; b++) begin
      rr_part[b] <= x_real * half_of(h_real, b);
      ii_part[b] <= x_imag * half_of(h_imag, b);
      ri_part[b] <= x_real * half_of(h_imag, b);
      ir_part[b] <= x_imag * half_of(h_real, b);
    end
  end

  // ==========================================================================
  // Stage 2: real products
  // ==========================================================================
  function automatic logic signed [63:0] product_of(input logic signed [48:0] parts [2]);
    product_of = (64'(parts[0]) <<< 16) + 64'(parts[1]);
  endfunction

  logic               product_clk;
  logic signed [63:0] rr;
  logic signed [63:0] ii;
  logic signed [63:0] ri;
  logic signed [63:0] ir;

  conv_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    rr <= product_of(rr_part);
    ii <= product_of(ii_part);
    ri <= product_of(ri_part);
    ir <= product_of(ir_part);
  end

  // ==========================================================================
  // Stage 3: complex product
  // ==========================================================================
  // The first product of a bin carries 2^15, the rounding constant of the
  // scaling in stage 5.
  localparam logic signed [64:0] ROUNDING = 65'sd32768;

  logic               sum_clk;
  logic signed [64:0] product_real;
  logic signed [64:0] product_imag;
  logic signed [64:0] rounding;

  assign rounding = stage_first[2] ? ROUNDING : 65'sd0;

  conv_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product_real <= 65'(rr) - 65'(ii) + rounding;
    product_imag <= 65'(ri) + 65'(ir) + rounding;
  end

  // ==========================================================================
  // Stage 4: accumulate
  // ==========================================================================
  // Bin-boundary clear on the feedback operand
  logic               accumulate_clk;
  logic signed [71:0] accumulator_real;
  logic signed [71:0] accumulator_imag;
  logic signed [71:0] feedback_real;
  logic signed [71:0] feedback_imag;

  assign feedback_real = stage_first[3] ? 72'sd0 : accumulator_real;
  assign feedback_imag = stage_first[3] ? 72'sd0 : accumulator_imag;

  conv_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_real <= feedback_real + 72'(product_real);
    accumulator_imag <= feedback_imag + 72'(product_imag);
  end

  // ==========================================================================
  // Stage 5: scale and saturate
  // ==========================================================================
  logic        result_clk;
  logic [31:0] y_real;
  logic [31:0] y_imag;

  function automatic logic [31:0] saturate(input logic [55:0] value);
    if ((value[55:31] == {25{1'b0}}) || (value[55:31] == {25{1'b1}}))
      saturate = value[31:0];
    else if (value[55])
      saturate = 32'h8000_0000;
    else
      saturate = 32'h7FFF_FFFF;
  endfunction

  conv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[4] && stage_last[4]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    y_real <= saturate(accumulator_real[71:16]);
    y_imag <= saturate(accumulator_imag[71:16]);
  end

  assign y_data = {y_imag, y_real};

endmodule
