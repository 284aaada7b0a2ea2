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
  int reenable_poisoned = 0;
  int reenable_twice_at = -1;
  int slow_fft          = -1;
  int war_at            = -1;
  int reset_at          = -1;
  int change_at         = -1;
  int new_partitions    = -1;
  int new_window        = 0;
  int base_stall        = 0;
  int min_checked       = 0;
  int write_stall_at    = -1;
  int write_stall       = 0;
  int fft_stall_at      = -1;
  int fft_stall         = 0;
  int overload_checks   = 0;
  int resume_margin     = 2;
  int poison_unused     = 0;
  int reenable_each_at  = -1;
  int min_saturations   = 0;
  int dc_input          = 0;
  int awready_low       = 0;
  int wready_low        = 0;
  int ready_lows        = 1;
  int ready_gap         = 500;
  int late_read_at      = -1;
  int late_read         = 0;
  int late_reenable_at  = -1;
  int expiry_at         = -1;
  int expiry_beat       = 786;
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
    void'($value$plusargs("reenable_poisoned=%d", reenable_poisoned));
    void'($value$plusargs("double_reenable_at=%d", reenable_twice_at));
    void'($value$plusargs("slow_fft=%d", slow_fft));
    void'($value$plusargs("tail_war_at=%d", war_at));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("config_change_at=%d", change_at));
    void'($value$plusargs("new_partitions=%d", new_partitions));
    void'($value$plusargs("new_window=%d", new_window));
    void'($value$plusargs("base_stall=%d", base_stall));
    void'($value$plusargs("min_checked=%d", min_checked));
    void'($value$plusargs("write_stall_at=%d", write_stall_at));
    void'($value$plusargs("write_stall=%d", write_stall));
    void'($value$plusargs("fft_stall_at=%d", fft_stall_at));
    void'($value$plusargs("fft_stall=%d", fft_stall));
    void'($value$plusargs("overload=%d", overload_checks));
    void'($value$plusargs("resume_margin=%d", resume_margin));
    void'($value$plusargs("poison_unused=%d", poison_unused));
    void'($value$plusargs("reenable_each_at=%d", reenable_each_at));
    void'($value$plusargs("min_saturations=%d", min_saturations));
    void'($value$plusargs("dc_input=%d", dc_input));
    void'($value$plusargs("awready_low=%d", awready_low));
    void'($value$plusargs("wready_low=%d", wready_low));
    void'($value$plusargs("ready_lows=%d", ready_lows));
    void'($value$plusargs("ready_gap=%d", ready_gap));
    void'($value$plusargs("late_read_at=%d", late_read_at));
    void'($value$plusargs("late_read=%d", late_read));
    void'($value$plusargs("late_reenable_at=%d", late_reenable_at));
    void'($value$plusargs("expiry_at=%d", expiry_at));
    void'($value$plusargs("expiry_beat=%d", expiry_beat));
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
      return -64'sd2147483648;
    return longint'(biased);
  endfunction

  function automatic longint saturate32(logic signed [95:0] value);
    if (value > 96'sd2147483647)
      return 2147483647;
    if (value < -96'sd2147483648)
      return -64'sd2147483648;
    return longint'(value);
  endfunction

  // One output bin; inverse uses W, forward uses conj(W). Every input is
  // a 32-bit value, split into a signed high and an unsigned low 16 bits,
  // so that both sums stay below 2^59 and the bin is exact in 64-bit
  // arithmetic, which runs several times faster than a 96-bit sum.
  task automatic engine_bin(const ref longint in_real [N], const ref longint in_imag [N], input bit inverse,
                            input int k, output longint out_real, output longint out_imag);
    longint             high_real;
    longint             high_imag;
    longint             low_real;
    longint             low_imag;
    logic signed [95:0] acc_real;
    logic signed [95:0] acc_imag;
    high_real = 0;
    high_imag = 0;
    low_real  = 0;
    low_imag  = 0;
    for (int n = 0; n < N; n++) begin
      int     phase;
      longint c;
      longint s;
      longint real_high;
      longint imag_high;
      longint real_low;
      longint imag_low;
      phase     = (n * k) & (N - 1);
      c         = twiddle_cos[phase];
      s         = inverse ? twiddle_sin[phase] : -twiddle_sin[phase];
      real_high = in_real[n] >>> 16;
      imag_high = in_imag[n] >>> 16;
      real_low  = in_real[n] & 64'hFFFF;
      imag_low  = in_imag[n] & 64'hFFFF;
      high_real += real_high * c - imag_high * s;
      high_imag += imag_high * c + real_high * s;
      low_real  += real_low * c - imag_low * s;
      low_imag  += imag_low * c + real_low * s;
    end
    acc_real = (96'(high_real) <<< 16) + 96'(low_real);
    acc_imag = (96'(high_imag) <<< 16) + 96'(low_imag);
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

  // Filter spectra, written as software would. A full-scale DC input of
  // the sign opposite to partition 1's DC gain drives Y_b[0] below -2^31.
  longint taps [CHANNELS][];
  longint dc_value [CHANNELS];

  task automatic load_filters();
    longint in_real [N];
    longint in_imag [N];
    for (int c = 0; c < channels; c++) begin
      taps[c] = new[512 * (partitions + 1)];
      for (int i = 0; i < 512 * (partitions + 1); i++)
        taps[c][i] = longint'($signed(24'($urandom()))) >>> 4;
      dc_value[c] = 0;
      for (int i = 512; i < 1024 && i < 512 * (partitions + 1); i++)
        dc_value[c] += taps[c][i];
      dc_value[c] = (dc_value[c] > 0) ? -64'sd8388608 : 64'sd8388607;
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
  int             ring_writes_under_reads = 0;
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

  // Address channels held by the fabric around a DRAM_BASE write, write
  // channels held by a long fabric stall, and AWREADY or WREADY alone held
  // low in turns
  logic base_stalling = 1'b0;
  logic write_stalling = 1'b0;
  logic aw_holding = 1'b0;
  logic w_holding = 1'b0;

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
      awready <= ($urandom_range(99) >= stall_percent) && !base_stalling && !write_stalling && !aw_holding;
      wready  <= ($urandom_range(99) >= stall_percent) && !write_stalling && !w_holding;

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
        // Outside the load condition a sample beat may overwrite a ring
        // beat that a forward read still has open, which the overload
        // guard must then find
        if (pending_reads.exists(entry.beat) && pending_reads[entry.beat] != 0) begin
          if (overload_checks != 0 && entry.id == 4'd1)
            ring_writes_under_reads++;
          else
            fail($sformatf("write lands on beat %h while a read of it is open", entry.beat << 4));
        end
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
    int         probe;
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

  // Tail sample read of sample late_read_at answered late_read cycles after
  // its AR, and tail sample reads held until release_tail_reads is called.
  // The ID-4 reads behind a late one wait for it.
  localparam longint HELD = 64'sd1 << 40;

  longint late_sent = -1;
  bit     late_armed = 1'b1;
  bit     holding_tail_reads = 1'b0;
  longint tail_returns = 0;

  // Tail sample reads of samples expiry_at to expiry_at+3 of channel 0. The
  // first two are answered by a beat taken expiry_beat edges after the edge
  // that took their tin, and the last two by a beat one edge later. The read
  // is pushed two edges after its tin and the beat reaches the pending reads
  // one edge after it is taken, so with the limit of 785 edges from the push
  // the last beat that still sends a tail sample is taken 786 edges after
  // the tin. An odd sample period puts each pair's stamps at one even and
  // one odd cycle.
  localparam int PROBES = 4;

  longint probe_tin [PROBES] = '{default: -1};
  longint probe_beat [PROBES] = '{default: -1};
  longint probe_tout [PROBES] = '{default: -1};
  bit     probe_exact [PROBES];
  int     probe_reads = 0;

  function automatic int probe_offset(int p);
    return expiry_beat + ((p < PROBES / 2) ? 0 : 1);
  endfunction

  function automatic void release_tail_reads();
    holding_tail_reads = 1'b0;
    foreach (reads_waiting[k])
      if (reads_waiting[k].due >= HELD)
        reads_waiting[k].due = cycle;
  endfunction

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
        entry.probe  = -1;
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
          if (late_sent >= 0 && late_armed) begin
            late_armed = 1'b0;
            entry.due  = cycle + late_read;
            $display("cycle %0d: tail sample read at %h answered %0d cycles after its AR", cycle, araddr, late_read);
          end
          if (holding_tail_reads)
            entry.due = HELD;
          if (probe_reads < PROBES && probe_tin[probe_reads] >= 0) begin
            if (araddr[14:4] != {4'd0, 1'((expiry_at + probe_reads) >> 8), 6'((expiry_at + probe_reads) >> 2)})
              fail($sformatf("tail sample read at %h is not the read of sample %0d", araddr,
                             expiry_at + probe_reads));
            entry.probe = probe_reads;
            entry.due   = probe_tin[probe_reads] + probe_offset(probe_reads);
            probe_reads++;
          end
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
        if (entry.probe >= 0)
          probe_beat[entry.probe] = cycle;
        pending_reads[beat]--;
        read_beats++;
        if (read_beat_index == entry.length - 1) begin
          if (entry.id == 4'd4)
            tail_returns++;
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
  // AXI write ordering
  // ==========================================================================
  // Writes are numbered in order as their address and their data beat are
  // first presented, valid high whether or not ready is. The beat of a
  // write comes in the cycle of its address or later, and at most 8
  // presented addresses lack their beat.
  longint aw_presented = 0;
  longint w_presented = 0;
  bit     aw_waiting_ready = 1'b0;
  bit     w_waiting_ready = 1'b0;
  longint ahead_max = 0;
  int     early_beats = 0;
  int     far_addresses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_presented     = 0;
      w_presented      = 0;
      aw_waiting_ready = 1'b0;
      w_waiting_ready  = 1'b0;
    end else begin
      if (awvalid && !aw_waiting_ready)
        aw_presented++;
      if (wvalid && !w_waiting_ready) begin
        w_presented++;
        if (w_presented > aw_presented) begin
          early_beats++;
          fail($sformatf("data beat of write %0d presented before its address, %0d addresses presented",
                         w_presented, aw_presented));
        end
      end
      if (awvalid && !aw_waiting_ready && aw_presented - w_presented > 8) begin
        far_addresses++;
        fail($sformatf("address of write %0d presented with %0d data beats presented",
                       aw_presented, w_presented));
      end
      if (aw_presented - w_presented > ahead_max)
        ahead_max = aw_presented - w_presented;
      aw_waiting_ready = awvalid && !awready;
      w_waiting_ready  = wvalid && !wready;
    end
  end

  // AWREADY or WREADY held low a number of times from sample 8 on
  initial begin
    if (awready_low > 0 || wready_low > 0) begin
      wait (next_sample[0] == 8);
      repeat (ready_lows) begin
        aw_holding = awready_low > 0;
        w_holding  = wready_low > 0;
        $display("cycle %0d: %s held low for %0d cycles", cycle, aw_holding ? "AWREADY" : "WREADY",
                 aw_holding ? awready_low : wready_low);
        repeat (aw_holding ? awready_low : wready_low) @(posedge clk);
        aw_holding = 1'b0;
        w_holding  = 1'b0;
        repeat (ready_gap) @(posedge clk);
      end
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
  bit     fft_hold_armed = 1'b0;
  bit     answer_inverse [$];

  // Response beats that the tail must not use, sent in place of the
  // transform when poison_unused is set
  localparam longint UNUSED_REAL = 64'sd1515870810;
  localparam longint UNUSED_IMAG = -64'sd1515870811;

  always @(posedge clk) begin
    if (!rst_n) begin
      fft_req_ready <= 1'b0;
      fft_rsp_valid <= 1'b0;
      job_beats = 0;
      result_real.delete();
      result_imag.delete();
      answer_inverse.delete();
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
            if (poison_unused != 0 && (job_inverse ? (k < 768) : (k > 512))) begin
              out_real = UNUSED_REAL;
              out_imag = UNUSED_IMAG;
            end else begin
              engine_bin(job_real, job_imag, job_inverse, k, out_real, out_imag);
            end
            result_real.push_back(out_real);
            result_imag.push_back(out_imag);
          end
          if (job_inverse)
            inverse_jobs++;
          else
            forward_jobs++;
          answer_inverse.push_back(job_inverse);
          job_beats  = 0;
          result_due = cycle + (fft_hold_armed ? fft_stall : fft_latency);
          if (fft_hold_armed)
            $display("cycle %0d: FFT engine holds the response of this job for %0d cycles", cycle, fft_stall);
          fft_hold_armed = 1'b0;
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
  int     last_answered [CHANNELS] = '{default: -1};

  longint block_x_real [string][];
  longint block_x_imag [string][];
  longint block_tail [string][];
  int     negative_saturations = 0;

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
        if (y_real[k] == -64'sd2147483648 || y_imag[k] == -64'sd2147483648)
          negative_saturations++;
      end
      for (int m = 0; m < N; m++) begin
        if (m <= 512) begin
          in_real[m] = y_real[m];
          in_imag[m] = y_imag[m];
        end else begin
          in_real[m] = y_real[N - m];
          in_imag[m] = (y_imag[N - m] == -64'sd2147483648) ? 2147483647 : -y_imag[N - m];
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
  bit  channel_paused [CHANNELS];
  bit  sending = 1'b0;
  bit  paused = 1'b0;
  int  underruns_before = 0;

  assign war_window = (war_at > 0) && (next_sample[0] >= war_at - 1) &&
                      ((next_sample[0] <= war_at) || (cycle < war_sent + 10));

  always @(posedge clk) begin
    tin_valid <= 1'b0;
    if (rst_n && sending && !paused) begin
      for (int c = 0; c < channels; c++) begin
        if (next_sample[c] < samples && !channel_paused[c] && (cycle % period) == (3 * c) % period) begin
          longint value;
          value = longint'($signed(24'($urandom())));
          if (dc_input != 0)
            value = dc_value[c];
          tin_valid   <= 1'b1;
          tin_channel <= 4'(c);
          tin_count   <= 8'(next_sample[c]);
          tin_data    <= 24'(value);
          if (c == 0 && next_sample[c] == war_at)
            war_sent = cycle;
          if (c == 0 && next_sample[c] == late_read_at)
            late_sent = cycle;
          if (c == 0 && expiry_at >= 0 && next_sample[c] >= expiry_at && next_sample[c] < expiry_at + PROBES)
            probe_tin[next_sample[c] - expiry_at] = cycle;
          sample_values[c].push_back(value);
          sample_cycles[c].push_back(cycle);
          sample_answered[c].push_back(1'b0);
          next_sample[c]++;
          if (overload_checks != 0)
            sample_losses(c, next_sample[c] - 1);
        end
      end
    end
  end

  // ==========================================================================
  // tout checks
  // ==========================================================================
  int     touts = 0;
  int     checked = 0;
  int     wrong = 0;
  int     wrong_by_hop [int];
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
        if (n <= last_answered[c])
          fail($sformatf("tout for channel %0d sample %0d after the tout of its sample %0d", c, n, last_answered[c]));
        last_answered[c] = n;
        latency = cycle - sample_cycles[c][n];
        if (latency > latency_max)
          latency_max = latency;
        if (latency > 700)
          late++;
        if (overload_checks != 0 || n < 256 * (check_blocks + 2)) begin
          logic [55:0] expected;
          expected_tail(c, n, expected);
          checked++;
          if (tout_data != expected) begin
            fail($sformatf("channel %0d sample %0d: tout %h, expected %h", c, n, tout_data, expected));
            wrong++;
            wrong_by_hop[n / 256] = wrong_by_hop.exists(n / 256) ? wrong_by_hop[n / 256] + 1 : 1;
          end
        end
        if (c == 0 && expiry_at >= 0 && n >= expiry_at && n < expiry_at + PROBES) begin
          logic [55:0] probe_expected;
          expected_tail(c, n, probe_expected);
          probe_tout[n - expiry_at]  = cycle;
          probe_exact[n - expiry_at] = (tout_data == probe_expected);
        end
      end
    end
  end

  // Expiry probes: every beat taken at its planned edge, a tout with the
  // exact value for each of the first two and none for the last two. The
  // count returned is that of the last two without tout, which finish_run
  // leaves out of the underruns.
  function automatic int check_expiry();
    int silent;
    silent = 0;
    for (int pair = 0; pair < PROBES; pair += 2)
      if (probe_tin[pair] >= 0 && probe_tin[pair + 1] >= 0 && probe_tin[pair][0] == probe_tin[pair + 1][0])
        fail($sformatf("samples %0d and %0d come at cycles of one parity, so their reads share a stamp parity",
                       expiry_at + pair, expiry_at + pair + 1));
    for (int p = 0; p < PROBES; p++) begin
      int    n;
      bit    used;
      string result;
      n    = expiry_at + p;
      used = p < PROBES / 2;
      if (probe_tin[p] < 0 || probe_beat[p] < 0) begin
        fail($sformatf("expiry probe sample %0d: tin at %0d, R beat at %0d", n, probe_tin[p], probe_beat[p]));
        continue;
      end
      if (probe_tout[p] < 0)
        result = "no tout";
      else if (probe_exact[p])
        result = $sformatf("exact tout at edge %0d", probe_tout[p]);
      else
        result = $sformatf("wrong tout at edge %0d", probe_tout[p]);
      $display("INFO expiry probe sample %0d: tin taken at edge %0d, R beat at edge %0d (%0d after), %s",
               n, probe_tin[p] + 1, probe_beat[p] + 1, probe_beat[p] - probe_tin[p], result);
      if (probe_beat[p] - probe_tin[p] != probe_offset(p))
        fail($sformatf("expiry probe sample %0d: R beat taken %0d edges after its tin, not %0d",
                       n, probe_beat[p] - probe_tin[p], probe_offset(p)));
      else if (used && probe_tout[p] < 0)
        fail($sformatf("sample %0d: no tout for the R beat taken %0d edges after its tin", n, probe_offset(p)));
      else if (used && !probe_exact[p])
        fail($sformatf("sample %0d: wrong tout for the R beat taken %0d edges after its tin", n, probe_offset(p)));
      else if (!used && probe_tout[p] >= 0)
        fail($sformatf("sample %0d: tout for the expired read, R beat taken %0d edges after its tin", n, probe_offset(p)));
      else if (!used)
        silent++;
    end
    return silent;
  endfunction

  // ==========================================================================
  // Overload stressors and loss monitors
  // ==========================================================================
  localparam int BEAT_LOSS = 0;
  localparam int JOB_LOSS  = 1;
  localparam int RING_LOSS = 2;

  longint stress_start = -1;
  int     losses [CHANNELS][3];
  int     silent_from [CHANNELS][$];
  int     silent_until [CHANNELS][$];
  int     loss_hop_low [CHANNELS] = '{default: -1};
  int     loss_hop_high [CHANNELS] = '{default: -1};
  bit     job_refused [CHANNELS];
  int     reading [CHANNELS] = '{default: 1};
  int     overwritten_blocks = 0;
  int     stale_blocks = 0;

  initial begin
    if (write_stall_at >= 0) begin
      wait (next_sample[0] == write_stall_at);
      if (stress_start < 0)
        stress_start = cycle;
      write_stalling = 1'b1;
      $display("cycle %0d: AWREADY and WREADY held low for %0d cycles", cycle, write_stall);
      repeat (write_stall) @(posedge clk);
      write_stalling = 1'b0;
    end
  end

  initial begin
    if (fft_stall_at >= 0) begin
      wait (next_sample[0] == fft_stall_at);
      if (stress_start < 0)
        stress_start = cycle;
      fft_hold_armed = 1'b1;
    end
  end

  // A loss of channel c at its samples first to last. No later sample of c
  // reads a tail sample below block h+2P+4, h being the hop of the last.
  function automatic void certain_loss(int c, int first, int last, int kind);
    losses[c][kind]++;
    silent_from[c].push_back(first);
    silent_until[c].push_back(last / 256 + 2 * partitions + 4);
    if (last / 256 > loss_hop_low[c])
      loss_hop_low[c] = last / 256;
    if (last / 256 > loss_hop_high[c])
      loss_hop_high[c] = last / 256;
  endfunction

  // Dropped beats and jobs, read from the tail's own queue flags. A dropped
  // job counts at the channel's next sample.
  always @(posedge clk) begin
    if (rst_n && overload_checks != 0) begin
      if (dut.u_input.sample_valid && dut.u_input.beat_end && dut.u_input.beat_full) begin
        int c;
        c = int'(dut.u_input.sample_channel);
        certain_loss(c, next_sample[c] - 1, next_sample[c] - 1, BEAT_LOSS);
      end
      if (dut.u_sequencer.job_valid && dut.u_sequencer.queue_full)
        job_refused[int'(dut.u_sequencer.job_data[33:30])] = 1'b1;
    end
  end

  // Per accepted sample: the loss of a dropped job, and the latest hop at
  // which the sample may overwrite a block whose forward job has not ended.
  // The forward job's end is later than its reads, so this bounds the
  // overwrite losses from above.
  task automatic sample_losses(int c, int n);
    if (job_refused[c]) begin
      certain_loss(c, n, n, JOB_LOSS);
      job_refused[c] = 1'b0;
    end
    if (n / 256 >= reading[c] + 4 && n / 256 > loss_hop_high[c])
      loss_hop_high[c] = n / 256;
  endtask

  // Forward jobs against the samples of their FFT block. Samples of hop j+4
  // or later accepted before the first forward beat came surely before the
  // reads had returned. A wrong sample equal to one 2,048 later shows the
  // overwrite itself, any other wrong sample a dropped beat.
  int forward_beat = 0;
  int forward_channel;
  int forward_block;
  int forward_newer;
  int forward_other;

  always @(posedge clk) begin
    if (rst_n && overload_checks != 0 && fft_req_valid && fft_req_ready && !fft_req_inverse) begin
      int     n;
      longint value;
      if (forward_beat == 0) begin
        forward_channel = int'(dut.u_sequencer.job_channel);
        forward_block   = int'(dut.u_sequencer.job_fft_block);
        forward_newer   = 0;
        forward_other   = 0;
        if (next_sample[forward_channel] > 256 * (forward_block + 4))
          certain_loss(forward_channel, 256 * (forward_block + 4), next_sample[forward_channel] - 1, RING_LOSS);
      end
      n     = 256 * forward_block - 1024 + forward_beat;
      value = longint'($signed(fft_req_data[31:0]));
      if (n < 0) begin
        if (value != 0)
          forward_other++;
      end else if (n < sample_values[forward_channel].size() &&
                   value != sample_values[forward_channel][n]) begin
        bit newer;
        newer = 1'b0;
        for (int k = 1; k <= 3; k++)
          if (n + 2048 * k < sample_values[forward_channel].size() &&
              value == sample_values[forward_channel][n + 2048 * k])
            newer = 1'b1;
        if (newer)
          forward_newer++;
        else
          forward_other++;
      end
      forward_beat++;
      if (fft_req_last) begin
        if (forward_newer != 0)
          overwritten_blocks++;
        if (forward_other != 0)
          stale_blocks++;
        if (forward_newer != 0 || forward_other != 0)
          $display("cycle %0d: forward job of channel %0d block %0d: %0d samples written over, %0d other wrong samples",
                   cycle, forward_channel, forward_block, forward_newer, forward_other);
        forward_beat = 0;
      end
    end
  end

  // End of a forward job, at its last response beat
  always @(posedge clk) begin
    if (rst_n && fft_rsp_valid && fft_rsp_ready && fft_rsp_last && answer_inverse.size() != 0) begin
      if (!answer_inverse.pop_front() && overload_checks != 0)
        reading[int'(dut.u_sequencer.job_channel)] = int'(dut.u_sequencer.job_fft_block) + 1;
    end
  end

  // Samples of channel c accepted up to a cycle
  function automatic int samples_by(int c, longint at);
    int count;
    count = 0;
    while (count < sample_cycles[c].size() && sample_cycles[c][count] <= at)
      count++;
    return count;
  endfunction

  // Exact results before the stress, every kind of loss provoked, no tail
  // sample for a channel's samples after a loss below block h+2P+4, and a
  // tail sample for every sample from the upper bound of h+2P+4 on, plus a
  // margin
  task automatic check_overload();
    int total [3];
    total = '{0, 0, 0};
    for (int c = 0; c < channels; c++)
      for (int kind = 0; kind < 3; kind++)
        total[kind] += losses[c][kind];
    $display("losses: sample beats dropped %0d, jobs dropped %0d, samples of hop j+4 before the forward reads of block j %0d",
             total[BEAT_LOSS], total[JOB_LOSS], total[RING_LOSS]);
    $display("forward blocks with samples written over %0d, with other wrong samples %0d; sample beats landed under an open read %0d",
             overwritten_blocks, stale_blocks, ring_writes_under_reads);
    if (wrong != 0) begin
      string tally;
      tally = "";
      foreach (wrong_by_hop[hop])
        tally = {tally, $sformatf(" hop %0d: %0d,", hop, wrong_by_hop[hop])};
      $display("wrong tail samples delivered %0d, by hop:%s", wrong, tally.substr(0, tally.len() - 2));
    end
    if (total[BEAT_LOSS] == 0)
      fail("no sample beat met a full sample-beat queue");
    if (total[JOB_LOSS] == 0)
      fail("no job met a full job queue");
    if (total[RING_LOSS] == 0)
      fail("no sample of hop j+4 came before the forward reads of block j");
    for (int c = 0; c < channels; c++) begin
      int stressed;
      int resume;
      int first_answered;
      int missing;
      int early;
      int silent_to;
      stressed = samples_by(c, stress_start);
      for (int n = 0; n < stressed; n++)
        if (!sample_answered[c][n]) begin
          fail($sformatf("channel %0d sample %0d before the stress got no tout", c, n));
          break;
        end
      early = 0;
      silent_to = 0;
      for (int n = 0; n < sample_values[c].size(); n++) begin
        bit silent;
        silent = 1'b0;
        for (int i = 0; i < silent_from[c].size(); i++)
          if (n > silent_from[c][i] && n / 256 < silent_until[c][i])
            silent = 1'b1;
        if (silent && sample_answered[c][n]) begin
          if (early == 0)
            fail($sformatf("channel %0d sample %0d got a tout while its losses withhold block %0d",
                           c, n, n / 256));
          early++;
        end
      end
      foreach (silent_until[c][i])
        if (silent_until[c][i] > silent_to)
          silent_to = silent_until[c][i];
      if (loss_hop_high[c] < 0) begin
        $display("channel %0d: no loss", c);
        continue;
      end
      resume = 256 * (loss_hop_high[c] + 2 * partitions + 4 + resume_margin);
      first_answered = -1;
      for (int n = 256 * loss_hop_high[c]; n < sample_values[c].size(); n++)
        if (sample_answered[c][n]) begin
          first_answered = n;
          break;
        end
      missing = 0;
      for (int n = resume; n < sample_values[c].size(); n++)
        if (!sample_answered[c][n]) begin
          if (missing == 0)
            fail($sformatf("channel %0d sample %0d, block %0d, got no tout", c, n, n / 256));
          missing++;
        end
      $display("channel %0d: losses %0d beat, %0d job, %0d ring; last loss in hop %0d to %0d; withheld up to block %0d, %0d touts there; first tout from hop %0d for sample %0d (block %0d); %0d samples from block %0d on without tout",
               c, losses[c][BEAT_LOSS], losses[c][JOB_LOSS], losses[c][RING_LOSS], loss_hop_low[c],
               loss_hop_high[c], silent_to - 1, early, loss_hop_high[c], first_answered,
               first_answered / 256, missing, resume / 256);
      if (sample_values[c].size() < resume + 256)
        fail($sformatf("channel %0d has %0d samples, fewer than a hop past block %0d",
                       c, sample_values[c].size(), resume / 256));
    end
  endtask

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
  // Register file clock gates
  // ==========================================================================
  // While scan_en is low, each port's clock pin must rise once in every
  // cycle with its enable high and never in a cycle with it low. An edge is
  // checked at the pin, where the enable still holds its value of the cycle
  // that ends, as the macro samples it. A missing edge is looked for one
  // cycle later, because the pin's edge and the rising edge of clk come in
  // the same time step in either order.
  localparam int    PORTS = 12;
  localparam string PORT_NAMES [PORTS] = '{
    "u_a_prefetch.u_bank0 read",     "u_a_prefetch.u_bank0 write",
    "u_a_prefetch.u_bank1 read",     "u_a_prefetch.u_bank1 write",
    "u_b_prefetch.u_bank0 read",     "u_b_prefetch.u_bank0 write",
    "u_b_prefetch.u_bank1 read",     "u_b_prefetch.u_bank1 write",
    "u_axi_write.u_stage_low read",  "u_axi_write.u_stage_low write",
    "u_axi_write.u_stage_high read", "u_axi_write.u_stage_high write"
  };

  int     port_edges       [PORTS];
  int     port_enabled     [PORTS];
  int     port_idle        [PORTS];
  int     port_wrong       [PORTS];
  int     port_missing     [PORTS];
  longint port_edge_cycle  [PORTS] = '{default: -1};
  longint port_edge_before [PORTS] = '{default: -1};
  bit     port_expected    [PORTS];

  // The gate's latch keeps its initial value up to the first falling edge
  // of clk, so cycle 0 is left unchecked
  function automatic void gate_edge(int p, logic enable, logic scan);
    if (cycle == 0 || scan)
      return;
    port_edges[p]++;
    if (!enable || port_edge_cycle[p] == cycle) begin
      port_wrong[p]++;
      if (port_wrong[p] == 1 && !enable)
        fail($sformatf("%s clock pin rose with the enable at 0", PORT_NAMES[p]));
      else if (port_wrong[p] == 1)
        fail($sformatf("%s clock pin rose a second time in the cycle", PORT_NAMES[p]));
    end
    port_edge_before[p] = port_edge_cycle[p];
    port_edge_cycle[p]  = cycle;
  endfunction

  always @(posedge dut.u_a_prefetch.u_bank0.u_macro.rclk)
    gate_edge(0, dut.u_a_prefetch.u_bank0.u_macro.ren_in, dut.u_a_prefetch.u_bank0.scan_en);
  always @(posedge dut.u_a_prefetch.u_bank0.u_macro.wclk)
    gate_edge(1, dut.u_a_prefetch.u_bank0.u_macro.wen_in, dut.u_a_prefetch.u_bank0.scan_en);
  always @(posedge dut.u_a_prefetch.u_bank1.u_macro.rclk)
    gate_edge(2, dut.u_a_prefetch.u_bank1.u_macro.ren_in, dut.u_a_prefetch.u_bank1.scan_en);
  always @(posedge dut.u_a_prefetch.u_bank1.u_macro.wclk)
    gate_edge(3, dut.u_a_prefetch.u_bank1.u_macro.wen_in, dut.u_a_prefetch.u_bank1.scan_en);
  always @(posedge dut.u_b_prefetch.u_bank0.u_macro.rclk)
    gate_edge(4, dut.u_b_prefetch.u_bank0.u_macro.ren_in, dut.u_b_prefetch.u_bank0.scan_en);
  always @(posedge dut.u_b_prefetch.u_bank0.u_macro.wclk)
    gate_edge(5, dut.u_b_prefetch.u_bank0.u_macro.wen_in, dut.u_b_prefetch.u_bank0.scan_en);
  always @(posedge dut.u_b_prefetch.u_bank1.u_macro.rclk)
    gate_edge(6, dut.u_b_prefetch.u_bank1.u_macro.ren_in, dut.u_b_prefetch.u_bank1.scan_en);
  always @(posedge dut.u_b_prefetch.u_bank1.u_macro.wclk)
    gate_edge(7, dut.u_b_prefetch.u_bank1.u_macro.wen_in, dut.u_b_prefetch.u_bank1.scan_en);
  always @(posedge dut.u_axi_write.u_stage_low.u_macro.rclk)
    gate_edge(8, dut.u_axi_write.u_stage_low.u_macro.ren_in, dut.u_axi_write.u_stage_low.scan_en);
  always @(posedge dut.u_axi_write.u_stage_low.u_macro.wclk)
    gate_edge(9, dut.u_axi_write.u_stage_low.u_macro.wen_in, dut.u_axi_write.u_stage_low.scan_en);
  always @(posedge dut.u_axi_write.u_stage_high.u_macro.rclk)
    gate_edge(10, dut.u_axi_write.u_stage_high.u_macro.ren_in, dut.u_axi_write.u_stage_high.scan_en);
  always @(posedge dut.u_axi_write.u_stage_high.u_macro.wclk)
    gate_edge(11, dut.u_axi_write.u_stage_high.u_macro.wen_in, dut.u_axi_write.u_stage_high.scan_en);

  // Enabled cycles, and the edge of the cycle before
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] port_scan;

  assign port_enable = {
    dut.u_axi_write.u_stage_high.u_macro.wen_in, dut.u_axi_write.u_stage_high.u_macro.ren_in,
    dut.u_axi_write.u_stage_low.u_macro.wen_in,  dut.u_axi_write.u_stage_low.u_macro.ren_in,
    dut.u_b_prefetch.u_bank1.u_macro.wen_in,     dut.u_b_prefetch.u_bank1.u_macro.ren_in,
    dut.u_b_prefetch.u_bank0.u_macro.wen_in,     dut.u_b_prefetch.u_bank0.u_macro.ren_in,
    dut.u_a_prefetch.u_bank1.u_macro.wen_in,     dut.u_a_prefetch.u_bank1.u_macro.ren_in,
    dut.u_a_prefetch.u_bank0.u_macro.wen_in,     dut.u_a_prefetch.u_bank0.u_macro.ren_in
  };
  assign port_scan = {
    {2{dut.u_axi_write.u_stage_high.scan_en}}, {2{dut.u_axi_write.u_stage_low.scan_en}},
    {2{dut.u_b_prefetch.u_bank1.scan_en}},     {2{dut.u_b_prefetch.u_bank0.scan_en}},
    {2{dut.u_a_prefetch.u_bank1.scan_en}},     {2{dut.u_a_prefetch.u_bank0.scan_en}}
  };

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_expected[p] && port_edge_cycle[p] != cycle - 1 && port_edge_before[p] != cycle - 1) begin
        port_missing[p]++;
        if (port_missing[p] == 1)
          fail($sformatf("%s clock pin did not rise in the cycle before, with the enable at 1", PORT_NAMES[p]));
      end
      port_expected[p] = cycle != 0 && !port_scan[p] && port_enable[p];
      if (cycle != 0 && !port_scan[p]) begin
        if (port_enable[p])
          port_enabled[p]++;
        else
          port_idle[p]++;
      end
    end
  end

  // Totals, one line for each port. Without tail partitions the prefetch
  // buffers stay unused, so a port whose enable never rose is only noted.
  task automatic check_clock_gates();
    for (int p = 0; p < PORTS; p++) begin
      $display("INFO %s: %0d clock pin edges, %0d cycles with the enable high, %0d with it low, %0d edges wrong, %0d missing",
               PORT_NAMES[p], port_edges[p], port_enabled[p], port_idle[p], port_wrong[p], port_missing[p]);
      if (port_enabled[p] + port_idle[p] == 0)
        fail($sformatf("%s clock gate not checked in any cycle", PORT_NAMES[p]));
      else if (port_enabled[p] == 0)
        $display("INFO %s: enable never high, only the gated cycles are checked", PORT_NAMES[p]);
      if (port_wrong[p] != 0 || port_missing[p] != 0 || port_edges[p] != port_enabled[p])
        fail($sformatf("%s clock gate does not follow its enable: %0d edges for %0d enabled cycles, %0d edges wrong, %0d missing",
                       PORT_NAMES[p], port_edges[p], port_enabled[p], port_wrong[p], port_missing[p]));
    end
  endtask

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

    // Re-enable of channel 0 after a quiet spell. With reenable_poisoned
    // the channel must still be poisoned at its disable, so that the new
    // activation shows whether the enable releases the guard.
    if (reenable_at > 0) begin
      wait (next_sample[0] == reenable_at);
      paused = 1'b1;
      repeat (1500) @(posedge clk);
      if (reenable_poisoned != 0 && !dut.u_input.poisoned[0])
        fail("channel 0 is not poisoned at its disable");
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
      // The waiting read returns after its sample's result slot, so the
      // tail may drop its tout. A tout that does come is checked as exact.
      if (tail_returns != reads_tail)
        fail($sformatf("%0d of %0d tail sample reads returned across the DRAM_BASE write",
                       tail_returns, reads_tail));
      restart_channel(0);
      cfg_enable[0] <= 1'b1;
      restarted = 1'b1;
      repeat (5) @(posedge clk);
      paused = 1'b0;
      $display("cycle %0d: channel 0 enabled with P %0d at %h", cycle, partitions, dram_base);
    end

    for (int c = 0; c < channels; c++)
      wait (next_sample[c] == samples);
    repeat (5000) @(posedge clk);
    finish_run();
  end

  // Re-enable of every channel in turn while the others keep running
  initial begin
    if (reenable_each_at > 0) begin
      wait (next_sample[0] == reenable_each_at);
      for (int c = 0; c < channels; c++) begin
        channel_paused[c] = 1'b1;
        repeat (1500) @(posedge clk);
        cfg_enable[c] <= 1'b0;
        repeat (30) @(posedge clk);
        restart_channel(c);
        cfg_enable[c] <= 1'b1;
        repeat (5) @(posedge clk);
        channel_paused[c] = 1'b0;
        $display("cycle %0d: channel %0d enabled again", cycle, c);
      end
    end
  end

  // Disable and enable of channel 0 while the fabric holds the tail sample
  // reads of 16 samples. The held reads are answered 38 cycles into the
  // new activation, whose first 16 samples come back to back.
  initial begin
    if (late_reenable_at > 0) begin
      wait (next_sample[0] == late_reenable_at + 1);
      holding_tail_reads = 1'b1;
      wait (next_sample[0] == late_reenable_at + 16);
      paused = 1'b1;
      holding_tail_reads = 1'b0;
      repeat (850) @(posedge clk);
      cfg_enable[0] <= 1'b0;
      repeat (300) @(posedge clk);
      restart_channel(0);
      samples = 16;
      period  = 1;
      cfg_enable[0] <= 1'b1;
      repeat (5) @(posedge clk);
      paused = 1'b0;
      $display("cycle %0d: channel 0 enabled again, %0d tail sample reads held", cycle, reads_tail - tail_returns);
      repeat (38) @(posedge clk);
      release_tail_reads();
      $display("cycle %0d: held tail sample reads answered", cycle);
    end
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
    last_answered[c] = -1;
    next_sample[c] = 0;
    epoch[c]++;
  endtask

  task automatic finish_run();
    int underruns;
    int expired;
    underruns = 0;
    for (int c = 0; c < channels; c++)
      for (int n = 0; n < sample_values[c].size(); n++)
        if (!sample_answered[c][n])
          underruns++;
    expired = (expiry_at >= 0) ? check_expiry() : 0;
    $display("settings: partitions %0d channels %0d period %0d samples %0d dram latency %0d stall %0d%%",
             partitions, channels, period, samples, dram_latency, stall_percent);
    $display("touts %0d, checked against the reference %0d, without tout %0d (before a restart %0d), later than 700 cycles %0d, longest %0d",
             touts, checked, underruns, underruns_before, late, latency_max);
    $display("FFT jobs: forward %0d inverse %0d; AXI writes %0d (input %0d delay %0d spectrum %0d tail %0d), read beats %0d",
             forward_jobs, inverse_jobs, write_count, region_writes[1], region_writes[2],
             region_writes[3], region_writes[4], read_beats);
    if (negative_saturations != 0 || min_saturations != 0)
      $display("bins of Y at -2^31 in the reference: %0d", negative_saturations);
    if (negative_saturations < min_saturations)
      fail($sformatf("%0d bins of Y saturated at -2^31, fewer than %0d", negative_saturations, min_saturations));
    if (passes != 0)
      $display("CMAC passes of at least %0d CMACs: %0d, rate per 100 cycles min %0d max %0d",
               rate_count, passes, rate_min, rate_max);
    if (read_error_beat >= 0) begin
      if (error_pulses != 1)
        fail($sformatf("%0d cfg_axi_error pulses for one read error", error_pulses));
    end else if (error_pulses != 0) begin
      fail("cfg_axi_error without an error response");
    end
    if (underruns != expired && read_error_beat < 0 && allow_underrun == 0)
      fail($sformatf("%0d samples got no tout", underruns - expired));
    if (overload_checks != 0)
      check_overload();
    $display("payload changes before ready: AW %0d, AR %0d, W %0d", aw_changes, ar_changes, w_changes);
    $display("write order: %0d addresses and %0d data beats presented, %0d beats before their address, %0d addresses more than 8 ahead, most ahead %0d",
             aw_presented, w_presented, early_beats, far_addresses, ahead_max);
    if (checked < min_checked)
      fail($sformatf("%0d touts checked, fewer than %0d", checked, min_checked));
    if (passes != 0 && rate_min < min_rate)
      fail($sformatf("CMAC rate %0d below %0d", rate_min, min_rate));
    check_clock_gates();
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
