// ============================================================================
// conv_bus_crossing_hclk.sv : register access handshake, hclk half
// ============================================================================
module conv_bus_crossing_hclk (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB slave
  input  logic        access_start,
  input  logic [15:2] access_address,
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic        access_ready,
  output logic        access_done,
  output logic        access_abort,
  output logic [31:0] access_read_data,
  output logic        core_in_reset,

  // Held request to the core half
  output logic        request,
  output logic [15:2] held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,

  // From the core half, clk domain
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic        core_reset_n,
  input  logic [31:0] held_read_data
);

  logic acknowledge_sync;
  logic core_ready_sync;
  logic core_running_sync;
  logic start_pending;

  // Synchronizers from the clk domain
  conv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  conv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  conv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_running_sync)
  );

  assign core_in_reset = ~core_running_sync;

  // Held request, no reset
  always_ff @(posedge hclk) begin
    if (access_start) begin
      held_address    <= access_address;
      held_write      <= access_write;
      held_write_data <= access_write_data;
    end
  end

  // Four-phase request
  // A new request waits for the acknowledge of the last one to fall and for
  // the core half to be out of reset and to have seen the request low. The
  // core half drops core_ready when it is reset, so a request that it will
  // never answer ends as an abort.
  //
  // The request rises one edge after the held data are taken. rst_n falls
  // one edge after hresetn, so a write whose data phase hresetn cut is
  // cleared here before it starts, and never with the data of a master in
  // reset.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      request       <= 1'b0;
      access_done   <= 1'b0;
      access_abort  <= 1'b0;
    end else begin
      start_pending <= access_start;
      access_done   <= request & acknowledge_sync;
      access_abort  <= request & ~acknowledge_sync & ~core_ready_sync;
      if (start_pending)
        request <= 1'b1;
      else if (acknowledge_sync || !core_ready_sync)
        request <= 1'b0;
    end
  end

  assign access_ready = ~start_pending & ~request & ~access_done & ~access_abort
                      & ~acknowledge_sync & core_ready_sync;

  // Response capture
  always_ff @(posedge hclk) begin
    if (!rst_n)
      access_read_data <= '0;
    else if (request && acknowledge_sync)
      access_read_data <= held_read_data;
  end

endmodule
