// ============================================================================
// conv_input_stage.sv : sample acceptance, count tags and drop events
// ============================================================================
module conv_input_stage
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Sample input port
  input  logic                    sample_valid,
  input  logic [CHANNEL_BITS-1:0] sample_channel,
  input  logic [SAMPLE_BITS-1:0]  sample_data,

  // Channel state and result departures
  input  logic [CHANNELS-1:0]     channel_active,
  input  logic                    result_retire,
  input  logic [CHANNEL_BITS-1:0] retire_channel,

  // Accepted samples to cluster C0, the tail and the result queue
  output logic                    accept_valid,
  output logic [CHANNEL_BITS-1:0] accept_channel,
  output logic [COUNT_BITS-1:0]   accept_count,
  output logic [SAMPLE_BITS-1:0]  accept_data,
  output logic [CHANNELS-1:0]     tail_enable,
  output logic [CHANNELS-1:0]     channel_busy,
  output logic                    drop_event
);

  localparam int IN_FLIGHT_BITS = $clog2(IN_FLIGHT_MAX + 1);

  logic                      port_valid;
  logic [CHANNEL_BITS-1:0]   port_channel;
  logic [SAMPLE_BITS-1:0]    port_data;
  logic [CHANNELS-1:0]       active;
  logic [IN_FLIGHT_BITS-1:0] in_flight;
  logic [IN_FLIGHT_BITS-1:0] channel_in_flight [CHANNELS];
  logic [CHANNELS-1:0]       channel_accept;
  logic [CHANNELS-1:0]       channel_retire;
  logic [CHANNELS-1:0]       channel_pending;
  logic [COUNT_BITS-1:0]     channel_count [CHANNELS];
  logic [COUNT_BITS-1:0]     selected_count;
  logic                      in_flight_full;
  logic                      accept;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    port_channel <= sample_channel;
    port_data    <= sample_data;
  end

  // Channel state
  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= '0;
    else
      active <= channel_active;
  end

  // Acceptance rule
  assign in_flight_full = (in_flight >= IN_FLIGHT_BITS'(IN_FLIGHT_MAX));
  assign accept         = port_valid & active[port_channel] & ~in_flight_full;

  // In-flight count
  // result_retire is high in the cycle before the edge at which the sample's
  // result is sampled at the east port, so the slot is free for a sample
  // presented at exactly that edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else if (accept && !result_retire)
      in_flight <= in_flight + 1'b1;
    else if (!accept && result_retire)
      in_flight <= in_flight - 1'b1;
  end

  // In-flight count of each channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_accept[c]  = accept & (port_channel == CHANNEL_BITS'(c));
      channel_retire[c]  = result_retire & (retire_channel == CHANNEL_BITS'(c));
      channel_pending[c] = (channel_in_flight[c] != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n)
        channel_in_flight[c] <= '0;
      else if (channel_accept[c] && !channel_retire[c])
        channel_in_flight[c] <= channel_in_flight[c] + 1'b1;
      else if (!channel_accept[c] && channel_retire[c])
        channel_in_flight[c] <= channel_in_flight[c] - 1'b1;
    end
  end

  // The tail keeps a channel enabled until its last sample in flight has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_enable  <= '0;
      channel_busy <= '0;
    end else begin
      tail_enable  <= active | channel_pending;
      channel_busy <= channel_pending;
    end
  end

  // Count tags
  assign selected_count = channel_count[port_channel];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || !active[c])
        channel_count[c] <= '0;
      else if (channel_accept[c])
        channel_count[c] <= selected_count + 1'b1;
    end
  end

  // Accepted sample and drop event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      drop_event   <= 1'b0;
    end else begin
      accept_valid <= accept;
      drop_event   <= port_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_channel <= port_channel;
    accept_count   <= selected_count;
    accept_data    <= port_data;
  end

endmodule
