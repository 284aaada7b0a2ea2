// ============================================================================
// conv_tail_cmac.sv : complex multiply-accumulate over partitions
// ============================================================================
module conv_tail_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // One job's pass over bins 0..512: P steps per bin, of which the first
  // used ones take delay-line spectra
  input  logic        start,
  input  logic [7:0]  partitions,
  input  logic [7:0]  used,
  input  logic [7:0]  slot,
  output logic        active,

  // Delay-line entries, read from the prefetch buffer by position
  input  logic [7:0]  x_origin,
  input  logic [1:0]  x_written,
  output logic        x_read,
  output logic [7:0]  x_address,
  output logic [7:0]  x_release,
  input  logic [63:0] x_data,

  // Filter entries in order, with the data in the cycle after the pop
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
  // Ring slots run backwards in time, so partition p of a bin sits at
  // offset (slot + p - 1) mod P from the start of the bin in the delay
  // stream. The stream arrives in offset order, and entries are freed in
  // that order: those below the slot only when they are used, the rest at
  // the end of the bin.
  logic [7:0] step;
  logic [7:0] steps_left;
  logic [7:0] offset;
  logic [7:0] to_wrap;
  logic [9:0] bin;
  logic       behind;
  logic [7:0] bin_position;
  logic [7:0] next_first;
  logic [8:0] available;
  logic       present;
  logic       issue_first;
  logic       issue_last;
  logic       issue_final;
  logic       issue_used;

  logic [7:0] last_step;
  logic [7:0] bin_size;
  logic [7:0] first_offset;
  logic [7:0] first_to_wrap;
  logic [7:0] lump;
  logic       slot_zero;
  logic [7:0] last_used;

  assign present     = ({1'b0, offset} < available);
  assign pop         = active && present && h_valid && y_space;
  assign issue_first = (step == 8'd0);
  assign issue_last  = (steps_left == 8'd0);
  assign issue_final = issue_last && (bin == 10'd512);
  assign issue_used  = (step <= last_used);
  assign pop_last    = pop && issue_last;
  assign x_read      = pop;
  assign x_release   = !pop ? 8'd0 : ({7'd0, behind} + (issue_last ? lump : 8'd0));

  // Job constants
  always_ff @(posedge clk) begin
    if (start) begin
      last_step     <= partitions - 8'd1;
      bin_size      <= partitions;
      first_offset  <= slot;
      first_to_wrap <= partitions - 8'd1 - slot;
      lump          <= (slot == 8'd0) ? 8'd0 : (partitions - slot);
      slot_zero     <= (slot == 8'd0);
      last_used     <= used - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      available <= '0;
    end else if (start) begin
      active    <= 1'b1;
      available <= '0;
    end else begin
      available <= available + {7'd0, x_written} - ((pop && issue_last) ? {1'b0, bin_size} : 9'd0);
      if (pop && issue_final)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step         <= '0;
      steps_left   <= partitions - 8'd1;
      offset       <= slot;
      to_wrap      <= partitions - 8'd1 - slot;
      bin          <= '0;
      behind       <= (slot == 8'd0);
      bin_position <= x_origin;
      x_address    <= x_origin + slot;
      next_first   <= x_origin + partitions + slot;
    end else if (pop) begin
      if (issue_last) begin
        step         <= '0;
        steps_left   <= last_step;
        offset       <= first_offset;
        to_wrap      <= first_to_wrap;
        bin          <= bin + 10'd1;
        behind       <= slot_zero;
        bin_position <= bin_position + bin_size;
        x_address    <= next_first;
        next_first   <= next_first + bin_size;
      end else if (to_wrap == 8'd0) begin
        step       <= step + 8'd1;
        steps_left <= steps_left - 8'd1;
        offset     <= '0;
        to_wrap    <= last_step;
        behind     <= 1'b1;
        x_address  <= bin_position;
      end else begin
        step       <= step + 8'd1;
        steps_left <= steps_left - 8'd1;
        offset     <= offset + 8'd1;
        to_wrap    <= to_wrap - 8'd1;
        x_address  <= x_address + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Rate counters
  // ==========================================================================
  // Steps past the used partitions are not CMACs. The pass runs from the
  // first to the last used step.
  logic        counting;
  logic        counted;
  logic        counted_last;
  logic [23:0] cycles;
  logic [23:0] count;

  assign counted      = pop && issue_used;
  assign counted_last = counted && (step == last_used) && (bin == 10'd512);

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
      end else if (counted_last) begin
        counting    <= 1'b0;
        cmac_cycles <= cycles + 24'd1;
        cmac_count  <= count + 24'd1;
      end else if (counted || counting) begin
        counting <= 1'b1;
        cycles   <= cycles + 24'd1;
        count    <= count + {23'd0, counted};
      end
    end
  end

  // ==========================================================================
  // Pipeline valid and bin flags
  // ==========================================================================
  logic [5:0] stage_valid;
  logic [4:0] stage_first;
  logic [5:0] stage_last;
  logic       read_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      y_valid     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], pop};
      y_valid     <= stage_valid[5] && stage_last[5];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3:0], issue_first};
    stage_last  <= {stage_last[4:0], issue_last};
    read_used   <= issue_used;
  end

  // ==========================================================================
  // Stage 1: operands, read from both buffers at the pop
  // ==========================================================================
  // Unused steps take a zero delay-line operand, because their ring slots
  // hold older spectra or were never written.
  logic               operand_clk;
  logic signed [31:0] x_real;
  logic signed [31:0] x_imag;
  logic signed [31:0] h_real;
  logic signed [31:0] h_imag;

  conv_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_real <= read_used ? x_data[31:0] : 32'd0;
    x_imag <= read_used ? x_data[63:32] : 32'd0;
    h_real <= h_data[31:0];
    h_imag <= h_data[63:32];
  end

  // ==========================================================================
  // Stage 2: partial products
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
    .enable      (stage_valid[1]),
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
  // Stage 3: real products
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
    .enable      (stage_valid[2]),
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
  // Stage 4: complex product
  // ==========================================================================
  // The first product of a bin carries 2^15, the rounding constant of the
  // scaling in stage 6.
  localparam logic signed [64:0] ROUNDING = 65'sd32768;

  logic               sum_clk;
  logic signed [64:0] product_real;
  logic signed [64:0] product_imag;
  logic signed [64:0] rounding;

  assign rounding = stage_first[3] ? ROUNDING : 65'sd0;

  conv_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product_real <= 65'(rr) - 65'(ii) + rounding;
    product_imag <= 65'(ri) + 65'(ir) + rounding;
  end

  // ==========================================================================
  // Stage 5: accumulate
  // ==========================================================================
  // Bin-boundary clear on the feedback operand
  logic               accumulate_clk;
  logic signed [71:0] accumulator_real;
  logic signed [71:0] accumulator_imag;
  logic signed [71:0] feedback_real;
  logic signed [71:0] feedback_imag;

  assign feedback_real = stage_first[4] ? 72'sd0 : accumulator_real;
  assign feedback_imag = stage_first[4] ? 72'sd0 : accumulator_imag;

  conv_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_real <= feedback_real + 72'(product_real);
    accumulator_imag <= feedback_imag + 72'(product_imag);
  end

  // ==========================================================================
  // Stage 6: scale and saturate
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
    .enable      (stage_valid[5] && stage_last[5]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    y_real <= saturate(accumulator_real[71:16]);
    y_imag <= saturate(accumulator_imag[71:16]);
  end

  assign y_data = {y_imag, y_real};

endmodule
