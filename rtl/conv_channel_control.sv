// ============================================================================
// conv_channel_control.sv : channel enable sequence and cluster access port
// ============================================================================
module conv_channel_control
  import conv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Registers
  input  logic [CHANNELS-1:0]                   enable,
  output logic [CHANNELS-1:0]                   active,
  output logic                                  clearing,

  // Channels with samples in flight, from the input stage
  input  logic [CHANNELS-1:0]                   channel_busy,

  // Coefficient access from the registers
  input  logic                                  coef_request,
  input  logic                                  coef_write,
  input  logic [1:0]                            coef_cluster,
  input  logic [CHANNEL_BITS-1:0]               coef_channel,
  input  logic [TAP_BITS-1:0]                   coef_tap,
  input  logic [COEF_BITS-1:0]                  coef_write_data,
  output logic                                  coef_done,
  output logic [COEF_BITS-1:0]                  coef_read_data,

  // Cluster configuration ports
  output logic [CLUSTERS-1:0]                   cfg_req,
  output logic [1:0]                            cfg_op,
  output logic [CHANNEL_BITS-1:0]               cfg_channel,
  output logic [TAP_BITS-1:0]                   cfg_tap,
  output logic [COEF_BITS-1:0]                  cfg_wdata,
  input  logic [CLUSTERS-1:0]                   cfg_ack,
  input  logic [CLUSTERS-1:0][COEF_BITS-1:0]    cfg_rdata,
  input  logic [CLUSTERS-1:0]                   cfg_clearing
);

  // Wait after a change before a status from far away is trusted. It covers
  // the path from the channel state to the input stage and on to the result
  // queue, and the cluster's delay in raising cfg_clearing.
  localparam int SETTLE_CYCLES = 8;
  localparam int SETTLE_BITS   = $clog2(SETTLE_CYCLES + 1);

  typedef enum logic [2:0] {
    SEQUENCE_RESET_SETTLE,
    SEQUENCE_RESET_WAIT,
    SEQUENCE_IDLE,
    SEQUENCE_SETTLE,
    SEQUENCE_DRAIN,
    SEQUENCE_CLEAR,
    SEQUENCE_CLEAR_SETTLE,
    SEQUENCE_CLEAR_WAIT
  } sequence_state_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_FINISH
  } port_state_t;

  sequence_state_t           sequence_state;
  logic [SETTLE_BITS-1:0]    settle;
  logic [CHANNELS-1:0]       enable_previous;
  logic [CHANNELS-1:0]       rise;
  logic [CHANNELS-1:0]       fall;
  logic [CHANNELS-1:0]       clear_needed;
  logic [CHANNEL_BITS-1:0]   next_channel;
  logic [CHANNEL_BITS-1:0]   sequence_channel;
  logic [CHANNELS-1:0]       busy_seen;
  logic [CHANNELS-1:0]       start_mask;
  logic [CHANNELS-1:0]       complete_mask;
  logic                      sequence_start;
  logic                      sequence_complete;

  port_state_t               port_state;
  logic                      port_clear;
  logic [CLUSTERS-1:0]       port_target;
  logic [CLUSTERS-1:0]       port_acked;
  logic [1:0]                port_cluster;
  logic                      clear_done;
  logic [CLUSTERS-1:0]       ack_seen;
  logic [CLUSTERS-1:0][COEF_BITS-1:0] rdata_seen;
  logic [CLUSTERS-1:0]       clearing_seen;
  logic                      clearing_any;

  // Status from far away, registered here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen      <= '0;
      clearing_seen <= '0;
      clearing_any  <= 1'b0;
    end else begin
      ack_seen      <= cfg_ack;
      clearing_seen <= cfg_clearing;
      clearing_any  <= |clearing_seen;
    end
  end

  always_ff @(posedge clk) begin
    rdata_seen <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_seen <= '0;
    else
      busy_seen <= channel_busy;
  end

  // Enable edges
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_previous <= '0;
    else
      enable_previous <= enable;
  end

  assign rise = enable & ~enable_previous;
  assign fall = ~enable & enable_previous;

  // Lowest channel that waits for its clear
  always_comb begin
    next_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (clear_needed[c])
        next_channel = CHANNEL_BITS'(c);
    end
  end

  assign sequence_start    = (sequence_state == SEQUENCE_IDLE) & (|clear_needed);
  assign sequence_complete = (sequence_state == SEQUENCE_CLEAR_WAIT) & ~clearing_any;
  assign start_mask        = (CHANNELS'(1) << next_channel) & {CHANNELS{sequence_start}};
  assign complete_mask     = (CHANNELS'(1) << sequence_channel) & {CHANNELS{sequence_complete}};

  // Enable sequence
  // A channel that is enabled waits until its samples in flight have left,
  // then has its history cleared in all four clusters, and only then becomes
  // active. Samples of the channel meanwhile are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_RESET_SETTLE;
      settle         <= SETTLE_BITS'(SETTLE_CYCLES);
      sequence_channel  <= '0;
    end else begin
      if (settle != '0)
        settle <= settle - 1'b1;
      case (sequence_state)
        SEQUENCE_RESET_SETTLE: begin
          if (settle == '0)
            sequence_state <= SEQUENCE_RESET_WAIT;
        end
        SEQUENCE_RESET_WAIT: begin
          if (!clearing_any)
            sequence_state <= SEQUENCE_IDLE;
        end
        SEQUENCE_IDLE: begin
          if (sequence_start) begin
            sequence_channel  <= next_channel;
            settle         <= SETTLE_BITS'(SETTLE_CYCLES);
            sequence_state <= SEQUENCE_SETTLE;
          end
        end
        SEQUENCE_SETTLE: begin
          if (settle == '0)
            sequence_state <= SEQUENCE_DRAIN;
        end
        SEQUENCE_DRAIN: begin
          if (!busy_seen[sequence_channel])
            sequence_state <= SEQUENCE_CLEAR;
        end
        SEQUENCE_CLEAR: begin
          if (clear_done) begin
            settle         <= SETTLE_BITS'(SETTLE_CYCLES);
            sequence_state <= SEQUENCE_CLEAR_SETTLE;
          end
        end
        SEQUENCE_CLEAR_SETTLE: begin
          if (settle == '0)
            sequence_state <= SEQUENCE_CLEAR_WAIT;
        end
        default: begin
          if (sequence_complete)
            sequence_state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  // Channel state
  // A rise of ENABLE in the cycle in which the sequence ends leaves the
  // channel inactive and queues another clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_needed <= '0;
      active       <= '0;
    end else begin
      clear_needed <= (clear_needed & ~complete_mask & ~fall) | rise;
      active       <= (active & ~fall & ~start_mask) | (complete_mask & enable & ~rise);
    end
  end

  assign clearing = (sequence_state != SEQUENCE_IDLE) | (|clear_needed);

  // Cluster access port
  // cfg_req falls on the cfg_ack pin itself, so the cluster never sees a
  // request in the cycle after its acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      cfg_req    <= '0;
      port_acked <= '0;
      coef_done  <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      coef_done  <= 1'b0;
      clear_done <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          port_acked <= '0;
          if (sequence_state == SEQUENCE_CLEAR) begin
            cfg_req    <= '1;
            port_state <= PORT_BUSY;
          end else if (coef_request) begin
            cfg_req    <= CLUSTERS'(1) << coef_cluster;
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          cfg_req    <= cfg_req & ~cfg_ack;
          port_acked <= port_acked | ack_seen;
          if (port_acked == port_target) begin
            coef_done  <= ~port_clear;
            clear_done <= port_clear;
            port_state <= PORT_FINISH;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Operation fields, held while a request is open
  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE) begin
      if (sequence_state == SEQUENCE_CLEAR) begin
        port_clear  <= 1'b1;
        port_target <= '1;
      end else if (coef_request) begin
        port_clear   <= 1'b0;
        port_target  <= CLUSTERS'(1) << coef_cluster;
        port_cluster <= coef_cluster;
      end
    end
  end

  // The cluster ports are reset, so that no unknown value reaches them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_op      <= CFG_READ;
      cfg_channel <= '0;
      cfg_tap     <= '0;
      cfg_wdata   <= '0;
    end else if (port_state == PORT_IDLE) begin
      if (sequence_state == SEQUENCE_CLEAR) begin
        cfg_op      <= CFG_CLEAR;
        cfg_channel <= sequence_channel;
      end else if (coef_request) begin
        cfg_op      <= coef_write ? CFG_WRITE : CFG_READ;
        cfg_channel <= coef_channel;
        cfg_tap     <= coef_tap;
        cfg_wdata   <= coef_write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_BUSY && !port_clear && ack_seen[port_cluster])
      coef_read_data <= rdata_seen[port_cluster];
  end

endmodule
