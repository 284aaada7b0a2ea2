// ============================================================================
// conv_ahb_slave.sv : AHB-Lite slave protocol on hclk
// ============================================================================
module conv_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:2] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Bus crossing
  input  logic        access_ready,
  input  logic        access_done,
  input  logic        access_abort,
  input  logic        core_in_reset,
  output logic        access_start,
  output logic [15:2] access_address,
  output logic        access_write
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_ACCESS,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t state;
  logic         phase_valid;
  logic         phase_fresh;
  logic         phase_fresh_late;
  logic [2:0]   phase_size;
  logic         phase_open;
  logic         response_done;
  logic         response_error;
  logic         refuse;

  // Address phase capture
  // These flops have no reset because HTRANS is IDLE while hresetn is low, so
  // a transfer whose address phase comes in the two cycles after hresetn
  // rises, while rst_n is still low, is kept. phase_fresh marks such an
  // address phase and holds its data phase for two cycles, until rst_n is
  // high. A data phase that began before the reset is not marked, so it is
  // cleared at the second edge after hresetn falls.
  always_ff @(posedge hclk) begin
    phase_fresh      <= ahb_hready & ahb_hsel & ahb_transfer & ~rst_n;
    phase_fresh_late <= phase_fresh;
    phase_valid      <= (ahb_hready & ahb_hsel & ahb_transfer)
                      | (~ahb_hready & phase_valid & (rst_n | phase_fresh | phase_fresh_late));
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready && ahb_hsel && ahb_transfer) begin
      access_address <= ahb_haddr;
      access_write   <= ahb_hwrite;
      phase_size     <= ahb_hsize;
    end
  end

  // Data phase
  assign phase_open   = phase_valid & ~response_done;
  assign refuse       = (phase_size != SIZE_WORD) | core_in_reset;
  assign access_start = (state == SLAVE_IDLE) & phase_open & ~refuse & access_ready;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state          <= SLAVE_IDLE;
      response_done  <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_done <= 1'b0;
      case (state)
        SLAVE_IDLE: begin
          response_error <= 1'b0;
          if (phase_open && refuse) begin
            response_error <= 1'b1;
            state          <= SLAVE_ERROR;
          end else if (access_start) begin
            state <= SLAVE_ACCESS;
          end
        end
        SLAVE_ACCESS: begin
          if (access_done) begin
            response_done <= 1'b1;
            state         <= SLAVE_IDLE;
          end else if (access_abort) begin
            response_error <= 1'b1;
            state          <= SLAVE_ERROR;
          end
        end
        default: begin
          response_done <= 1'b1;
          state         <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // Two-cycle ERROR response, then OKAY or ERROR with HREADYOUT high
  assign ahb_hreadyout = ~phase_valid | response_done;
  assign ahb_hresp     = response_error;

endmodule
