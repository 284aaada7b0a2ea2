// ============================================================================
// conv_tail_fft_port.sv : FFT engine client port registers
// ============================================================================
module conv_tail_fft_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Request beats from the sequencer
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [63:0] request_data,
  input  logic        request_last,
  input  logic        request_inverse,

  // Response beats to the sequencer
  output logic        response_valid,
  output logic [63:0] response_data,
  input  logic        response_pop,

  // FFT engine request stream
  output logic        fft_req_valid,
  input  logic        fft_req_ready,
  output logic [63:0] fft_req_data,
  output logic        fft_req_last,
  output logic        fft_req_inverse,

  // FFT engine response stream
  input  logic        fft_rsp_valid,
  output logic        fft_rsp_ready,
  input  logic [63:0] fft_rsp_data,
  input  logic        fft_rsp_last
);

  // ==========================================================================
  // Request
  // ==========================================================================
  // The output register has no clock gate: fft_req_ready selects its hold
  // path, because a gate enable would add the gate's clock lead and setup to
  // the port path. The spare register loads on every accepted beat, so its
  // gate enable does not depend on fft_req_ready.
  logic        main_valid;
  logic        spare_valid;
  logic [65:0] main_data;
  logic [65:0] spare_data;
  logic [65:0] request_in;
  logic        take;
  logic        main_free;
  logic        main_load;
  logic        spare_clk;

  assign request_in    = {request_inverse, request_last, request_data};
  assign request_ready = !spare_valid;
  assign take          = request_valid && !spare_valid;
  assign main_free     = !main_valid || fft_req_ready;
  assign main_load     = main_free && (spare_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      main_valid  <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  conv_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= request_in;
  end

  always_ff @(posedge clk) begin
    if (main_load)
      main_data <= spare_valid ? spare_data : request_in;
  end

  assign fft_req_valid   = main_valid;
  assign fft_req_inverse = main_data[65];
  assign fft_req_last    = main_data[64];
  assign fft_req_data    = main_data[63:0];

  // ==========================================================================
  // Response
  // ==========================================================================
  logic        ready;
  logic        captured_valid;
  logic [63:0] captured_data;
  logic [63:0] queue_head;
  logic        queue_empty;
  logic [2:0]  queue_count;
  logic [2:0]  next_count;
  logic        unused_full;

  // A beat accepted now lands in the queue two edges later, so READY asks
  // for room for the captured beat and one more.
  assign next_count = queue_count + {2'd0, captured_valid} - {2'd0, response_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      ready          <= (next_count + {2'd0, fft_rsp_valid && ready}) <= 3'd3;
      captured_valid <= fft_rsp_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    captured_data <= fft_rsp_data;
  end

  assign fft_rsp_ready = ready;

  // Beats are counted by the sequencer, so the last flag is not needed
  logic unused_last;
  assign unused_last = fft_rsp_last;

  conv_tail_fifo #(.WIDTH(64), .DEPTH_BITS(2)) u_response_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (captured_valid),
    .push_data (captured_data),
    .pop       (response_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (unused_full),
    .count     (queue_count)
  );

  assign response_valid = !queue_empty;
  assign response_data  = queue_head;

endmodule
