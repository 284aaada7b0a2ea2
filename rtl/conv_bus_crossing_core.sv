// ============================================================================
// conv_bus_crossing_core.sv : register access handshake, clk half
// ============================================================================
module conv_bus_crossing_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk_reset_n,

  // Held request from the hclk half
  input  logic        request,
  input  logic [15:2] held_address,
  input  logic        held_write,
  input  logic [31:0] held_write_data,

  // Answer to the hclk half
  output logic        acknowledge,
  output logic        ready,
  output logic [31:0] held_read_data,

  // Register block
  output logic        register_request,
  output logic [15:2] register_address,
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic        register_busy,
  input  logic        register_done,
  input  logic [31:0] register_read_data
);

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t state;
  logic        hclk_running;
  logic        crossing_reset_n;
  logic        request_sync;

  // Reset of this half
  // The hclk half's reset reaches this half through a synchronizer, so an
  // AHB reset alone aborts the access in progress here.
  conv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_hclk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_reset_n),
    .q     (hclk_running)
  );

  always_ff @(posedge clk) begin
    crossing_reset_n <= rst_n & hclk_running;
  end

  // Request synchronizer
  // It resets high, so a request is taken only after it has been seen low
  // following the reset.
  conv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (crossing_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  // Handshake
  // A register access left over from before a reset of this half finishes
  // in the register block, and a new one waits for register_busy to fall.
  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      state            <= CORE_WAIT_LOW;
      ready            <= 1'b0;
      acknowledge      <= 1'b0;
      register_request <= 1'b0;
    end else begin
      register_request <= 1'b0;
      case (state)
        CORE_WAIT_LOW: begin
          if (!request_sync) begin
            ready <= 1'b1;
            state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync && !register_busy) begin
            register_request <= 1'b1;
            state            <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (register_done) begin
            acknowledge <= 1'b1;
            state       <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request capture from the held buses, no reset
  always_ff @(posedge clk) begin
    if (state == CORE_IDLE && request_sync && !register_busy) begin
      register_address    <= held_address;
      register_write      <= held_write;
      register_write_data <= held_write_data;
    end
  end

  // Held answer, no reset
  always_ff @(posedge clk) begin
    if (state == CORE_BUSY && register_done)
      held_read_data <= register_read_data;
  end

endmodule
