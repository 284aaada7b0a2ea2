// ============================================================================
// conv_output_stage.sv : shift, saturate and east result register
// ============================================================================
module conv_output_stage
  import conv_pkg::*;
#(
  parameter int SUM_BITS = ACC_BITS + 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Head entry of the result queue
  input  logic                    head_valid,
  input  logic [CHANNEL_BITS-1:0] head_channel,
  input  logic [SUM_BITS-1:0]     head_sum,
  input  logic                    head_underrun,
  input  logic [5:0]              shift,

  // Status
  output logic                    underrun_event,
  output logic                    saturate_valid,
  output logic [CHANNEL_BITS-1:0] saturate_channel,

  // Result port
  output logic                    result_valid,
  output logic [CHANNEL_BITS-1:0] result_channel,
  output logic [SAMPLE_BITS-1:0]  result_data
);

  localparam logic [SAMPLE_BITS-1:0] MAX_VALUE = {1'b0, {(SAMPLE_BITS-1){1'b1}}};
  localparam logic [SAMPLE_BITS-1:0] MIN_VALUE = {1'b1, {(SAMPLE_BITS-1){1'b0}}};

  logic [SUM_BITS-1:0]          shifted;
  logic [SUM_BITS-SAMPLE_BITS:0] upper;

  logic                    shift_valid;
  logic [CHANNEL_BITS-1:0] shift_channel;
  logic [SAMPLE_BITS-1:0]  shift_value;
  logic                    shift_positive;
  logic                    shift_negative;

  logic [SAMPLE_BITS-1:0]  saturate_value;

  // Shift stage
  // Overflow is decided here from the bits above the result, so the saturate
  // stage keeps its slack for the rounding of revision B.
  assign shifted = $signed(head_sum) >>> shift;
  assign upper   = shifted[SUM_BITS-1:SAMPLE_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid    <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      shift_valid    <= head_valid;
      underrun_event <= head_valid & head_underrun;
    end
  end

  always_ff @(posedge clk) begin
    shift_channel  <= head_channel;
    shift_value    <= shifted[SAMPLE_BITS-1:0];
    shift_positive <= ~upper[SUM_BITS-SAMPLE_BITS] & (|upper);
    shift_negative <= upper[SUM_BITS-SAMPLE_BITS] & ~(&upper);
  end

  // Saturate stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      saturate_valid <= 1'b0;
    else
      saturate_valid <= shift_valid;
  end

  always_ff @(posedge clk) begin
    saturate_channel <= shift_channel;
    if (shift_positive)
      saturate_value <= MAX_VALUE;
    else if (shift_negative)
      saturate_value <= MIN_VALUE;
    else
      saturate_value <= shift_value;
  end

  // Result register, zero between results
  always_ff @(posedge clk) begin
    if (!rst_n || !saturate_valid) begin
      result_valid   <= 1'b0;
      result_channel <= '0;
      result_data    <= '0;
    end else begin
      result_valid   <= 1'b1;
      result_channel <= saturate_channel;
      result_data    <= saturate_value;
    end
  end

endmodule
