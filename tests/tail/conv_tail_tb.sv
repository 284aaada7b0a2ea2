// ============================================================================
// conv_tail_tb.sv : unit testbench of the tail partition
// ============================================================================
module conv_tail_tb;
  import conv_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int partitions        = 2;
  int channels          = 1;
  int period            = 60;
  int samples           = 1280;
  int dram_latency      = 40;
  int response_delay    = 20;
  int fft_latency       = 200;
  int stall_percent     = 0;
  int seed              = 1;
  int min_rate          = 0;
  int rate_count        = 0;
  int check_blocks      = 3;
  int read_error_beat   = -1;
  int allow_underrun    = 0;
  int corrupt_tail      = 0;
  int reenable_at       = -1;
  int reenable_twice_at = -1;
  int slow_fft          = -1;
  int war_at            = -1;
  int reset_at          = -1;
  int change_at         = -1;
  int new_partitions    = -1;
  int new_window        = 0;
  int base_stall        = 0;
  int min_checked       = 0;
  string twiddle_file = "";

  initial begin
    void'($value$plusargs("partitions=%d", partitions));
    void'($value$plusargs("channels=%d", channels));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("dram_latency=%d", dram_latency));
    void'($value$plusargs("response_delay=%d", response_delay));
    void'($value$plusargs("fft_latency=%d", fft_latency));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("rate_count=%d", rate_count));
    void'($value$plusargs("check_blocks=%d", check_blocks));
    void'($value$plusargs("read_error_beat=%d", read_error_beat));
    void'($value$plusargs("allow_underrun=%d", allow_underrun));
    void'($value$plusargs("corrupt_tail=%d", corrupt_tail));
    void'($value$plusargs("reenable_at=%d", reenable_at));
    void'($value$plusargs("double_reenable_at=%d", reenable_twice_at));
    void'($value$plusargs("slow_fft=%d", slow_fft));
    void'($value$plusargs("tail_war_at=%d", war_at));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("config_change_at=%d", change_at));
    void'($value$plusargs("new_partitions=%d", new_partitions));
    void'($value$plusargs("new_window=%d", new_window));
    void'($value$plusargs("base_stall=%d", base_stall));
    void'($value$plusargs("min_checked=%d", min_checked));
    void'($value$plusargs("twiddle=%s", twiddle_file));
  end

  // ==========================================================================
  // Clock, reset and errors
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                    tin_valid;
  logic [CHANNEL_BITS-1:0] tin_channel;
  logic [COUNT_BITS-1:0]   tin_count;
  logic [SAMPLE_BITS-1:0]  tin_data;
  logic                    tout_valid;
  logic [CHANNEL_BITS-1:0] tout_channel;
  logic [COUNT_BITS-1:0]   tout_count;
  logic [ACC_BITS-1:0]     tout_data;
  logic [CHANNELS-1:0]     cfg_enable;
  logic [7:0]              cfg_partitions;
  logic [39:0]             cfg_dram_base;
  logic                    cfg_axi_error;
  logic [23:0]             cfg_cmac_cycles;
  logic [23:0]             cfg_cmac_count;

  logic [3:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  logic         fft_req_valid;
  logic         fft_req_ready;
  logic [63:0]  fft_req_data;
  logic         fft_req_last;
  logic         fft_req_inverse;
  logic         fft_rsp_valid;
  logic         fft_rsp_ready;
  logic [63:0]  fft_rsp_data;
  logic         fft_rsp_last;

  logic [3:0]   scan_out;

  conv_tail dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tin_valid       (tin_valid),
    .tin_channel     (tin_channel),
    .tin_count       (tin_count),
    .tin_data        (tin_data),
    .tout_valid      (tout_valid),
    .tout_channel    (tout_channel),
    .tout_count      (tout_count),
    .tout_data       (tout_data),
    .cfg_enable      (cfg_enable),
    .cfg_partitions  (cfg_partitions),
    .cfg_dram_base   (cfg_dram_base),
    .cfg_axi_error   (cfg_axi_error),
    .cfg_cmac_cycles (cfg_cmac_cycles),
    .cfg_cmac_count  (cfg_cmac_count),
    .m_axi_awid      (awid),
    .m_axi_awaddr    (awaddr),
    .m_axi_awlen     (awlen),
    .m_axi_awsize    (awsize),
    .m_axi_awburst   (awburst),
    .m_axi_awvalid   (awvalid),
    .m_axi_awready   (awready),
    .m_axi_wdata     (wdata),
    .m_axi_wstrb     (wstrb),
    .m_axi_wlast     (wlast),
    .m_axi_wvalid    (wvalid),
    .m_axi_wready    (wready),
    .m_axi_bid       (bid),
    .m_axi_bresp     (bresp),
    .m_axi_bvalid    (bvalid),
    .m_axi_bready    (bready),
    .m_axi_arid      (arid),
    .m_axi_araddr    (araddr),
    .m_axi_arlen     (arlen),
    .m_axi_arsize    (arsize),
    .m_axi_arburst   (arburst),
    .m_axi_arvalid   (arvalid),
    .m_axi_arready   (arready),
    .m_axi_rid       (rid),
    .m_axi_rdata     (rdata),
    .m_axi_rresp     (rresp),
    .m_axi_rlast     (rlast),
    .m_axi_rvalid    (rvalid),
    .m_axi_rready    (rready),
    .fft_req_valid   (fft_req_valid),
    .fft_req_ready   (fft_req_ready),
    .fft_req_data    (fft_req_data),
    .fft_req_last    (fft_req_last),
    .fft_req_inverse (fft_req_inverse),
    .fft_rsp_valid   (fft_rsp_valid),
    .fft_rsp_ready   (fft_rsp_ready),
    .fft_rsp_data    (fft_rsp_data),
    .fft_rsp_last    (fft_rsp_last),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Engine arithmetic, exactly as the specification gives it
  // ==========================================================================
  localparam int N = 1024;

  longint twiddle_cos [N];
  longint twiddle_sin [N];

  task automatic load_twiddles();
    logic [63:0] words [N];
    if (twiddle_file != "") begin
      $readmemh(twiddle_file, words);
      for (int m = 0; m < N; m++) begin
        twiddle_cos[m] = longint'($signed(words[m][63:32]));
        twiddle_sin[m] = longint'($signed(words[m][31:0]));
      end
      $display("twiddles read from %s", twiddle_file);
    end else begin
      // Same rounding as the model; ties do not occur for this table
      for (int m = 0; m < N; m++) begin
        real angle;
        angle = 2.0 * 3.14159265358979323846 * m / N;
        twiddle_cos[m] = longint'($floor(1073741824.0 * $cos(angle) + 0.5));
        twiddle_sin[m] = longint'($floor(1073741824.0 * $sin(angle) + 0.5));
      end
      $display("twiddles generated with $cos and $sin");
    end
  endtask

  function automatic longint engine_round(logic signed [95:0] value, int shift);
    logic signed [95:0] biased;
    biased = (value + (96'sd1 <<< (shift - 1))) >>> shift;
    if (biased > 96'sd2147483647)
      return 2147483647;
    if (biased < -96'sd2147483648)
      return -2147483648;
    return longint'(biased);
  endfunction

  function automatic longint saturate32(logic signed [95:0] value);
    if (value > 96'sd2147483647)
      return 2147483647;
    if (value < -96'sd2147483648)
      return -2147483648;
    return longint'(value);
  endfunction

  // One output bin; inverse uses W, forward uses conj(W)
  task automatic engine_bin(input longint in_real [N], input longint in_imag [N], input bit inverse,
                            input int k, output longint out_real, output longint out_imag);
    logic signed [95:0] acc_real;
    logic signed [95:0] acc_imag;
    acc_real = '0;
    acc_imag = '0;
    for (int n = 0; n < N; n++) begin
      int     phase;
      longint c;
      longint s;
      phase = (n * k) % N;
      c = twiddle_cos[phase];
      s = inverse ? twiddle_sin[phase] : -twiddle_sin[phase];
      acc_real += 96'(in_real[n] * c - in_imag[n] * s);
      acc_imag += 96'(in_imag[n] * c + in_real[n] * s);
    end
    out_real = engine_round(acc_real, inverse ? 40 : 33);
    out_imag = engine_round(acc_imag, inverse ? 40 : 33);
  endtask

  // ==========================================================================
  // DRAM model
  // ==========================================================================
  localparam logic [39:0] FIRST_BASE  = 40'h12_0400_0000;
  localparam logic [39:0] SECOND_BASE = 40'h56_7800_0000;

  logic [39:0]  dram_base = FIRST_BASE;
  logic [127:0] memory [longint];
  int           pending_writes [longint];
  int           pending_reads [longint];

  function automatic logic [127:0] memory_read(longint beat);
    if (memory.exists(beat))
      return memory[beat];
    return {4{32'hDEAD_BEEF}};
  endfunction

  // Filter spectra, written as software would
  longint taps [CHANNELS][];

  task automatic load_filters();
    longint in_real [N];
    longint in_imag [N];
    for (int c = 0; c < channels; c++) begin
      taps[c] = new[512 * (partitions + 1)];
      for (int i = 0; i < 512 * (partitions + 1); i++)
        taps[c][i] = longint'($signed(24'($urandom()))) >>> 4;
      for (int p = 1; p <= partitions; p++) begin
        for (int m = 0; m < N; m++) begin
          in_real[m] = (m < 512) ? taps[c][512 * p + m] : 0;
          in_imag[m] = 0;
        end
        for (int k = 0; k <= 512; k++) begin
          longint h_real;
          longint h_imag;
          longint byte_offset;
          longint beat;
          engine_bin(in_real, in_imag, 1'b0, k, h_real, h_imag);
          byte_offset = ((longint'(c) * 513 + k) * partitions + (p - 1)) * 8;
          beat = (longint'(dram_base) + byte_offset) >> 4;
          if (!memory.exists(beat))
            memory[beat] = '0;
          if (byte_offset[3])
            memory[beat][127:64] = {h_imag[31:0], h_real[31:0]};
          else
            memory[beat][63:0] = {h_imag[31:0], h_real[31:0]};
        end
      end
    end
  endtask

  // After a configuration change, the job that was running keeps the old
  // window up to its last tail-sample write. Sample beats and tail sample
  // reads of the old activation keep it until the channel is enabled again.
  bit          changed = 1'b0;
  bit          restarted = 1'b0;
  logic [39:0] old_base;
  int          old_tail_writes = 0;

  function automatic logic [13:0] window_of(bit job_access);
    if (job_access && changed && old_tail_writes < 64)
      return old_base[39:26];
    if (!job_access && changed && !restarted)
      return old_base[39:26];
    return dram_base[39:26];
  endfunction

  // Write side: a write lands at its B response
  typedef struct {
    longint     beat;
    logic [3:0] id;
  } write_address_t;

  typedef struct {
    longint       beat;
    logic [3:0]   id;
    logic [127:0] data;
    logic [15:0]  strobe;
    longint       due;
  } write_t;

  write_address_t write_addresses [$];
  write_t         writes_waiting [$];
  write_t         write_data_queue [$];
  longint         write_count = 0;
  int             region_writes [5];

  function automatic int region_of(longint beat);
    longint offset;
    offset = (beat << 4) & 64'h3FF_FFFF;
    if (offset < 64'h100_0000)
      return 0;
    if (offset < 64'h340_0000)
      return 2;
    if (offset < 64'h348_0000)
      return 1;
    if (offset < 64'h350_0000)
      return 3;
    return 4;
  endfunction

  // Address channels held by the fabric around a DRAM_BASE write
  logic base_stalling = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      write_addresses.delete();
      write_data_queue.delete();
      writes_waiting.delete();
      pending_writes.delete();
    end else begin
      awready <= ($urandom_range(99) >= stall_percent) && !base_stalling;
      wready  <= ($urandom_range(99) >= stall_percent);

      if (awvalid && awready) begin
        write_address_t entry;
        if (awlen != 8'd0 || awsize != 3'd4 || awburst != 2'd1)
          fail($sformatf("write burst len %0d size %0d burst %0d", awlen, awsize, awburst));
        if (awaddr[39:26] != window_of(awid != 4'd1))
          fail($sformatf("write ID %0d at %h outside the window %h", awid, awaddr,
                         {window_of(awid != 4'd1), 26'd0}));
        if (changed && awid == 4'd4)
          old_tail_writes++;
        if (region_of(longint'(awaddr >> 4)) != int'(awid))
          fail($sformatf("write ID %0d at %h", awid, awaddr));
        entry.beat = longint'(awaddr >> 4);
        entry.id   = awid;
        write_addresses.push_back(entry);
        pending_writes[entry.beat] = pending_writes.exists(entry.beat) ? pending_writes[entry.beat] + 1 : 1;
      end

      // Write data may come before its address
      if (wvalid && wready) begin
        write_t entry;
        if (!wlast)
          fail("single-beat write without WLAST");
        entry.data   = wdata;
        entry.strobe = wstrb;
        write_data_queue.push_back(entry);
      end

      while (write_addresses.size() != 0 && write_data_queue.size() != 0) begin
        write_t entry;
        entry      = write_data_queue.pop_front();
        entry.beat = write_addresses[0].beat;
        entry.id   = write_addresses[0].id;
        entry.due  = cycle + response_delay;
        void'(write_addresses.pop_front());
        writes_waiting.push_back(entry);
        write_count++;
        region_writes[region_of(entry.beat)]++;
      end

      if (bvalid && bready)
        bvalid <= 1'b0;
      if ((!bvalid || bready) && writes_waiting.size() != 0 && writes_waiting[0].due <= cycle) begin
        write_t       entry;
        logic [127:0] word;
        entry = writes_waiting.pop_front();
        word  = memory_read(entry.beat);
        for (int i = 0; i < 16; i++)
          if (entry.strobe[i])
            word[8 * i +: 8] = entry.data[8 * i +: 8];
        if (pending_reads.exists(entry.beat) && pending_reads[entry.beat] != 0)
          fail($sformatf("write lands on beat %h while a read of it is open", entry.beat << 4));
        memory[entry.beat] = word;
        pending_writes[entry.beat]--;
        bvalid <= 1'b1;
        bid    <= entry.id;
        bresp  <= 2'd0;
      end
    end
  end

  // Read side: bursts in order, one beat per cycle after the latency
  typedef struct {
    longint     beat;
    int         length;
    logic [3:0] id;
    longint     due;
  } read_t;

  read_t  reads_waiting [$];
  int     read_beat_index = 0;
  int     read_current = -1;
  longint read_beats = 0;
  longint reads_tail = 0;

  // Tail sample read of sample war_at queued while ARREADY is low, then held
  // by the fabric. ARREADY stays low from the sample two before it until
  // after the job that this sample queues has started, so the two earlier
  // reads fill the address slice and the third one waits in the tail.
  longint war_sent = -1;
  int     war_tail_reads = 0;
  logic   war_window;

  // Bursts of one ID return in order, bursts of different IDs in order of
  // their due cycles
  function automatic int next_read();
    for (int k = 0; k < reads_waiting.size(); k++) begin
      bit blocked;
      blocked = 1'b0;
      for (int e = 0; e < k; e++)
        if (reads_waiting[e].id == reads_waiting[k].id)
          blocked = 1'b1;
      if (!blocked && reads_waiting[k].due <= cycle)
        return k;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      reads_waiting.delete();
      pending_reads.delete();
      read_beat_index = 0;
      read_current    = -1;
    end else begin
      arready <= ($urandom_range(99) >= stall_percent) && !war_window && !base_stalling;

      if (arvalid && arready) begin
        read_t entry;
        entry.beat   = longint'(araddr >> 4);
        entry.length = int'(arlen) + 1;
        entry.id     = arid;
        entry.due    = cycle + dram_latency;
        if (arsize != 3'd4 || arburst != 2'd1 || arlen > 8'd15)
          fail($sformatf("read burst len %0d size %0d burst %0d", arlen, arsize, arburst));
        if (araddr[39:26] != window_of(arid != 4'd4) || araddr[3:0] != 4'd0)
          fail($sformatf("read ID %0d at %h outside the window %h", arid, araddr,
                         {window_of(arid != 4'd4), 26'd0}));
        if (((araddr[11:0] + {arlen, 4'd0}) >> 12) != 0)
          fail($sformatf("read burst crosses 4 KB at %h", araddr));
        if (region_of(entry.beat) != int'(arid))
          fail($sformatf("read ID %0d at %h", arid, araddr));
        for (int i = 0; i < entry.length; i++) begin
          longint beat;
          beat = entry.beat + i;
          if (pending_writes.exists(beat) && pending_writes[beat] != 0)
            fail($sformatf("read of beat %h before the B response of its write", beat << 4));
          pending_reads[beat] = pending_reads.exists(beat) ? pending_reads[beat] + 1 : 1;
        end
        if (arid == 4'd4) begin
          reads_tail++;
          if (war_sent >= 0 && war_tail_reads < 3) begin
            war_tail_reads++;
            if (war_tail_reads == 3) begin
              entry.due = cycle + 10000;
              $display("cycle %0d: tail sample read at %h held for 10000 cycles", cycle, araddr);
            end
          end
        end
        reads_waiting.push_back(entry);
      end

      if (rvalid && rready)
        rvalid <= 1'b0;
      if ((!rvalid || rready) && read_current < 0)
        read_current = next_read();
      if ((!rvalid || rready) && read_current >= 0) begin
        longint beat;
        read_t  entry;
        entry  = reads_waiting[read_current];
        beat   = entry.beat + read_beat_index;
        rvalid <= 1'b1;
        rid    <= entry.id;
        rdata  <= memory_read(beat) ^ ((corrupt_tail != 0 && entry.id == 4'd4) ? 128'h1_0000_0001_0000_0001 : 128'd0);
        rresp  <= (read_beats == longint'(read_error_beat)) ? 2'd2 : 2'd0;
        rlast  <= (read_beat_index == entry.length - 1);
        pending_reads[beat]--;
        read_beats++;
        if (read_beat_index == entry.length - 1) begin
          read_beat_index = 0;
          reads_waiting.delete(read_current);
          read_current = -1;
        end else begin
          read_beat_index++;
        end
      end
    end
  end

  // ==========================================================================
  // AXI payload stability
  // ==========================================================================
  // A transfer that was valid without ready must stay valid with the same
  // payload up to its handshake.
  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
  } address_payload_t;

  address_payload_t aw_payload;
  address_payload_t ar_payload;
  address_payload_t aw_waiting;
  address_payload_t ar_waiting;
  logic [144:0]     w_payload;
  logic [144:0]     w_waiting;
  bit               aw_held = 1'b0;
  bit               ar_held = 1'b0;
  bit               w_held = 1'b0;
  int               aw_changes = 0;
  int               ar_changes = 0;
  int               w_changes = 0;

  assign aw_payload = '{awid, awaddr, awlen, awsize, awburst};
  assign ar_payload = '{arid, araddr, arlen, arsize, arburst};
  assign w_payload  = {wlast, wstrb, wdata};

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      ar_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (aw_held && (!awvalid || aw_payload != aw_waiting)) begin
        aw_changes++;
        fail($sformatf("AW changed before AWREADY: valid %0d ID %0d at %h, was ID %0d at %h",
                       awvalid, aw_payload.id, aw_payload.address, aw_waiting.id, aw_waiting.address));
      end
      if (ar_held && (!arvalid || ar_payload != ar_waiting)) begin
        ar_changes++;
        fail($sformatf("AR changed before ARREADY: valid %0d ID %0d at %h, was ID %0d at %h",
                       arvalid, ar_payload.id, ar_payload.address, ar_waiting.id, ar_waiting.address));
      end
      if (w_held && (!wvalid || w_payload != w_waiting)) begin
        w_changes++;
        fail($sformatf("W changed before WREADY: valid %0d strobes %h", wvalid, wstrb));
      end
      aw_held    <= awvalid && !awready;
      ar_held    <= arvalid && !arready;
      w_held     <= wvalid && !wready;
      aw_waiting <= aw_payload;
      ar_waiting <= ar_payload;
      w_waiting  <= w_payload;
    end
  end

  // ==========================================================================
  // FFT engine model
  // ==========================================================================
  longint job_real [N];
  longint job_imag [N];
  int     job_beats = 0;
  bit     job_inverse;
  longint result_real [$];
  longint result_imag [$];
  longint result_due = 0;
  int     forward_jobs = 0;
  int     inverse_jobs = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fft_req_ready <= 1'b0;
      fft_rsp_valid <= 1'b0;
      job_beats = 0;
      result_real.delete();
      result_imag.delete();
    end else begin
      fft_req_ready <= ($urandom_range(99) >= stall_percent) && (result_real.size() == 0);

      if (fft_req_valid && fft_req_ready) begin
        if (job_beats == 0)
          job_inverse = fft_req_inverse;
        else if (fft_req_inverse != job_inverse)
          fail("fft_req_inverse changed within a job");
        if (fft_req_last != (job_beats == N - 1))
          fail($sformatf("fft_req_last at beat %0d", job_beats));
        job_real[job_beats] = longint'($signed(fft_req_data[31:0]));
        job_imag[job_beats] = longint'($signed(fft_req_data[63:32]));
        job_beats++;
        if (job_beats == N) begin
          for (int k = 0; k < N; k++) begin
            longint out_real;
            longint out_imag;
            engine_bin(job_real, job_imag, job_inverse, k, out_real, out_imag);
            result_real.push_back(out_real);
            result_imag.push_back(out_imag);
          end
          if (job_inverse)
            inverse_jobs++;
          else
            forward_jobs++;
          job_beats  = 0;
          result_due = cycle + fft_latency;
        end
      end

      if (fft_rsp_valid && fft_rsp_ready)
        fft_rsp_valid <= 1'b0;
      if ((!fft_rsp_valid || fft_rsp_ready) && result_real.size() != 0 && result_due <= cycle &&
          ($urandom_range(99) >= stall_percent)) begin
        fft_rsp_valid <= 1'b1;
        fft_rsp_data  <= {result_imag[0][31:0], result_real[0][31:0]};
        fft_rsp_last  <= (result_real.size() == 1);
        void'(result_real.pop_front());
        void'(result_imag.pop_front());
      end
    end
  end

  // ==========================================================================
  // Reference tail samples
  // ==========================================================================
  int     epoch [CHANNELS];
  longint sample_values [CHANNELS][$];
  longint sample_cycles [CHANNELS][$];
  bit     sample_answered [CHANNELS][$];

  longint block_x_real [string][];
  longint block_x_imag [string][];
  longint block_tail [string][];

  task automatic spectrum_of_block(int c, int j, output longint x_real [], output longint x_imag []);
    string  key;
    longint in_real [N];
    longint in_imag [N];
    key = $sformatf("%0d/%0d/%0d", c, epoch[c], j);
    if (!block_x_real.exists(key)) begin
      block_x_real[key] = new[513];
      block_x_imag[key] = new[513];
      for (int m = 0; m < N; m++) begin
        int n;
        n = 256 * j - 1024 + m;
        in_real[m] = (n >= 0) ? sample_values[c][n] : 0;
        in_imag[m] = 0;
      end
      for (int k = 0; k <= 512; k++) begin
        longint out_real;
        longint out_imag;
        engine_bin(in_real, in_imag, 1'b0, k, out_real, out_imag);
        block_x_real[key][k] = out_real;
        block_x_imag[key][k] = out_imag;
      end
    end
    x_real = block_x_real[key];
    x_imag = block_x_imag[key];
  endtask

  function automatic longint filter_part(int c, int p, int k, bit imag);
    longint byte_offset;
    logic [127:0] word;
    logic [63:0]  value;
    byte_offset = ((longint'(c) * 513 + k) * partitions + (p - 1)) * 8;
    word  = memory_read((longint'(dram_base) + byte_offset) >> 4);
    value = byte_offset[3] ? word[127:64] : word[63:0];
    return imag ? longint'($signed(value[63:32])) : longint'($signed(value[31:0]));
  endfunction

  task automatic expected_tail(int c, int n, output logic [55:0] expected);
    int     b;
    string  key;
    b = n / 256;
    if (b < 2 || partitions == 0) begin
      expected = '0;
      return;
    end
    key = $sformatf("%0d/%0d/%0d", c, epoch[c], b);
    if (!block_tail.exists(key)) begin
      logic signed [95:0] acc_real [513];
      logic signed [95:0] acc_imag [513];
      longint             y_real [513];
      longint             y_imag [513];
      longint             in_real [N];
      longint             in_imag [N];
      for (int k = 0; k <= 512; k++) begin
        acc_real[k] = '0;
        acc_imag[k] = '0;
      end
      for (int p = 1; p <= partitions; p++) begin
        int     j;
        longint x_real [];
        longint x_imag [];
        j = b - 2 * p + 1;
        if (j < 1)
          break;
        spectrum_of_block(c, j, x_real, x_imag);
        for (int k = 0; k <= 512; k++) begin
          longint h_real;
          longint h_imag;
          h_real = filter_part(c, p, k, 1'b0);
          h_imag = filter_part(c, p, k, 1'b1);
          acc_real[k] += 96'(x_real[k] * h_real) - 96'(x_imag[k] * h_imag);
          acc_imag[k] += 96'(x_real[k] * h_imag) + 96'(x_imag[k] * h_real);
        end
      end
      for (int k = 0; k <= 512; k++) begin
        y_real[k] = saturate32((acc_real[k] + 96'sd32768) >>> 16);
        y_imag[k] = saturate32((acc_imag[k] + 96'sd32768) >>> 16);
      end
      for (int m = 0; m < N; m++) begin
        if (m <= 512) begin
          in_real[m] = y_real[m];
          in_imag[m] = y_imag[m];
        end else begin
          in_real[m] = y_real[N - m];
          in_imag[m] = (y_imag[N - m] == -2147483648) ? 2147483647 : -y_imag[N - m];
        end
      end
      block_tail[key] = new[256];
      for (int i = 0; i < 256; i++) begin
        longint out_real;
        longint out_imag;
        engine_bin(in_real, in_imag, 1'b1, 768 + i, out_real, out_imag);
        block_tail[key][i] = out_real;
      end
    end
    expected = 56'(block_tail[key][n % 256]) << 22;
  endtask

  // ==========================================================================
  // Sample stimulus
  // ==========================================================================
  int  next_sample [CHANNELS];
  bit  sending = 1'b0;
  bit  paused = 1'b0;
  int  underruns_before = 0;

  assign war_window = (war_at > 0) && (next_sample[0] >= war_at - 1) &&
                      ((next_sample[0] <= war_at) || (cycle < war_sent + 10));

  always @(posedge clk) begin
    tin_valid <= 1'b0;
    if (rst_n && sending && !paused) begin
      for (int c = 0; c < channels; c++) begin
        if (next_sample[c] < samples && (cycle % period) == (3 * c) % period) begin
          longint value;
          value = longint'($signed(24'($urandom())));
          tin_valid   <= 1'b1;
          tin_channel <= 4'(c);
          tin_count   <= 8'(next_sample[c]);
          tin_data    <= 24'(value);
          if (c == 0 && next_sample[c] == war_at)
            war_sent = cycle;
          sample_values[c].push_back(value);
          sample_cycles[c].push_back(cycle);
          sample_answered[c].push_back(1'b0);
          next_sample[c]++;
        end
      end
    end
  end

  // ==========================================================================
  // tout checks
  // ==========================================================================
  int     touts = 0;
  int     checked = 0;
  int     late = 0;
  longint latency_max = 0;

  always @(posedge clk) begin
    if (rst_n && tout_valid) begin
      int c;
      int n;
      c = int'(tout_channel);
      touts++;
      n = -1;
      for (int i = sample_values[c].size() - 1; i >= 0 && i >= sample_values[c].size() - 300; i--) begin
        if (8'(i) == tout_count && !sample_answered[c][i]) begin
          n = i;
          break;
        end
      end
      if (n < 0) begin
        fail($sformatf("tout for channel %0d count %0d matches no sample", c, tout_count));
      end else begin
        longint latency;
        sample_answered[c][n] = 1'b1;
        latency = cycle - sample_cycles[c][n];
        if (latency > latency_max)
          latency_max = latency;
        if (latency > 700)
          late++;
        if (n < 256 * (check_blocks + 2)) begin
          logic [55:0] expected;
          expected_tail(c, n, expected);
          checked++;
          if (tout_data != expected)
            fail($sformatf("channel %0d sample %0d: tout %h, expected %h", c, n, tout_data, expected));
        end
      end
    end
  end

  // ==========================================================================
  // CMAC rate
  // ==========================================================================
  int error_pulses = 0;

  always @(posedge clk)
    if (rst_n && cfg_axi_error)
      error_pulses++;

  int rate_min = 1000;
  int rate_max = 0;
  int passes = 0;

  logic [23:0] count_seen = '0;
  logic [23:0] cycles_seen = '0;

  always @(posedge clk) begin
    if (rst_n && ((cfg_cmac_count != count_seen) || (cfg_cmac_cycles != cycles_seen))) begin
      int rate;
      count_seen  <= cfg_cmac_count;
      cycles_seen <= cfg_cmac_cycles;
      if (cfg_cmac_cycles != 0 && int'(cfg_cmac_count) >= rate_count) begin
        rate = int'(cfg_cmac_count) * 100 / int'(cfg_cmac_cycles);
        passes++;
        if (rate < rate_min)
          rate_min = rate;
        if (rate > rate_max)
          rate_max = rate;
      end
      if (cfg_cmac_cycles != 0)
        $display("cycle %0d: pass of %0d CMACs in %0d cycles, %0d per 100", cycle, cfg_cmac_count,
                 cfg_cmac_cycles, int'(cfg_cmac_count) * 100 / int'(cfg_cmac_cycles));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($urandom(seed));
    #0.1;
    load_twiddles();
    load_filters();
    cfg_enable     = '0;
    cfg_partitions = 8'(partitions);
    cfg_dram_base  = dram_base;
    tin_valid      = 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (int c = 0; c < channels; c++)
      cfg_enable[c] <= 1'b1;
    repeat (5) @(posedge clk);
    sending <= 1'b1;

    // Two re-enables of channel 0 while its jobs are queued and running.
    // The slow engine keeps the old job running until the new activation
    // has reached block 2, and keeps the new job for block 2 late.
    if (reenable_twice_at > 0) begin
      int normal_latency;
      normal_latency = fft_latency;
      fft_latency    = slow_fft;
      wait (next_sample[0] == reenable_twice_at);
      paused = 1'b1;
      repeat (2) begin
        cfg_enable[0] <= 1'b0;
        repeat (5) @(posedge clk);
        cfg_enable[0] <= 1'b1;
        repeat (5) @(posedge clk);
      end
      restart_channel(0);
      paused = 1'b0;
      $display("cycle %0d: channel 0 enabled twice again", cycle);
      wait (next_sample[0] == 600);
      fft_latency = normal_latency;
    end

    // Re-enable of channel 0 after a quiet spell
    if (reenable_at > 0) begin
      wait (next_sample[0] == reenable_at);
      paused = 1'b1;
      repeat (1500) @(posedge clk);
      cfg_enable[0] <= 1'b0;
      repeat (30) @(posedge clk);
      restart_channel(0);
      cfg_enable[0] <= 1'b1;
      repeat (5) @(posedge clk);
      paused = 1'b0;
      $display("cycle %0d: channel 0 enabled again", cycle);
    end

    // Core reset in the middle of traffic; every model is reset with it
    if (reset_at > 0) begin
      wait (next_sample[0] == reset_at);
      repeat (period / 2) @(posedge clk);
      paused = 1'b1;
      rst_n <= 1'b0;
      cfg_enable <= '0;
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      for (int c = 0; c < channels; c++)
        restart_channel(c);
      repeat (10) @(posedge clk);
      for (int c = 0; c < channels; c++)
        cfg_enable[c] <= 1'b1;
      repeat (5) @(posedge clk);
      paused = 1'b0;
      $display("cycle %0d: restart after reset", cycle);
    end

    // P or DRAM base written while the last job of the disabled channel
    // runs. The slow engine keeps that job running until the new
    // activation has passed the end of its block 1, the first ring slot
    // that depends on P.
    if (change_at > 0 && base_stall == 0) begin
      int normal_latency;
      int forward_before;
      int inverse_before;
      wait (next_sample[0] == change_at);
      paused         = 1'b1;
      normal_latency = fft_latency;
      fft_latency    = slow_fft;
      forward_before = forward_jobs;
      inverse_before = inverse_jobs;
      wait (forward_jobs >= forward_before + 1);
      cfg_enable[0] <= 1'b0;
      repeat (30) @(posedge clk);
      write_new_config();
      load_filters();
      restart_channel(0);
      repeat (30) @(posedge clk);
      cfg_enable[0] <= 1'b1;
      restarted = 1'b1;
      repeat (5) @(posedge clk);
      paused = 1'b0;
      $display("cycle %0d: channel 0 enabled with P %0d at %h", cycle, partitions, dram_base);
      wait (inverse_jobs >= inverse_before + 1);
      fft_latency = normal_latency;
      wait (next_sample[0] >= 512);
      if (old_tail_writes >= 64)
        fail("the job before the change ended before block 1 of the new activation");
    end

    // DRAM base written while the fabric holds AWREADY and ARREADY low. The
    // stall starts with the last sample before the change, so the beat of
    // that sample and its tail sample read wait at the address channels.
    if (change_at > 0 && base_stall > 0) begin
      longint stall_end;
      wait (next_sample[0] == change_at);
      paused        = 1'b1;
      base_stalling = 1'b1;
      stall_end     = cycle + base_stall;
      $display("cycle %0d: AWREADY and ARREADY held low for %0d cycles", cycle, base_stall);
      repeat (100) @(posedge clk);
      cfg_enable[0] <= 1'b0;
      repeat (30) @(posedge clk);
      if (!(awvalid && awid == 4'd1 && !awready))
        fail("no sample beat waits for AWREADY at the DRAM_BASE write");
      if (!(arvalid && arid == 4'd4 && !arready))
        fail("no tail sample read waits for ARREADY at the DRAM_BASE write");
      write_new_config();
      $display("cycle %0d: DRAM base %h written, sample beat at %h and read at %h waiting", cycle,
               dram_base, awaddr, araddr);
      load_filters();
      wait (cycle >= stall_end);
      base_stalling = 1'b0;
      repeat (1000) @(posedge clk);
      if (!sample_answered[0][change_at - 1])
        fail($sformatf("sample %0d got no tout across the DRAM_BASE write", change_at - 1));
      restart_channel(0);
      cfg_enable[0] <= 1'b1;
      restarted = 1'b1;
      repeat (5) @(posedge clk);
      paused = 1'b0;
      $display("cycle %0d: channel 0 enabled with P %0d at %h", cycle, partitions, dram_base);
    end

    wait (next_sample[0] == samples);
    repeat (5000) @(posedge clk);
    finish_run();
  end

  // The new P and DRAM window of a configuration change, written at once
  task automatic write_new_config();
    old_base = dram_base;
    if (new_partitions >= 0)
      partitions = new_partitions;
    if (new_window != 0)
      dram_base = SECOND_BASE;
    changed = 1'b1;
    cfg_partitions <= 8'(partitions);
    cfg_dram_base  <= dram_base;
  endtask

  // A new epoch of a channel starts from silence, as after enable
  task automatic restart_channel(int c);
    for (int n = 0; n < sample_values[c].size(); n++)
      if (!sample_answered[c][n])
        underruns_before++;
    sample_values[c].delete();
    sample_cycles[c].delete();
    sample_answered[c].delete();
    next_sample[c] = 0;
    epoch[c]++;
  endtask

  task automatic finish_run();
    int underruns;
    underruns = 0;
    for (int c = 0; c < channels; c++)
      for (int n = 0; n < sample_values[c].size(); n++)
        if (!sample_answered[c][n])
          underruns++;
    $display("settings: partitions %0d channels %0d period %0d samples %0d dram latency %0d stall %0d%%",
             partitions, channels, period, samples, dram_latency, stall_percent);
    $display("touts %0d, checked against the reference %0d, without tout %0d (before a restart %0d), later than 700 cycles %0d, longest %0d",
             touts, checked, underruns, underruns_before, late, latency_max);
    $display("FFT jobs: forward %0d inverse %0d; AXI writes %0d (input %0d delay %0d spectrum %0d tail %0d), read beats %0d",
             forward_jobs, inverse_jobs, write_count, region_writes[1], region_writes[2],
             region_writes[3], region_writes[4], read_beats);
    if (passes != 0)
      $display("CMAC passes of at least %0d CMACs: %0d, rate per 100 cycles min %0d max %0d",
               rate_count, passes, rate_min, rate_max);
    if (read_error_beat >= 0) begin
      if (error_pulses != 1)
        fail($sformatf("%0d cfg_axi_error pulses for one read error", error_pulses));
    end else if (error_pulses != 0) begin
      fail("cfg_axi_error without an error response");
    end
    if (underruns != 0 && read_error_beat < 0 && allow_underrun == 0)
      fail($sformatf("%0d samples got no tout", underruns));
    $display("payload changes before ready: AW %0d, AR %0d, W %0d", aw_changes, ar_changes, w_changes);
    if (checked < min_checked)
      fail($sformatf("%0d touts checked, fewer than %0d", checked, min_checked));
    if (passes != 0 && rate_min < min_rate)
      fail($sformatf("CMAC rate %0d below %0d", rate_min, min_rate));
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
