// ============================================================================
// conv_cluster_tb.sv : self-checking testbench of the FIR cluster chain
// ============================================================================
`timescale 1ns / 1ps

module conv_cluster_tb;

  import conv_pkg::*;

  // Four clusters in a chain, as in the top
  localparam int CHAIN          = CLUSTERS;
  localparam int BURST_CYCLES   = (IN_FLIGHT_MAX * TAPS_PER_CLUSTER + LANES - 1) / LANES;
  localparam int OWN_LIMIT      = (LANES == 4) ? 550 : 730;
  localparam int CHAIN_LIMIT    = 760;
  localparam int CLEAR_CYCLES   = 256;

  // Burst that runs while channel 3 is cleared
  localparam int CLEAR_BURST [12] = '{0, 11, 1, 2, 4, 5, 6, 7, 8, 9, 10, 12};
  localparam int CLEAR_RUN_CYCLES = (12 * TAPS_PER_CLUSTER + LANES - 1) / LANES;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Chain
  // --------------------------------------------------------------------------
  logic [CHAIN:0]                   smp_valid;
  logic [CHAIN:0][CHANNEL_BITS-1:0] smp_channel;
  logic [CHAIN:0][COUNT_BITS-1:0]   smp_count;
  logic [CHAIN:0][SAMPLE_BITS-1:0]  smp_data;

  logic [CHAIN-1:0]                   part_valid;
  logic [CHAIN-1:0][CHANNEL_BITS-1:0] part_channel;
  logic [CHAIN-1:0][COUNT_BITS-1:0]   part_count;
  logic [CHAIN-1:0][ACC_BITS-1:0]     part_data;

  logic [CHAIN-1:0]                   cfg_req;
  logic [CHAIN-1:0][1:0]              cfg_op;
  logic [CHAIN-1:0][CHANNEL_BITS-1:0] cfg_channel;
  logic [CHAIN-1:0][TAP_BITS-1:0]     cfg_tap;
  logic [CHAIN-1:0][COEF_BITS-1:0]    cfg_wdata;
  logic [CHAIN-1:0]                   cfg_ack;
  logic [CHAIN-1:0][COEF_BITS-1:0]    cfg_rdata;
  logic [CHAIN-1:0]                   cfg_clearing;
  logic [CHAIN-1:0]                   cfg_pass_active;
  logic [CHAIN-1:0][3:0]              scan_out;

  for (genvar k = 0; k < CHAIN; k++) begin : g_cluster
    conv_cluster u_dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .smp_in_valid    (smp_valid[k]),
      .smp_in_channel  (smp_channel[k]),
      .smp_in_count    (smp_count[k]),
      .smp_in_data     (smp_data[k]),
      .smp_out_valid   (smp_valid[k+1]),
      .smp_out_channel (smp_channel[k+1]),
      .smp_out_count   (smp_count[k+1]),
      .smp_out_data    (smp_data[k+1]),
      .part_valid      (part_valid[k]),
      .part_channel    (part_channel[k]),
      .part_count      (part_count[k]),
      .part_data       (part_data[k]),
      .cfg_req         (cfg_req[k]),
      .cfg_op          (cfg_op[k]),
      .cfg_channel     (cfg_channel[k]),
      .cfg_tap         (cfg_tap[k]),
      .cfg_wdata       (cfg_wdata[k]),
      .cfg_ack         (cfg_ack[k]),
      .cfg_rdata       (cfg_rdata[k]),
      .cfg_clearing    (cfg_clearing[k]),
      .cfg_pass_active (cfg_pass_active[k]),
      .scan_en         (1'b0),
      .scan_in         (4'b0),
      .scan_out        (scan_out[k])
    );
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  // history[k][c][0] is the newest sample that cluster k received for channel c
  int     coef_model [CHAIN][CHANNELS][TAPS_PER_CLUSTER];
  int     history    [CHAIN][CHANNELS][TAPS_PER_CLUSTER];

  typedef struct {
    int     channel;
    int     count;
    longint value;
    int     arrival;
  } expect_t;

  expect_t part_expect  [CHAIN][$];
  expect_t evict_expect [CHAIN][$];
  int      chain_arrival [$];

  int  errors        = 0;
  int  parts_checked = 0;
  int  evicts_checked = 0;
  int  own_latency_min [CHAIN];
  int  own_latency_max [CHAIN];
  int  hop_latency_min [CHAIN];
  int  hop_latency_max [CHAIN];
  int  chain_latency_max = 0;
  int  phase_latency_max = 0;
  bit  in_reset = 1'b1;

  function automatic int sign24(input logic [23:0] value);
    return int'($signed(value));
  endfunction

  // Model update on every arrival
  always @(posedge clk) begin
    if (!in_reset) begin
      for (int k = 0; k < CHAIN; k++) begin
        if (smp_valid[k]) begin
          expect_t part_item;
          expect_t evict_item;
          int      c;
          longint  sum;

          c = int'(smp_channel[k]);
          evict_item.channel = c;
          evict_item.count   = int'(smp_count[k]);
          evict_item.value   = longint'(history[k][c][TAPS_PER_CLUSTER-1]);
          evict_item.arrival = cycle;
          evict_expect[k].push_back(evict_item);

          for (int i = TAPS_PER_CLUSTER - 1; i > 0; i--)
            history[k][c][i] = history[k][c][i-1];
          history[k][c][0] = sign24(smp_data[k]);

          sum = 0;
          for (int i = 0; i < TAPS_PER_CLUSTER; i++)
            sum += longint'(coef_model[k][c][i]) * longint'(history[k][c][i]);
          part_item.channel = c;
          part_item.count   = int'(smp_count[k]);
          part_item.value   = sum;
          part_item.arrival = cycle;
          part_expect[k].push_back(part_item);

          if (k == 0)
            chain_arrival.push_back(cycle);
        end
      end
    end
  end

  // Output checks
  always @(posedge clk) begin
    if (!in_reset) begin
      for (int k = 0; k < CHAIN; k++) begin
        if (part_valid[k]) begin
          expect_t item;
          longint  got;
          int      latency;

          got = longint'($signed(part_data[k]));
          if (part_expect[k].size() == 0) begin
            $display("ERROR cycle %0d: C%0d part without a sample", cycle, k);
            errors++;
          end else begin
            item = part_expect[k].pop_front();
            if (item.channel != int'(part_channel[k]) || item.count != int'(part_count[k])
                || item.value != got) begin
              $display("ERROR cycle %0d: C%0d part ch %0d cnt %0d data %0d, expected ch %0d cnt %0d data %0d",
                       cycle, k, part_channel[k], part_count[k], got,
                       item.channel, item.count, item.value);
              errors++;
            end
            latency = cycle - item.arrival;
            if (latency > own_latency_max[k])
              own_latency_max[k] = latency;
            if (latency < own_latency_min[k])
              own_latency_min[k] = latency;
            if (latency > OWN_LIMIT) begin
              $display("ERROR cycle %0d: C%0d partial %0d cycles after its sample", cycle, k, latency);
              errors++;
            end
            parts_checked++;
          end
          if (k == CHAIN - 1 && chain_arrival.size() > 0) begin
            latency = cycle - chain_arrival.pop_front();
            if (latency > chain_latency_max)
              chain_latency_max = latency;
            if (latency > phase_latency_max)
              phase_latency_max = latency;
            if (latency > CHAIN_LIMIT) begin
              $display("ERROR cycle %0d: C3 partial %0d cycles after the sample entered C0", cycle, latency);
              errors++;
            end
          end
        end

        if (smp_valid[k+1]) begin
          expect_t item;
          int      latency;

          if (evict_expect[k].size() == 0) begin
            $display("ERROR cycle %0d: C%0d evicts without a sample", cycle, k);
            errors++;
          end else begin
            item = evict_expect[k].pop_front();
            if (item.channel != int'(smp_channel[k+1]) || item.count != int'(smp_count[k+1])
                || item.value != longint'(sign24(smp_data[k+1]))) begin
              $display("ERROR cycle %0d: C%0d evicts ch %0d cnt %0d data %0d, expected ch %0d cnt %0d data %0d",
                       cycle, k, smp_channel[k+1], smp_count[k+1], sign24(smp_data[k+1]),
                       item.channel, item.count, item.value);
              errors++;
            end
            latency = cycle - item.arrival;
            if (latency > hop_latency_max[k])
              hop_latency_max[k] = latency;
            if (latency < hop_latency_min[k])
              hop_latency_min[k] = latency;
            evicts_checked++;
          end
        end
      end
    end
  end

  // A partial still missing past the bound is reported once, at the first
  // cycle past it, so that a sample held in a cluster shows without traffic
  always @(posedge clk) begin
    if (!in_reset) begin
      for (int k = 0; k < CHAIN; k++) begin
        if (part_expect[k].size() > 0 && cycle - part_expect[k][0].arrival == OWN_LIMIT + 1) begin
          $display("ERROR cycle %0d: C%0d partial of ch %0d cnt %0d still missing %0d cycles after its sample",
                   cycle, k, part_expect[k][0].channel, part_expect[k][0].count, OWN_LIMIT + 1);
          errors++;
        end
      end
    end
  end

  // cfg_clearing through every CFG_CLEAR
  // Once risen, it must stay high up to and including the cfg_ack cycle. The
  // port is sampled at the falling edge, because the request is driven from
  // the same rising edge at which this monitor would otherwise run.
  bit [CHAIN-1:0] clear_shown;

  always @(negedge clk) begin
    if (in_reset) begin
      clear_shown = '0;
    end else begin
      for (int k = 0; k < CHAIN; k++) begin
        if (cfg_req[k] && cfg_op[k] == CFG_CLEAR) begin
          if (cfg_clearing[k]) begin
            clear_shown[k] = 1'b1;
          end else if (clear_shown[k] || cfg_ack[k]) begin
            $display("ERROR cycle %0d: C%0d cfg_clearing low during its CFG_CLEAR of channel %0d%s",
                     cycle, k, cfg_channel[k], cfg_ack[k] ? " at cfg_ack" : "");
            errors++;
          end
          if (cfg_ack[k])
            clear_shown[k] = 1'b0;
        end
      end
    end
  end

  // The sample buffer of a cluster never holds more than 16 entries
  always @(posedge clk) begin
    if (!in_reset) begin
      for (int k = 0; k < CHAIN; k++) begin
        if (fill_level(k) > IN_FLIGHT_MAX) begin
          $display("ERROR cycle %0d: C%0d sample buffer overflow", cycle, k);
          errors++;
        end
      end
    end
  end

  function automatic int fill_level(input int k);
    case (k)
      0:       return int'(5'(g_cluster[0].u_dut.u_queue.fill_ptr - g_cluster[0].u_dut.u_queue.write_ptr));
      1:       return int'(5'(g_cluster[1].u_dut.u_queue.fill_ptr - g_cluster[1].u_dut.u_queue.write_ptr));
      2:       return int'(5'(g_cluster[2].u_dut.u_queue.fill_ptr - g_cluster[2].u_dut.u_queue.write_ptr));
      default: return int'(5'(g_cluster[3].u_dut.u_queue.fill_ptr - g_cluster[3].u_dut.u_queue.write_ptr));
    endcase
  endfunction

  // Longest run of consecutive pass cycles in C0
  int pass_run = 0;
  int pass_run_max = 0;

  always @(posedge clk) begin
    if (cfg_pass_active[0]) begin
      pass_run <= pass_run + 1;
      if (pass_run + 1 > pass_run_max)
        pass_run_max <= pass_run + 1;
    end else begin
      pass_run <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient bank cycles of every configuration operation
  // --------------------------------------------------------------------------
  // cfg_ack comes five cycles after cfg_req at the earliest, later by at most
  // the longest run of pass cycles
  localparam int ACK_FIRST = 5;
  localparam int ACK_LIMIT = ACK_FIRST + BURST_CYCLES;

  int coef_operations [CHAIN];
  int coef_wait_max   [CHAIN];
  int coef_holds      [CHAIN];

  for (genvar k = 0; k < CHAIN; k++) begin : g_coef_watch
    logic       bank_access;
    logic       bank_store;
    logic       pass_held;
    bit         open;
    bit         armed;
    logic [1:0] op;
    int         request_cycle;
    int         ack_cycle;
    int         access_cycles [$];
    bit         access_store  [$];
    int         hold_cycles   [$];

    assign bank_access = |g_cluster[k].u_dut.coef_enable && !g_cluster[k].u_dut.slot_pass;
    assign bank_store  = |g_cluster[k].u_dut.coef_write;
    assign pass_held   = g_cluster[k].u_dut.u_sched.ready
                      && !g_cluster[k].u_dut.u_sched.run_valid
                      && g_cluster[k].u_dut.u_sched.store_coef;

    function automatic string op_name(input logic [1:0] code);
      case (code)
        CFG_READ:  return "CFG_READ";
        CFG_WRITE: return "CFG_WRITE";
        CFG_CLEAR: return "CFG_CLEAR";
        default:   return "no operation";
      endcase
    endfunction

    function automatic string access_name(input bit store);
      if (store)
        return "write";
      return "read";
    endfunction

    function automatic string bank_cycles();
      string text;
      text = "";
      foreach (access_cycles[i])
        text = {text, $sformatf(" %s at %0d", access_name(access_store[i]), access_cycles[i] - cycle)};
      if (text == "")
        text = " none";
      return text;
    endfunction

    // Sampled at the rising edge like the cluster's own input flops, so that
    // cfg_req is seen in the same cycle as by the cluster
    always @(posedge clk) begin
      if (in_reset) begin
        open  = 1'b0;
        armed = 1'b1;
        access_cycles.delete();
        access_store.delete();
        hold_cycles.delete();
      end else begin

        // Request taken once cfg_req has been low since the last cfg_ack
        if (!cfg_req[k]) begin
          armed = 1'b1;
        end else if (armed && !open) begin
          open          = 1'b1;
          armed         = 1'b0;
          op            = cfg_op[k];
          request_cycle = cycle;
        end

        if (bank_access) begin
          if (open) begin
            access_cycles.push_back(cycle);
            access_store.push_back(bank_store);
          end else begin
            $display("ERROR cycle %0d: C%0d coefficient bank %s at cfg_ack + %0d, after its %s ended",
                     cycle, k, access_name(bank_store), cycle - ack_cycle, op_name(op));
            errors++;
          end
        end

        if (pass_held) begin
          if (open) begin
            hold_cycles.push_back(cycle);
          end else begin
            $display("ERROR cycle %0d: C%0d pass held by a coefficient store at cfg_ack + %0d, after its %s ended",
                     cycle, k, cycle - ack_cycle, op_name(op));
            errors++;
          end
        end

        // Bank cycles and the request-to-acknowledge time at cfg_ack
        if (open && cfg_ack[k]) begin
          bit expected;
          bit coefficient;

          coefficient = (op == CFG_READ) || (op == CFG_WRITE);
          case (op)
            CFG_READ:  expected = access_cycles.size() == 1 && access_cycles[0] == cycle - 2
                                  && !access_store[0];
            CFG_WRITE: expected = access_cycles.size() == 2 && access_cycles[0] == cycle - 2
                                  && !access_store[0] && access_cycles[1] == cycle - 1
                                  && access_store[1];
            default:   expected = access_cycles.size() == 0;
          endcase
          if (!expected) begin
            $display("ERROR cycle %0d: C%0d %s coefficient bank cycles from cfg_ack:%s",
                     cycle, k, op_name(op), bank_cycles());
            errors++;
          end

          foreach (hold_cycles[i]) begin
            if (op != CFG_WRITE || hold_cycles[i] != cycle - 2) begin
              $display("ERROR cycle %0d: C%0d pass held by a coefficient store at %0d from cfg_ack of its %s",
                       cycle, k, hold_cycles[i] - cycle, op_name(op));
              errors++;
            end
          end
          coef_holds[k] += hold_cycles.size();

          if (coefficient) begin
            if (cycle - request_cycle > ACK_LIMIT) begin
              $display("ERROR cycle %0d: C%0d %s acknowledged %0d cycles after cfg_req, limit %0d",
                       cycle, k, op_name(op), cycle - request_cycle, ACK_LIMIT);
              errors++;
            end
            if (cycle - request_cycle > coef_wait_max[k])
              coef_wait_max[k] = cycle - request_cycle;
            coef_operations[k]++;
          end

          open      = 1'b0;
          ack_cycle = cycle;
          access_cycles.delete();
          access_store.delete();
          hold_cycles.delete();
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory clock gates
  // --------------------------------------------------------------------------
  // While scan_en is low, a macro's clock pin must rise once in every cycle
  // with ce_in high and never in a cycle with ce_in low. An edge is checked
  // at the pin, where ce_in still holds its value of the cycle that ends, as
  // the macro samples it. A missing edge is looked for one cycle later,
  // because the pin's edge and the rising edge of clk come in the same time
  // step in either order.
  localparam int    MEMORIES = 4;
  localparam string MEMORY_NAMES [MEMORIES] = '{"u_hist_even", "u_hist_odd", "u_coef_even", "u_coef_odd"};

  int memory_edges       [CHAIN][MEMORIES];
  int memory_enabled     [CHAIN][MEMORIES];
  int memory_idle        [CHAIN][MEMORIES];
  int memory_wrong       [CHAIN][MEMORIES];
  int memory_missing     [CHAIN][MEMORIES];
  int memory_edge_cycle  [CHAIN][MEMORIES] = '{default: '{default: -1}};
  int memory_edge_before [CHAIN][MEMORIES] = '{default: '{default: -1}};

  // The gate's latch keeps its initial value up to the first falling edge
  // of clk, so cycle 0 is left unchecked
  function automatic void gate_edge(input int k, input int m, input logic enable, input logic scan);
    if (cycle == 0 || scan)
      return;
    memory_edges[k][m]++;
    if (!enable || memory_edge_cycle[k][m] == cycle) begin
      memory_wrong[k][m]++;
      if (memory_wrong[k][m] == 1 && !enable)
        $display("ERROR cycle %0d: C%0d %s clock pin rose with ce_in 0", cycle, k, MEMORY_NAMES[m]);
      else if (memory_wrong[k][m] == 1)
        $display("ERROR cycle %0d: C%0d %s clock pin rose a second time in the cycle", cycle, k, MEMORY_NAMES[m]);
      errors++;
    end
    memory_edge_before[k][m] = memory_edge_cycle[k][m];
    memory_edge_cycle[k][m]  = cycle;
  endfunction

  for (genvar k = 0; k < CHAIN; k++) begin : g_gate_watch
    logic [MEMORIES-1:0] pin_enable;
    logic [MEMORIES-1:0] pin_scan;
    bit   [MEMORIES-1:0] expected = '0;

    always @(posedge g_cluster[k].u_dut.u_hist_even.u_macro.clk)
      gate_edge(k, 0, g_cluster[k].u_dut.u_hist_even.u_macro.ce_in, g_cluster[k].u_dut.u_hist_even.scan_en);
    always @(posedge g_cluster[k].u_dut.u_hist_odd.u_macro.clk)
      gate_edge(k, 1, g_cluster[k].u_dut.u_hist_odd.u_macro.ce_in, g_cluster[k].u_dut.u_hist_odd.scan_en);
    always @(posedge g_cluster[k].u_dut.u_coef_even.u_macro.clk)
      gate_edge(k, 2, g_cluster[k].u_dut.u_coef_even.u_macro.ce_in, g_cluster[k].u_dut.u_coef_even.scan_en);
    always @(posedge g_cluster[k].u_dut.u_coef_odd.u_macro.clk)
      gate_edge(k, 3, g_cluster[k].u_dut.u_coef_odd.u_macro.ce_in, g_cluster[k].u_dut.u_coef_odd.scan_en);

    // Enabled cycles, and the edge of the cycle before
    assign pin_enable = {g_cluster[k].u_dut.u_coef_odd.u_macro.ce_in,
                         g_cluster[k].u_dut.u_coef_even.u_macro.ce_in,
                         g_cluster[k].u_dut.u_hist_odd.u_macro.ce_in,
                         g_cluster[k].u_dut.u_hist_even.u_macro.ce_in};
    assign pin_scan   = {g_cluster[k].u_dut.u_coef_odd.scan_en,
                         g_cluster[k].u_dut.u_coef_even.scan_en,
                         g_cluster[k].u_dut.u_hist_odd.scan_en,
                         g_cluster[k].u_dut.u_hist_even.scan_en};

    always @(posedge clk) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (expected[m] && memory_edge_cycle[k][m] != cycle - 1 && memory_edge_before[k][m] != cycle - 1) begin
          memory_missing[k][m]++;
          if (memory_missing[k][m] == 1)
            $display("ERROR cycle %0d: C%0d %s clock pin did not rise with ce_in 1", cycle - 1, k, MEMORY_NAMES[m]);
          errors++;
        end
        expected[m] = cycle != 0 && !pin_scan[m] && pin_enable[m];
        if (cycle != 0 && !pin_scan[m]) begin
          if (pin_enable[m])
            memory_enabled[k][m]++;
          else
            memory_idle[k][m]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------
  // At most 16 samples enter in any 800 cycles, as the input stage allows
  int sent_cycles [$];
  int channel_count [CHANNELS];

  task automatic send(input int channel, input int value);
    forever begin
      while (sent_cycles.size() > 0 && sent_cycles[0] <= cycle - LATENCY_CYCLES)
        void'(sent_cycles.pop_front());
      if (sent_cycles.size() < IN_FLIGHT_MAX)
        break;
      @(posedge clk);
    end
    smp_valid[0]   <= 1'b1;
    smp_channel[0] <= CHANNEL_BITS'(channel);
    smp_count[0]   <= COUNT_BITS'(channel_count[channel]);
    smp_data[0]    <= SAMPLE_BITS'(value);
    channel_count[channel]++;
    sent_cycles.push_back(cycle + 1);
    @(posedge clk);
    smp_valid[0]   <= 1'b0;
  endtask

  function automatic int random_sample();
    case ($urandom_range(0, 9))
      0:       return -(1 << 23);
      1:       return (1 << 23) - 1;
      default: return sign24(24'($urandom));
    endcase
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Waits until every arrival has its partial at the end of the chain
  task automatic drain();
    int guard;
    guard = 0;
    while (part_expect[CHAIN-1].size() > 0 || chain_arrival.size() > 0 || guard < 20) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        $display("ERROR cycle %0d: chain does not drain", cycle);
        errors++;
        break;
      end
    end
    idle(LATENCY_CYCLES);
  endtask

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------
  task automatic cfg_access(input int k, input logic [1:0] op, input int channel,
                            input int tap, input int wdata, output int rdata);
    cfg_req[k]     <= 1'b1;
    cfg_op[k]      <= op;
    cfg_channel[k] <= CHANNEL_BITS'(channel);
    cfg_tap[k]     <= TAP_BITS'(tap);
    cfg_wdata[k]   <= COEF_BITS'(wdata);
    do
      @(posedge clk);
    while (!cfg_ack[k]);
    rdata = sign24(cfg_rdata[k]);
    cfg_req[k]     <= 1'b0;
    @(posedge clk);
  endtask

  task automatic write_tap(input int k, input int channel, input int tap, input int value);
    int unused;
    cfg_access(k, CFG_WRITE, channel, tap, value, unused);
    coef_model[k][channel][tap] = value;
  endtask

  task automatic check_tap(input int k, input int channel, input int tap);
    int value;
    cfg_access(k, CFG_READ, channel, tap, 0, value);
    if (value != coef_model[k][channel][tap]) begin
      $display("ERROR cycle %0d: C%0d reads tap %0d of channel %0d as %0d, expected %0d",
               cycle, k, tap, channel, value, coef_model[k][channel][tap]);
      errors++;
    end
  endtask

  task automatic clear_channel(input int k, input int channel);
    int unused;
    cfg_access(k, CFG_CLEAR, channel, 0, 0, unused);
    for (int i = 0; i < TAPS_PER_CLUSTER; i++)
      history[k][channel][i] = 0;
  endtask

  // Coefficient sets: 0 random, 1 impulse at the first tap, 2 full scale
  task automatic load_channel(input int k, input int channel, input int kind);
    for (int t = 0; t < TAPS_PER_CLUSTER; t++) begin
      int value;
      case (kind)
        0:       value = random_sample();
        1:       value = (t == 0) ? k + 1 : 0;
        default: value = -(1 << 23);
      endcase
      write_tap(k, channel, t, value);
    end
  endtask

  task automatic load_all(input int kind);
    for (int k = 0; k < CHAIN; k++) begin
      fork
        automatic int kk = k;
        begin
          for (int c = 0; c < CHANNELS; c++)
            load_channel(kk, c, kind);
        end
      join_none
    end
    wait fork;
  endtask

  // --------------------------------------------------------------------------
  // Reset and the history clear after it
  // --------------------------------------------------------------------------
  task automatic apply_reset();
    in_reset = 1'b1;
    rst_n   <= 1'b0;
    idle(16);
    for (int k = 0; k < CHAIN; k++) begin
      part_expect[k].delete();
      evict_expect[k].delete();
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < TAPS_PER_CLUSTER; i++)
          history[k][c][i] = 0;
    end
    chain_arrival.delete();
    sent_cycles.delete();
    for (int c = 0; c < CHANNELS; c++)
      channel_count[c] = 0;
    rst_n    <= 1'b1;
    in_reset  = 1'b0;
  endtask

  // cfg_clearing of every cluster in every cycle after reset
  // The clear follows the reset without a gap, so cfg_clearing must be high
  // in every cycle from the first one with rst_n high until the clear ends.
  // Cycles are sampled at the falling edge.
  task automatic check_reset_clear();
    int high [CHAIN];
    bit fell [CHAIN];
    int fallen;

    fallen = 0;
    for (int k = 0; k < CHAIN; k++) begin
      high[k] = 0;
      fell[k] = 1'b0;
    end

    for (int n = 0; n < 2 * CLEAR_CYCLES && fallen < CHAIN; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAIN; k++) begin
        if (fell[k]) begin
          continue;
        end else if (cfg_clearing[k]) begin
          high[k]++;
        end else begin
          fell[k] = 1'b1;
          fallen++;
          if (high[k] == 0) begin
            $display("ERROR cycle %0d: C%0d cfg_clearing low in the first cycle with rst_n high", cycle, k);
            errors++;
          end
        end
      end
    end

    @(posedge clk);

    $display("INFO history clear after reset: cfg_clearing high for %0d cycles", high[0]);
    for (int k = 0; k < CHAIN; k++) begin
      if (high[k] < CLEAR_CYCLES || high[k] > CLEAR_CYCLES + 4) begin
        $display("ERROR cycle %0d: C%0d history clear took %0d cycles", cycle, k, high[k]);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  task automatic burst_one_channel(input int channel);
    for (int i = 0; i < IN_FLIGHT_MAX; i++)
      send(channel, random_sample());
  endtask

  task automatic burst_random();
    for (int i = 0; i < IN_FLIGHT_MAX; i++)
      send($urandom_range(0, CHANNELS - 1), random_sample());
  endtask

  task automatic sparse(input int samples, input int max_gap);
    for (int i = 0; i < samples; i++) begin
      send($urandom_range(0, CHANNELS - 1), random_sample());
      idle($urandom_range(0, max_gap));
    end
  endtask

  // C0 pass start after a single sample, beside a rewrite of one C0 tap that
  // keeps its value. A negative offset sends the sample first.
  int   c0_arrival;
  int   c0_pass_rise;
  logic c0_pass_before = 1'b0;

  always @(posedge clk) begin
    c0_pass_before <= cfg_pass_active[0];
    if (cfg_pass_active[0] && !c0_pass_before)
      c0_pass_rise <= cycle;
    if (smp_valid[0])
      c0_arrival <= cycle;
  end

  task automatic pass_beside_write(input int offset, input bit with_write, output int latency);
    fork
      if (with_write) begin
        idle((offset < 0) ? -offset : 0);
        write_tap(0, 15, 9, coef_model[0][15][9]);
      end
      begin
        idle((offset > 0) ? offset : 0);
        send(4, random_sample());
      end
    join
    idle(200);
    latency = c0_pass_rise - c0_arrival;
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  int burst_latency;
  int pass_run_distinct;
  int same_channel_latency;
  int clear_run;

  initial begin

    smp_valid[0] = 1'b0;
    smp_channel[0] = '0;
    smp_count[0] = '0;
    smp_data[0] = '0;
    cfg_req = '0;
    cfg_op = '0;
    cfg_channel = '0;
    cfg_tap = '0;
    cfg_wdata = '0;
    for (int k = 0; k < CHAIN; k++) begin
      own_latency_min[k] = LATENCY_CYCLES;
      own_latency_max[k] = 0;
      hop_latency_min[k] = LATENCY_CYCLES;
      hop_latency_max[k] = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int t = 0; t < TAPS_PER_CLUSTER; t++)
          coef_model[k][c][t] = 0;
    end

    $display("INFO LANES = %0d", LANES);

    // Reset, then coefficients written while the history clear runs
    apply_reset();
    fork
      check_reset_clear();
      load_all(0);
    join

    // Read back
    for (int i = 0; i < 64; i++)
      check_tap($urandom_range(0, CHAIN - 1), $urandom_range(0, CHANNELS - 1),
                $urandom_range(0, TAPS_PER_CLUSTER - 1));

    // Two samples back to back into an idle chain, then silence. The second
    // waits in the sample buffer while the first pass runs.
    send(2, random_sample());
    send(13, random_sample());
    idle(OWN_LIMIT + 8);
    drain();

    // Single samples, then back-to-back bursts of 16 distinct channels
    sparse(40, 120);
    drain();
    pass_run_max = 0;
    phase_latency_max = 0;
    for (int c = 0; c < IN_FLIGHT_MAX; c++)
      send(c, random_sample());
    for (int c = 0; c < IN_FLIGHT_MAX; c++)
      send(CHANNELS - 1 - c, random_sample());
    drain();
    pass_run_distinct = pass_run_max;
    burst_latency = phase_latency_max;
    $display("INFO bursts of 16 distinct channels: longest C0 pass run %0d cycles, worst C0 to C3 latency %0d",
             pass_run_distinct, burst_latency);
    if (pass_run_distinct < BURST_CYCLES) begin
      $display("ERROR: a burst of 16 passes ran with gaps (%0d cycles, expected %0d)",
               pass_run_distinct, BURST_CYCLES);
      errors++;
    end

    // Back-to-back samples of one channel
    phase_latency_max = 0;
    burst_one_channel(5);
    drain();
    same_channel_latency = phase_latency_max;
    $display("INFO burst of 16 samples of one channel: worst C0 to C3 latency %0d", same_channel_latency);

    // Random bursts at the in-flight limit, long enough to wrap every history
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0:       burst_random();
        1:       burst_one_channel($urandom_range(0, CHANNELS - 1));
        default: sparse(16, 60);
      endcase
    end
    for (int i = 0; i < 3000; i++)
      send($urandom_range(0, CHANNELS - 1), random_sample());
    drain();

    // Coefficient reads and writes while passes run
    fork
      for (int i = 0; i < 400; i++)
        send($urandom_range(0, 11), random_sample());
      begin
        for (int i = 0; i < 200; i++) begin
          int k;
          k = $urandom_range(0, CHAIN - 1);
          check_tap(k, $urandom_range(0, CHANNELS - 1), $urandom_range(0, TAPS_PER_CLUSTER - 1));
          write_tap(k, $urandom_range(12, 15), $urandom_range(0, TAPS_PER_CLUSTER - 1), random_sample());
        end
      end
    join
    drain();

    // Coefficient write beside C0 passes. A write stores in exactly one cycle,
    // so it can hold back one pass by one cycle, at a single sample offset.
    begin
      int base;
      int latency;
      int tried;
      int delayed;
      int delayed_offset;

      pass_beside_write(0, 1'b0, base);
      tried = 0;
      delayed = 0;
      delayed_offset = 0;
      for (int offset = -12; offset <= 12; offset++) begin
        pass_beside_write(offset, 1'b1, latency);
        tried++;
        if (latency != base) begin
          delayed++;
          delayed_offset = offset;
        end
        if (latency > base + 1) begin
          $display("ERROR: C0 pass started %0d cycles late beside a coefficient write at offset %0d",
                   latency - base, offset);
          errors++;
        end
      end
      $display("INFO coefficient write beside a C0 pass: %0d of %0d offsets delay the pass, last at %0d",
               delayed, tried, delayed_offset);
      if (delayed != 1) begin
        $display("ERROR: %0d sample offsets delay a C0 pass beside a coefficient write, expected 1", delayed);
        errors++;
      end
    end
    drain();

    // Coefficient write requested as 16 passes start in C0, the longest wait
    coef_wait_max[0] = 0;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        for (int c = 0; c < IN_FLIGHT_MAX; c++)
          send(c, random_sample());
        begin
          idle(offset);
          write_tap(0, 15, 9, coef_model[0][15][9]);
        end
      join
      drain();
    end
    $display("INFO coefficient write behind 16 queued C0 passes: cfg_ack %0d cycles after cfg_req, limit %0d",
             coef_wait_max[0], ACK_LIMIT);
    if (coef_wait_max[0] != ACK_LIMIT) begin
      $display("ERROR: longest C0 coefficient write took %0d cycles to cfg_ack, expected the limit %0d",
               coef_wait_max[0], ACK_LIMIT);
      errors++;
    end

    // History clear of two channels while other channels run
    for (int i = 0; i < 300; i++)
      send($urandom_range(0, CHANNELS - 1), random_sample());
    drain();
    fork
      for (int i = 0; i < 200; i++)
        send((i % 2 == 0) ? 1 : 9, random_sample());
      for (int k = 0; k < CHAIN; k++) begin
        fork
          automatic int kk = k;
          begin
            clear_channel(kk, 3);
            clear_channel(kk, 12);
          end
        join_none
      end
    join
    wait fork;
    drain();
    for (int i = 0; i < 300; i++)
      send((i % 3 == 0) ? 3 : ((i % 3 == 1) ? 12 : $urandom_range(0, CHANNELS - 1)), random_sample());
    drain();

    // History clear of a channel in C0 while its own history write is pending.
    // The pass has started before the request, so the clear must wait for the
    // write and then leave the whole history at zero.
    for (int i = 0; i < 4; i++) begin
      send(6, random_sample());
      idle(4 + 6 * i);
      clear_channel(0, 6);
      for (int j = 0; j < 3; j++)
        send(6, random_sample());
      drain();
    end

    // History clear of channel 3 while passes of 12 other channels are queued,
    // channel 11 second. Once C0 has given their partials, a tap of channel 3
    // is written while three more passes run, and channel 3 then runs with it.
    pass_run_max = 0;
    fork
      foreach (CLEAR_BURST[i])
        send(CLEAR_BURST[i], random_sample());
      begin
        idle(4);
        for (int k = 0; k < CHAIN; k++) begin
          fork
            automatic int kk = k;
            begin
              int value;
              clear_channel(kk, 3);
              if (kk == 0) begin
                while (part_expect[0].size() > 0)
                  @(posedge clk);
                clear_run = pass_run_max;
                for (int i = 0; i < 3; i++)
                  send(CLEAR_BURST[i], random_sample());
              end
              do
                value = random_sample();
              while (value == coef_model[kk][3][0]);
              write_tap(kk, 3, 0, value);
              check_tap(kk, 3, 0);
            end
          join_none
        end
        wait fork;
      end
    join
    $display("INFO clear during a burst of %0d channels: longest C0 pass run %0d cycles",
             $size(CLEAR_BURST), clear_run);
    if (clear_run < CLEAR_RUN_CYCLES) begin
      $display("ERROR: C0 passes of %0d queued channels ran with gaps during a history clear (%0d cycles, expected %0d)",
               $size(CLEAR_BURST), clear_run, CLEAR_RUN_CYCLES);
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      send(3, random_sample());
      send(CLEAR_BURST[i], random_sample());
    end
    drain();

    // Impulse at h[0] of every channel
    load_all(1);
    for (int i = 0; i < 64; i++)
      burst_random();
    drain();

    // Full scale: every tap and sample at -2^23
    for (int k = 0; k < CHAIN; k++)
      load_channel(k, 7, 2);
    for (int i = 0; i < 4 * TAPS_PER_CLUSTER + 16; i++)
      send(7, -(1 << 23));
    drain();

    // Reset in mid-traffic, then the history clear must leave zeros
    load_all(0);
    for (int i = 0; i < 200; i++)
      send($urandom_range(0, CHANNELS - 1), random_sample());
    for (int i = 0; i < 10; i++)
      send($urandom_range(0, CHANNELS - 1), random_sample());
    apply_reset();
    check_reset_clear();
    for (int i = 0; i < 1500; i++)
      send($urandom_range(0, CHANNELS - 1), random_sample());
    for (int i = 0; i < 10; i++)
      burst_random();
    drain();

    // Results
    for (int k = 0; k < CHAIN; k++) begin
      if (part_expect[k].size() != 0 || evict_expect[k].size() != 0) begin
        $display("ERROR: C%0d has %0d partials and %0d evictions missing", k,
                 part_expect[k].size(), evict_expect[k].size());
        errors++;
      end
      $display("INFO C%0d: smp_in to part %0d to %0d cycles, smp_in to smp_out %0d to %0d cycles",
               k, own_latency_min[k], own_latency_max[k], hop_latency_min[k], hop_latency_max[k]);
    end
    $display("INFO worst C0 smp_in to C3 part: %0d cycles (16 distinct channels %0d, 16 of one channel %0d)",
             chain_latency_max, burst_latency, same_channel_latency);
    for (int k = 0; k < CHAIN; k++)
      $display("INFO C%0d: %0d coefficient operations, cfg_req to cfg_ack at most %0d cycles, %0d passes held by a store",
               k, coef_operations[k], coef_wait_max[k], coef_holds[k]);

    // Clock gate totals
    for (int k = 0; k < CHAIN; k++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        $display("INFO C%0d %s: %0d clock pin edges, %0d cycles with ce_in high, %0d with ce_in low, %0d edges wrong, %0d missing",
                 k, MEMORY_NAMES[m], memory_edges[k][m], memory_enabled[k][m], memory_idle[k][m],
                 memory_wrong[k][m], memory_missing[k][m]);
        if (memory_wrong[k][m] != 0 || memory_missing[k][m] != 0 || memory_edges[k][m] != memory_enabled[k][m]) begin
          $display("ERROR: C%0d %s clock gate does not follow ce_in: %0d edges for %0d enabled cycles, %0d edges wrong, %0d missing",
                   k, MEMORY_NAMES[m], memory_edges[k][m], memory_enabled[k][m], memory_wrong[k][m],
                   memory_missing[k][m]);
          errors++;
        end
        if (memory_enabled[k][m] == 0 || memory_idle[k][m] == 0) begin
          $display("ERROR: C%0d %s clock gate seen with ce_in at one value only, so it is not checked",
                   k, MEMORY_NAMES[m]);
          errors++;
        end
      end
    end
    $display("INFO %0d partials and %0d evictions checked", parts_checked, evicts_checked);
    if (errors == 0 && parts_checked > 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50_000_000;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
