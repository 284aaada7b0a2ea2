// ============================================================================
// conv_tail_tout.sv : tail sample reads and tout output
// ============================================================================
module conv_tail_tout
  import conv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Requests from the input unit
  input  logic                    zero_valid,
  input  logic                    read_valid,
  input  logic [CHANNEL_BITS-1:0] request_channel,
  input  logic [COUNT_BITS-1:0]   request_count,
  input  logic                    request_parity,

  // Reads through the AXI read unit
  output logic                    read_request,
  output logic [21:0]             read_address,
  input  logic                    read_grant,
  input  logic                    return_valid,
  input  logic [127:0]            return_data,

  // Read counts for the write-after-read guard of the sequencer
  output logic [7:0]              reads_queued,
  output logic [7:0]              reads_returned,

  // Tail samples to the combiner
  output logic                    tout_valid,
  output logic [CHANNEL_BITS-1:0] tout_channel,
  output logic [COUNT_BITS-1:0]   tout_count,
  output logic [ACC_BITS-1:0]     tout_data,

  // Pending read pointers, for the idle status
  output logic [4:0]              write_pointer,
  output logic [4:0]              head_pointer
);

  localparam logic [21:0] TAIL_BASE = 22'h35_0000;

  // A read expires EXPIRY_CYCLES edges after its push, and its beat then
  // sends no tail sample. The read of the sample accepted at edge k is pushed
  // at edge k+4, so the last beat used is taken at edge k+3+EXPIRY_CYCLES.
  // Its tail sample reaches the result queue's match register 5 edges after
  // the beat and is added 2 edges later, which must be at edge k+795 at the
  // latest, before the head read at k+796. Every beat up to edge k+760 must
  // be used. The limit therefore lies between 757 and 785.
  localparam int                   TIME_BITS     = 10;
  localparam logic [TIME_BITS-1:0] EXPIRY_CYCLES = TIME_BITS'(785);

  // ==========================================================================
  // Pending reads
  // ==========================================================================
  // Reads of ID 4 return in order, so the oldest pending entry owns the
  // next returned beat. A request that finds the queue full is dropped, so
  // its sample gets no tout and the combiner counts an underrun.
  logic [CHANNEL_BITS-1:0] pending_channel [16];
  logic [COUNT_BITS-1:0]   pending_count   [16];
  logic                    pending_parity  [16];
  logic [TIME_BITS-1:0]    pending_due     [16];
  logic [TIME_BITS-1:0]    now;
  logic [4:0]              issue_pointer;
  logic                    pending_full;
  logic                    pending_push;

  assign pending_full = ((write_pointer - head_pointer) == 5'd16);
  assign pending_push = read_valid && !pending_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      head_pointer  <= '0;
    end else begin
      if (pending_push)
        write_pointer <= write_pointer + 5'd1;
      if (read_grant)
        issue_pointer <= issue_pointer + 5'd1;
      if (return_valid)
        head_pointer <= head_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_channel[write_pointer[3:0]] <= request_channel;
      pending_count[write_pointer[3:0]]   <= request_count;
      pending_parity[write_pointer[3:0]]  <= request_parity;
      pending_due[write_pointer[3:0]]     <= now + EXPIRY_CYCLES;
    end
  end

  assign read_request = (issue_pointer != write_pointer);
  assign read_address = TAIL_BASE + {11'd0, pending_channel[issue_pointer[3:0]],
                                     pending_parity[issue_pointer[3:0]],
                                     pending_count[issue_pointer[3:0]][7:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_queued   <= '0;
      reads_returned <= '0;
    end else begin
      if (pending_push)
        reads_queued <= reads_queued + 8'd1;
      if (return_valid)
        reads_returned <= reads_returned + 8'd1;
    end
  end

  // ==========================================================================
  // Read expiry
  // ==========================================================================
  // The expiry pointer stays on the oldest read that has neither returned
  // nor expired, and only that read is compared. Pushes come at most one a
  // cycle, so every later read is due at least one cycle later and is the
  // one compared in its due cycle, and the time left never exceeds the
  // limit. A read that returns after the pointer has passed it counts as
  // returned but sends no tail sample.
  logic [4:0]           expiry_pointer;
  logic                 expiry_step;
  logic                 return_live;

  assign return_live = return_valid && (expiry_pointer == head_pointer);
  assign expiry_step = return_live || ((expiry_pointer != write_pointer) &&
                                       (pending_due[expiry_pointer[3:0]] == now));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now            <= '0;
      expiry_pointer <= '0;
    end else begin
      now <= now + 1'b1;
      if (expiry_step)
        expiry_pointer <= expiry_pointer + 5'd1;
    end
  end

  // ==========================================================================
  // Zero requests
  // ==========================================================================
  logic [11:0] zero_head;
  logic        zero_empty;
  logic        zero_full;
  logic        zero_pop;
  logic [3:0]  unused_zero_count;

  conv_tail_fifo #(.WIDTH(12), .DEPTH_BITS(3)) u_zero_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (zero_valid && !zero_full),
    .push_data ({request_channel, request_count}),
    .pop       (zero_pop),
    .head      (zero_head),
    .empty     (zero_empty),
    .full      (zero_full),
    .count     (unused_zero_count)
  );

  // Returned data has priority because RREADY never drops
  assign zero_pop = !zero_empty && !return_valid;

  // ==========================================================================
  // Output
  // ==========================================================================
  logic [COUNT_BITS-1:0] head_count;
  logic [31:0]           word;

  assign head_count = pending_count[head_pointer[3:0]];

  always_comb begin
    case (head_count[1:0])
      2'd0:    word = return_data[31:0];
      2'd1:    word = return_data[63:32];
      2'd2:    word = return_data[95:64];
      default: word = return_data[127:96];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tout_valid <= 1'b0;
    else
      tout_valid <= return_live || zero_pop;
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      tout_channel <= pending_channel[head_pointer[3:0]];
      tout_count   <= head_count;
      tout_data    <= {{2{word[31]}}, word, 22'd0};
    end else if (zero_pop) begin
      tout_channel <= zero_head[11:8];
      tout_count   <= zero_head[7:0];
      tout_data    <= '0;
    end
  end

endmodule
