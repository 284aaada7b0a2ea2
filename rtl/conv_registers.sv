// ============================================================================
// conv_registers.sv : control and status registers, clk domain
// ============================================================================
module conv_registers
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Access from the bus crossing
  input  logic                    register_request,
  input  logic [15:2]             register_address,
  input  logic                    register_write,
  input  logic [31:0]             register_write_data,
  output logic                    register_busy,
  output logic                    register_done,
  output logic [31:0]             register_read_data,

  // Coefficient access through the channel control
  output logic                    coef_request,
  output logic                    coef_write,
  output logic [1:0]              coef_cluster,
  output logic [CHANNEL_BITS-1:0] coef_channel,
  output logic [TAP_BITS-1:0]     coef_tap,
  output logic [COEF_BITS-1:0]    coef_write_data,
  input  logic                    coef_done,
  input  logic [COEF_BITS-1:0]    coef_read_data,

  // Events and status
  input  logic                    drop_event,
  input  logic                    underrun_event,
  input  logic                    clearing,
  input  logic                    pass_active,
  input  logic                    axi_error,
  input  logic                    tail_idle,
  input  logic [23:0]             cmac_cycles,
  input  logic [23:0]             cmac_count,

  // Configuration
  output logic [CHANNELS-1:0]     enable,
  output logic [5:0]              shift,
  output logic [7:0]              partitions,
  output logic [39:0]             dram_base
);

  // Register map, byte offsets
  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_ENABLE         = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT          = 16'h0008;
  localparam logic [15:0] ADDRESS_PARTITIONS     = 16'h000C;
  localparam logic [15:0] ADDRESS_DRAM_BASE_LO   = 16'h0010;
  localparam logic [15:0] ADDRESS_DRAM_BASE_HI   = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0018;
  localparam logic [15:0] ADDRESS_DROP_COUNT     = 16'h001C;
  localparam logic [15:0] ADDRESS_UNDERRUN_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_HEAD_CYCLES    = 16'h0024;
  localparam logic [15:0] ADDRESS_CMAC_CYCLES    = 16'h0028;
  localparam logic [15:0] ADDRESS_CMAC_COUNT     = 16'h002C;

  localparam logic [31:0] ID_VALUE         = 32'h434F_4E56;
  localparam logic [5:0]  SHIFT_RESET      = 6'd23;
  localparam logic [31:0] PARTITIONS_LIMIT = 32'(MAX_PARTITIONS);

  logic [15:0] word_address;
  logic        is_coef;
  logic        write_strobe;
  logic [31:0] read_value;

  logic [5:0]  dram_base_low;
  logic [7:0]  dram_base_high;
  logic        status_underrun;
  logic        status_axi_error;
  logic [31:0] drop_count;
  logic [31:0] underrun_count;
  logic [15:0] head_run;
  logic [15:0] head_cycles;

  logic        drop_seen;
  logic        pass_seen;
  logic        axi_error_seen;
  logic [23:0] cmac_cycles_seen;
  logic [23:0] cmac_count_seen;

  // Inputs from far away, registered here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen      <= 1'b0;
      pass_seen      <= 1'b0;
      axi_error_seen <= 1'b0;
    end else begin
      drop_seen      <= drop_event;
      pass_seen      <= pass_active;
      axi_error_seen <= axi_error;
    end
  end

  always_ff @(posedge clk) begin
    cmac_cycles_seen <= cmac_cycles;
    cmac_count_seen  <= cmac_count;
  end

  // Access decode
  assign word_address = {register_address, 2'b00};
  assign is_coef      = register_address[15];
  assign write_strobe = register_request & register_write & ~is_coef;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable         <= '0;
      shift          <= SHIFT_RESET;
      partitions     <= '0;
      dram_base_low  <= '0;
      dram_base_high <= '0;
    end else if (write_strobe) begin
      case (word_address)
        ADDRESS_ENABLE:
          enable <= register_write_data[CHANNELS-1:0];
        ADDRESS_SHIFT:
          shift <= register_write_data[5:0];
        ADDRESS_PARTITIONS:
          if (register_write_data > PARTITIONS_LIMIT)
            partitions <= PARTITIONS_LIMIT[7:0];
          else
            partitions <= register_write_data[7:0];
        ADDRESS_DRAM_BASE_LO:
          dram_base_low <= register_write_data[31:26];
        ADDRESS_DRAM_BASE_HI:
          dram_base_high <= register_write_data[7:0];
        default: ;
      endcase
    end
  end

  assign dram_base = {dram_base_high, dram_base_low, 26'd0};

  // Sticky status bits, a new event wins over a clearing write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_underrun  <= 1'b0;
      status_axi_error <= 1'b0;
    end else begin
      if (underrun_event)
        status_underrun <= 1'b1;
      else if (write_strobe && word_address == ADDRESS_STATUS && register_write_data[0])
        status_underrun <= 1'b0;

      if (axi_error_seen)
        status_axi_error <= 1'b1;
      else if (write_strobe && word_address == ADDRESS_STATUS && register_write_data[1])
        status_axi_error <= 1'b0;
    end
  end

  // Saturating event counters, cleared by any write
  always_ff @(posedge clk) begin
    if (!rst_n || (write_strobe && word_address == ADDRESS_DROP_COUNT))
      drop_count <= '0;
    else if (drop_seen && drop_count != '1)
      drop_count <= drop_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_strobe && word_address == ADDRESS_UNDERRUN_COUNT))
      underrun_count <= '0;
    else if (underrun_event && underrun_count != '1)
      underrun_count <= underrun_count + 1'b1;
  end

  // Longest run of cluster C0 pass cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !pass_seen)
      head_run <= '0;
    else if (head_run != '1)
      head_run <= head_run + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_strobe && word_address == ADDRESS_HEAD_CYCLES))
      head_cycles <= '0;
    else if (pass_seen && head_run != '1 && head_run >= head_cycles)
      head_cycles <= head_run + 1'b1;
  end

  // Read data
  always_comb begin
    case (word_address)
      ADDRESS_ID:             read_value = ID_VALUE;
      ADDRESS_ENABLE:         read_value = 32'(enable);
      ADDRESS_SHIFT:          read_value = 32'(shift);
      ADDRESS_PARTITIONS:     read_value = 32'(partitions);
      ADDRESS_DRAM_BASE_LO:   read_value = {dram_base_low, 26'd0};
      ADDRESS_DRAM_BASE_HI:   read_value = 32'(dram_base_high);
      ADDRESS_STATUS:         read_value = {28'd0, tail_idle, clearing, status_axi_error, status_underrun};
      ADDRESS_DROP_COUNT:     read_value = drop_count;
      ADDRESS_UNDERRUN_COUNT: read_value = underrun_count;
      ADDRESS_HEAD_CYCLES:    read_value = 32'(head_cycles);
      ADDRESS_CMAC_CYCLES:    read_value = 32'(cmac_cycles_seen);
      ADDRESS_CMAC_COUNT:     read_value = 32'(cmac_count_seen);
      default:                read_value = '0;
    endcase
  end

  // Access completion
  // A register access ends one cycle after the request. A coefficient access
  // holds coef_request until the cluster has answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_done <= 1'b0;
      coef_request  <= 1'b0;
    end else begin
      register_done <= (register_request & ~is_coef) | coef_done;
      if (register_request && is_coef)
        coef_request <= 1'b1;
      else if (coef_done)
        coef_request <= 1'b0;
    end
  end

  assign register_busy = coef_request;

  always_ff @(posedge clk) begin
    if (register_request && !is_coef)
      register_read_data <= read_value;
    else if (coef_done)
      register_read_data <= {{(32-COEF_BITS){coef_read_data[COEF_BITS-1]}}, coef_read_data};
  end

  always_ff @(posedge clk) begin
    if (register_request && is_coef) begin
      coef_write      <= register_write;
      coef_cluster    <= register_address[14:13];
      coef_channel    <= register_address[12:9];
      coef_tap        <= register_address[8:2];
      coef_write_data <= register_write_data[COEF_BITS-1:0];
    end
  end

endmodule
