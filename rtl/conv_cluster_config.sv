// ============================================================================
// conv_cluster_config.sv : cluster coefficient and history access port
// ============================================================================
module conv_cluster_config
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Port from the top
  input  logic                    cfg_req,
  input  logic [1:0]              cfg_op,
  input  logic [CHANNEL_BITS-1:0] cfg_channel,
  input  logic [TAP_BITS-1:0]     cfg_tap,
  input  logic [COEF_BITS-1:0]    cfg_wdata,
  output logic                    cfg_ack,
  output logic [COEF_BITS-1:0]    cfg_rdata,
  output logic                    cfg_clearing,

  // Operation to the scheduler
  output logic                    coef_request,
  output logic                    coef_update,
  output logic                    clear_request,
  output logic [CHANNEL_BITS-1:0] op_channel,
  output logic [TAP_BITS-1:0]     op_tap,
  output logic [COEF_BITS-1:0]    op_wdata,
  input  logic                    coef_done,
  input  logic                    clear_done,
  input  logic                    init_active,

  // Coefficient bank read data
  input  logic [1:0][127:0]       coef_rdata
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // The operation fields are stable while cfg_req is high, so the scheduler
  // uses these registers directly.
  logic       req_in;
  logic [1:0] op_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_in <= 1'b0;
    else
      req_in <= cfg_req;
  end

  always_ff @(posedge clk) begin
    op_in      <= cfg_op;
    op_channel <= cfg_channel;
    op_tap     <= cfg_tap;
    op_wdata   <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Operation state
  // --------------------------------------------------------------------------
  // A request is taken only after cfg_req has been seen low since the last
  // acknowledge, because cfg_req stays high for a few cycles after cfg_ack.
  logic       armed;
  logic       busy;
  logic [1:0] busy_op;
  logic       finish;

  always_comb begin
    case (busy_op)
      CFG_READ,
      CFG_WRITE: finish = coef_done;
      CFG_CLEAR: finish = clear_done;
      default:   finish = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b1;
      busy    <= 1'b0;
      busy_op <= CFG_READ;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= busy && finish;
      if (busy && finish) begin
        busy  <= 1'b0;
        armed <= 1'b0;
      end else if (!busy && req_in && armed) begin
        busy    <= 1'b1;
        busy_op <= op_in;
      end else if (!req_in) begin
        armed <= 1'b1;
      end
    end
  end

  assign coef_request  = busy && ((busy_op == CFG_READ) || (busy_op == CFG_WRITE));
  assign coef_update   = (busy_op == CFG_WRITE);
  assign clear_request = busy && (busy_op == CFG_CLEAR);

  // --------------------------------------------------------------------------
  // Read data and status
  // --------------------------------------------------------------------------
  logic [127:0] coef_word;

  assign coef_word = coef_rdata[op_tap[2]];

  always_ff @(posedge clk) begin
    if (coef_done && (busy_op == CFG_READ))
      cfg_rdata <= coef_word[32*op_tap[1:0] +: COEF_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_clearing <= 1'b1;
    else
      cfg_clearing <= init_active || clear_request;
  end

endmodule
