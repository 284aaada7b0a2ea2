// ============================================================================
// tb_fft_engine.sv : bit-exact FFT engine model, one client port
// ============================================================================
`timescale 1ns/1ps
module tb_fft_engine
  import conv_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,
  input  logic        req_last,
  input  logic        req_inverse,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic        rsp_last
);

  // ---------------------------------------------------------------------------
  // Settings and statistics
  // ---------------------------------------------------------------------------
  int     latency;
  int     stall_chance;
  int     stall_longest;
  longint forward_jobs;
  longint inverse_jobs;

  // ---------------------------------------------------------------------------
  // Job state
  // ---------------------------------------------------------------------------
  longint edge_count;
  int     request_beats;
  bit     request_inverse;
  longint request_re [FFT_POINTS];
  longint request_im [FFT_POINTS];

  // Two result buffers: one streams out while the next job is computed
  logic [63:0] result [2][FFT_POINTS];
  longint      result_due [2];
  int          result_head;
  int          result_count;
  int          response_beat;

  logic        request_waiting;
  logic [65:0] request_held;
  bit          responding;
  int          request_stall;
  int          response_stall;

  initial begin
    latency         = 48;
    stall_chance    = 0;
    stall_longest   = 1;
    request_stall   = 0;
    response_stall  = 0;
    forward_jobs    = 0;
    inverse_jobs    = 0;
    edge_count      = 0;
    request_beats   = 0;
    request_inverse = 0;
    result_head     = 0;
    result_count    = 0;
    response_beat   = 0;
    request_waiting = 0;
    request_held    = '0;
    responding      = 0;
    req_ready       = 0;
    rsp_valid       = 0;
    rsp_data        = '0;
    rsp_last        = 0;
    load_twiddles();
  end

  // Static functions, so that the clock process does not clear their locals
  // at every edge
  function void run_job(int slot);
    for (int n = 0; n < FFT_POINTS; n++) begin
      transform_in_re[n] = request_re[n];
      transform_in_im[n] = request_im[n];
    end
    transform(request_inverse, 0, FFT_POINTS - 1);
    for (int k = 0; k < FFT_POINTS; k++)
      result[slot][k] = {transform_out_im[k][31:0], transform_out_re[k][31:0]};
    if (request_inverse)
      inverse_jobs++;
    else
      forward_jobs++;
  endfunction

  // Request ready low and response gaps in stretches of 1 to stall_longest
  // edges, each starting with a chance of stall_chance in 1000
  function int next_stall(int left);
    if (left > 0)
      return left - 1;
    if (stall_chance > 0 && int'($urandom_range(999)) < stall_chance)
      return int'($urandom_range(stall_longest - 1, 0)) + 1;
    return 0;
  endfunction

  function bit idle();
    return result_count == 0 && request_beats == 0 && !req_valid;
  endfunction

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (!rst_n) begin
      request_beats   = 0;
      result_count    = 0;
      response_beat   = 0;
      request_waiting = 0;
      request_stall   = 0;
      response_stall  = 0;
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_last  <= 0;
    end else begin

      if (request_waiting && (!req_valid || request_held != {req_data, req_last, req_inverse}))
        fail("FFT request beat changed or dropped before its handshake");
      request_waiting = req_valid && !req_ready;
      request_held    = {req_data, req_last, req_inverse};

      // One job open at a time
      responding = result_count > 0;

      // Response beats
      if (rsp_valid && rsp_ready) begin
        if (response_beat == FFT_POINTS - 1) begin
          response_beat = 0;
          result_head   = 1 - result_head;
          result_count--;
        end else begin
          response_beat++;
        end
      end

      // Request beats
      if (req_valid && req_ready) begin
        if (request_beats == 0) begin
          request_inverse = req_inverse;
          if (responding)
            fail("FFT job opened before the last response beat of the previous job");
        end else if (req_inverse != request_inverse) begin
          fail($sformatf("fft_req_inverse changed at beat %0d of a job", request_beats));
        end
        if (!req_inverse && (req_data[63:32] != 0 || req_data[31:23] != {9{req_data[23]}}))
          fail($sformatf("forward FFT request beat %0d is %h, not a sign-extended sample",
                         request_beats, req_data));
        request_re[request_beats] = longint'($signed(req_data[31:0]));
        request_im[request_beats] = longint'($signed(req_data[63:32]));
        request_beats++;
        if (req_last != (request_beats == FFT_POINTS))
          fail($sformatf("fft_req_last on beat %0d of a job, expected on beat %0d",
                         request_beats - 1, FFT_POINTS - 1));
        if (request_beats == FFT_POINTS) begin
          int slot;
          slot = (result_head + result_count) % 2;
          run_job(slot);
          result_due[slot] = edge_count + latency;
          result_count++;
          request_beats = 0;
        end
      end

      request_stall  = next_stall(request_stall);
      response_stall = next_stall(response_stall);

      // Next response beat, unless one is still waiting
      if (!(rsp_valid && !rsp_ready)) begin
        if (result_count > 0 && result_due[result_head] <= edge_count && response_stall == 0) begin
          rsp_valid <= 1;
          rsp_data  <= result[result_head][response_beat];
          rsp_last  <= response_beat == FFT_POINTS - 1;
        end else begin
          rsp_valid <= 0;
          rsp_last  <= 0;
        end
      end

      req_ready <= result_count < 2 && request_stall == 0;
    end
  end

endmodule
