// ============================================================================
// tb_axi_dram.sv : AXI4 slave DRAM model with a sparse 64 MB window
// ============================================================================
`timescale 1ns/1ps
module tb_axi_dram
  import conv_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // ---------------------------------------------------------------------------
  // Settings, changed by the test at any time
  // ---------------------------------------------------------------------------
  logic [39:0] window_base;
  int          read_latency;
  int          read_beat_gap;
  int          write_response_latency;
  int          read_depth;
  int          write_depth;
  bit          reorder;
  int          read_errors;
  int          write_errors;
  int          stall_chance;
  int          stall_longest;

  // A window that is still served after window_base moves
  logic [39:0] previous_base;
  bit          previous_open;

  // Reads of these IDs wait until release_reads
  logic [15:0] held_ids;

  // With separate_windows set, each 64 MB window has storage of its own,
  // so that data left in a window that software has moved away from is not
  // found in the new one. A released window may not be accessed again.
  bit           separate_windows;
  logic [39:26] released [$];
  longint       released_edge [$];

  // Outside the load condition the tail may write the input-sample ring
  // while a read of the same words is open. With ring_overrun set, such
  // overlaps on ID 1 are counted instead of failing the run.
  bit          ring_overrun;
  longint      ring_overlaps;

  // ---------------------------------------------------------------------------
  // Storage and outstanding bursts
  // ---------------------------------------------------------------------------
  // Key is the 16-byte word index inside the window. Words that were never
  // written read as a nonzero pattern, so that a tail that uses unwritten
  // DRAM gives wrong results instead of silent zeros.
  logic [127:0] memory [longint];

  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] address;
    logic [7:0]  length;
    logic [7:0]  beat;
    longint      due;
  } burst_t;

  burst_t read_queue  [$];
  burst_t write_queue [$];
  burst_t reply_queue [$];

  localparam longint HELD = 64'h7fff_ffff_ffff_ffff;

  // Address handshakes, recorded while log_accesses is set
  typedef struct packed {
    longint      edge_index;
    bit          write;
    logic [3:0]  id;
    logic [39:0] address;
  } access_t;

  bit      log_accesses;
  access_t access_log [$];

  longint edge_count;
  longint next_read_edge;
  int     read_shown;
  int     reply_shown;
  int     write_beat;
  bit     first_after_reset;
  longint reads_done;
  longint writes_done;
  int     aw_stall;
  int     w_stall;
  int     ar_stall;
  longint stalled_edges;
  int     aw_wait_edges;
  int     aw_wait_longest;

  // Handshake payloads held from the last edge, for the stability checks
  logic         aw_waiting;
  logic [51:0]  aw_held;
  logic         ar_waiting;
  logic [51:0]  ar_held;
  logic         w_waiting;
  logic [144:0] w_held;

  initial begin
    window_base            = '0;
    read_latency           = 40;
    read_beat_gap          = 1;
    write_response_latency = 12;
    read_depth             = 64;
    write_depth            = 64;
    reorder                = 0;
    read_errors            = 0;
    write_errors           = 0;
    stall_chance           = 0;
    stall_longest          = 1;
    previous_base          = '0;
    previous_open          = 0;
    held_ids               = '0;
    separate_windows       = 0;
    ring_overrun           = 0;
    ring_overlaps          = 0;
    log_accesses           = 0;
    edge_count             = 0;
    next_read_edge         = 0;
    read_shown             = 0;
    reply_shown            = 0;
    write_beat             = 0;
    first_after_reset      = 1;
    reads_done             = 0;
    writes_done            = 0;
    aw_stall               = 0;
    w_stall                = 0;
    ar_stall               = 0;
    stalled_edges          = 0;
    aw_wait_edges          = 0;
    aw_wait_longest        = 0;
    aw_waiting             = 0;
    ar_waiting             = 0;
    w_waiting              = 0;
    aw_held                = '0;
    ar_held                = '0;
    w_held                 = '0;
    awready                = 0;
    wready                 = 0;
    bvalid                 = 0;
    bid                    = '0;
    bresp                  = '0;
    arready                = 0;
    rvalid                 = 0;
    rid                    = '0;
    rdata                  = '0;
    rresp                  = '0;
    rlast                  = 0;
  end

  // ---------------------------------------------------------------------------
  // Word access, also used by the test for preloads
  // ---------------------------------------------------------------------------
  // Functions that the channel process calls are static. The simulator
  // inlines them into it, and automatic locals would be cleared at every edge.
  function logic [127:0] fill_pattern(longint index);
    return {4{32'hbad0_0000 | 32'(index[15:0])}};
  endfunction

  // Storage key of a word: its index in the window, or in the whole
  // address space with separate windows
  function longint word_key(logic [39:0] base, longint offset);
    if (separate_windows)
      return longint'({base[39:26], offset[25:4]});
    return offset >> 4;
  endfunction

  function logic [127:0] read_word(longint offset, logic [39:0] base = window_base);
    longint index;
    index = word_key(base, offset);
    if (memory.exists(index))
      return memory[index];
    return fill_pattern(offset >> 4);
  endfunction

  function void write_bytes(longint offset, logic [127:0] data, logic [15:0] strobes,
                            logic [39:0] base = window_base);
    logic [127:0] word;
    word = read_word(offset, base);
    for (int lane = 0; lane < 16; lane++)
      if (strobes[lane])
        word[8*lane +: 8] = data[8*lane +: 8];
    memory[word_key(base, offset)] = word;
  endfunction

  function automatic void write_double(longint offset, logic [63:0] value);
    if (offset[3])
      write_bytes(offset, {value, 64'h0}, 16'hff00);
    else
      write_bytes(offset, {64'h0, value}, 16'h00ff);
  endfunction

  // ---------------------------------------------------------------------------
  // Burst checks
  // ---------------------------------------------------------------------------
  // Each region of the window has its own ID
  function int region_id(longint offset);
    if (offset < 64'h0c0_6000)
      return 0;
    if (offset >= 64'h100_0000 && offset < 64'h301_0000)
      return 2;
    if (offset >= 64'h340_0000 && offset < 64'h342_0000)
      return 1;
    if (offset >= 64'h348_0000 && offset < 64'h348_2000)
      return 3;
    if (offset >= 64'h350_0000 && offset < 64'h350_8000)
      return 4;
    return -1;
  endfunction

  function int released_index(logic [39:0] address);
    foreach (released[i])
      if (released[i] == address[39:26])
        return i;
    return -1;
  endfunction

  function void check_released(logic [39:0] address, string kind);
    if (released_index(address) >= 0)
      fail($sformatf("AXI %s at %h in the DRAM window at %h, released by software at edge %0d", kind,
                     address, {address[39:26], 26'h0}, released_edge[released_index(address)]));
  endfunction

  function longint window_offset(logic [39:0] address, string kind);
    check_released(address, kind);
    if (address[39:26] != window_base[39:26] &&
        !(previous_open && address[39:26] == previous_base[39:26]))
      fail($sformatf("AXI %s address %h outside the DRAM window at %h", kind, address, window_base));
    return longint'(address[25:0]);
  endfunction

  function void check_burst(string kind, logic [3:0] id, logic [39:0] address,
                            logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    longint offset;
    longint bytes;
    offset = window_offset(address, kind);
    bytes  = (longint'(length) + 1) * 16;
    if (size != 3'd4)
      fail($sformatf("AXI %s at %h has size %0d, expected 4 (16 bytes)", kind, address, size));
    if (burst != 2'd1)
      fail($sformatf("AXI %s at %h has burst type %0d, expected INCR", kind, address, burst));
    if (address[3:0] != 4'h0)
      fail($sformatf("AXI %s at %h is not aligned to 16 bytes", kind, address));
    if ((offset & 64'hff) + bytes > 256)
      fail($sformatf("AXI %s at %h, %0d beats, crosses a 256-byte boundary", kind, address,
                     length + 1));
    if (region_id(offset) < 0 || region_id(offset + bytes - 1) != region_id(offset))
      fail($sformatf("AXI %s at %h, %0d beats, outside the DRAM regions", kind, address, length + 1));
    if (region_id(offset) != int'(id))
      fail($sformatf("AXI %s at %h has ID %0d, its region has ID %0d", kind, address, id,
                     region_id(offset)));
  endfunction

  function bit overlaps(burst_t first, logic [39:0] address, logic [7:0] length);
    longint first_start;
    longint first_end;
    longint second_start;
    longint second_end;
    first_start  = longint'(first.address);
    first_end    = first_start + (longint'(first.length) + 1) * 16;
    second_start = longint'(address);
    second_end   = second_start + (longint'(length) + 1) * 16;
    return first_start < second_end && second_start < first_end;
  endfunction

  // An ordering fault between two bursts of the input-sample ring is counted
  // while ring_overrun is set, and any other fails the run
  function void ordering_fault(logic [3:0] id, burst_t other, string message);
    if (ring_overrun && id == 4'd1 && other.id == 4'd1)
      ring_overlaps++;
    else
      fail(message);
  endfunction

  // Index of the burst that gives the next beat: the oldest due one, or with
  // reordering a random due one that is the oldest of its ID. Each ID gives
  // one candidate at most.
  int pick_candidates [16];

  function automatic int pick(ref burst_t queue [$]);
    int candidates;
    bit id_seen [16];
    candidates = 0;
    for (int i = 0; i < 16; i++)
      id_seen[i] = 0;
    foreach (queue[i]) begin
      if (!id_seen[queue[i].id] && queue[i].due <= edge_count) begin
        pick_candidates[candidates] = i;
        candidates++;
      end
      id_seen[queue[i].id] = 1;
      if (!reorder)
        break;
    end
    if (candidates == 0)
      return -1;
    return pick_candidates[$urandom_range(candidates - 1)];
  endfunction

  // ---------------------------------------------------------------------------
  // Ready stalls
  // ---------------------------------------------------------------------------
  // Each ready is held low for stretches of 1 to stall_longest edges, which
  // start with a chance of stall_chance in 1000 at every edge
  function int next_stall(int left);
    if (left > 0)
      return left - 1;
    if (stall_chance > 0 && int'($urandom_range(999)) < stall_chance)
      return int'($urandom_range(stall_longest - 1, 0)) + 1;
    return 0;
  endfunction

  function automatic void release_reads();
    foreach (read_queue[i])
      if (read_queue[i].due == HELD)
        read_queue[i].due = edge_count + read_latency;
    held_ids = '0;
  endfunction

  // Software reuses the window from now on. Every transaction in it must
  // have ended, and none may follow.
  function automatic void release_window(logic [39:0] base);
    foreach (read_queue[i])
      if (read_queue[i].address[39:26] == base[39:26])
        fail($sformatf("AXI read at %h (ID %0d) still open when software released the DRAM window at %h",
                       read_queue[i].address, read_queue[i].id, base));
    foreach (write_queue[i])
      if (write_queue[i].address[39:26] == base[39:26])
        fail($sformatf("AXI write at %h (ID %0d) without its data when software released the DRAM window at %h",
                       write_queue[i].address, write_queue[i].id, base));
    foreach (reply_queue[i])
      if (reply_queue[i].address[39:26] == base[39:26])
        fail($sformatf("AXI write at %h (ID %0d) without its B response when software released the DRAM window at %h",
                       reply_queue[i].address, reply_queue[i].id, base));
    released.push_back(base[39:26]);
    released_edge.push_back(edge_count);
    if (previous_open && previous_base[39:26] == base[39:26])
      previous_open = 0;
  endfunction

  function void record(bit write, logic [3:0] id, logic [39:0] address);
    access_t entry;
    if (!log_accesses)
      return;
    entry.edge_index = edge_count;
    entry.write      = write;
    entry.id         = id;
    entry.address    = address;
    access_log.push_back(entry);
  endfunction

  function bit quiet();
    return read_queue.size() == 0 && write_queue.size() == 0 && reply_queue.size() == 0 &&
           !awvalid && !wvalid && !arvalid;
  endfunction

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (!rst_n) begin
      read_queue.delete();
      write_queue.delete();
      reply_queue.delete();
      write_beat        = 0;
      next_read_edge    = 0;
      aw_stall          = 0;
      w_stall           = 0;
      ar_stall          = 0;
      first_after_reset = 1;
      aw_waiting        = 0;
      aw_wait_edges     = 0;
      ar_waiting        = 0;
      w_waiting         = 0;
      awready <= 0;
      wready  <= 0;
      bvalid  <= 0;
      arready <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end else begin

      // Requests into a released window, before any handshake
      if (arvalid)
        check_released(araddr, "read request");
      if (awvalid)
        check_released(awaddr, "write request");

      // Held payloads
      if (aw_waiting && (!awvalid || aw_held != {awid, awaddr, awlen}))
        fail("AXI AW request changed or dropped before its handshake");
      if (ar_waiting && (!arvalid || ar_held != {arid, araddr, arlen}))
        fail("AXI AR request changed or dropped before its handshake");
      if (w_waiting && (!wvalid || w_held != {wdata, wstrb, wlast}))
        fail("AXI W beat changed or dropped before its handshake");
      aw_waiting = awvalid && !awready;
      aw_held    = {awid, awaddr, awlen};
      ar_waiting = arvalid && !arready;
      ar_held    = {arid, araddr, arlen};
      w_waiting  = wvalid && !wready;
      w_held     = {wdata, wstrb, wlast};

      // Longest wait of a write address, for the stall checks of the test
      aw_wait_edges   = aw_waiting ? aw_wait_edges + 1 : 0;
      aw_wait_longest = aw_wait_edges > aw_wait_longest ? aw_wait_edges : aw_wait_longest;

      // A W beat may wait for the handshake of its AW, but never come before
      // the AW itself
      if (wvalid && write_queue.size() == 0 && !awvalid)
        fail("AXI W data presented before its write address");

      // The first transaction after reset stores samples
      if (first_after_reset && (arvalid && arready))
        fail($sformatf("first AXI transaction after reset is a read at %h", araddr));
      if (first_after_reset && (awvalid && awready)) begin
        if (awid != 4'd1)
          fail($sformatf("first AXI transaction after reset is a write on ID %0d", awid));
        first_after_reset = 0;
      end

      // Read data
      if (rvalid && rready) begin
        if (read_queue[read_shown].beat == read_queue[read_shown].length) begin
          read_queue.delete(read_shown);
          reads_done++;
        end else begin
          read_queue[read_shown].beat++;
        end
        next_read_edge = edge_count + read_beat_gap - 1;
      end

      // Read address, checked against writes still without a response
      if (arvalid && arready) begin
        burst_t entry;
        check_burst("read", arid, araddr, arlen, arsize, arburst);
        foreach (write_queue[i])
          if (overlaps(write_queue[i], araddr, arlen))
            ordering_fault(arid, write_queue[i], $sformatf("AXI read at %h issued before the B response of the write at %h",
                                                           araddr, write_queue[i].address));
        foreach (reply_queue[i])
          if (overlaps(reply_queue[i], araddr, arlen))
            ordering_fault(arid, reply_queue[i], $sformatf("AXI read at %h issued before the B response of the write at %h",
                                                           araddr, reply_queue[i].address));
        entry.id      = arid;
        entry.address = araddr;
        entry.length  = arlen;
        entry.beat    = 0;
        entry.due     = held_ids[arid] ? HELD : edge_count + read_latency;
        read_queue.push_back(entry);
        record(0, arid, araddr);
      end

      // Write response
      if (bvalid && bready) begin
        reply_queue.delete(reply_shown);
        writes_done++;
      end

      // Write data
      if (wvalid && wready) begin
        longint offset;
        offset = window_offset(write_queue[0].address, "write") + 16 * write_beat;
        if (wstrb != 16'hffff && wstrb != 16'h00ff && wstrb != 16'hff00)
          fail($sformatf("AXI write at %h with strobes %h", write_queue[0].address, wstrb));
        if (wstrb != 16'hffff && wdata[127:64] != wdata[63:0])
          fail($sformatf("AXI 8-byte write at %h does not carry its value in both halves",
                         write_queue[0].address));
        write_bytes(offset, wdata, wstrb, write_queue[0].address);
        if (wlast != (write_beat == int'(write_queue[0].length)))
          fail($sformatf("AXI WLAST wrong on beat %0d of the write at %h (AWLEN %0d)",
                         write_beat, write_queue[0].address, write_queue[0].length));
        if (wlast) begin
          burst_t entry;
          entry     = write_queue.pop_front();
          entry.due = edge_count + write_response_latency;
          reply_queue.push_back(entry);
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // Write address, checked against reads still in progress
      if (awvalid && awready) begin
        burst_t entry;
        check_burst("write", awid, awaddr, awlen, awsize, awburst);
        if (awlen != 8'd0)
          fail($sformatf("AXI write at %h has AWLEN %0d, writes are single beats", awaddr, awlen));
        if (awid == 4'd0)
          fail($sformatf("AXI write at %h into the filter region", awaddr));
        foreach (read_queue[i])
          if (overlaps(read_queue[i], awaddr, awlen))
            ordering_fault(awid, read_queue[i], $sformatf("AXI write at %h issued while the read at %h is in progress",
                                                          awaddr, read_queue[i].address));
        entry.id      = awid;
        entry.address = awaddr;
        entry.length  = awlen;
        entry.beat    = 0;
        entry.due     = 0;
        write_queue.push_back(entry);
        record(1, awid, awaddr);
      end

      // Next read beat, unless one is still waiting
      if (!(rvalid && !rready)) begin
        read_shown = next_read_edge <= edge_count ? pick(read_queue) : -1;
        if (read_shown >= 0) begin
          rvalid <= 1;
          rid    <= read_queue[read_shown].id;
          rdata  <= read_word(window_offset(read_queue[read_shown].address, "read")
                              + 16 * longint'(read_queue[read_shown].beat),
                              read_queue[read_shown].address);
          rresp  <= read_errors > 0 ? 2'b10 : 2'b00;
          rlast  <= read_queue[read_shown].beat == read_queue[read_shown].length;
          if (read_errors > 0)
            read_errors--;
        end else begin
          rvalid <= 0;
          rlast  <= 0;
        end
      end

      // Next write response, unless one is still waiting
      if (!(bvalid && !bready)) begin
        reply_shown = pick(reply_queue);
        if (reply_shown >= 0) begin
          bvalid <= 1;
          bid    <= reply_queue[reply_shown].id;
          bresp  <= write_errors > 0 ? 2'b10 : 2'b00;
          if (write_errors > 0)
            write_errors--;
        end else begin
          bvalid <= 0;
        end
      end

      aw_stall = next_stall(aw_stall);
      w_stall  = next_stall(w_stall);
      ar_stall = next_stall(ar_stall);
      if (aw_stall > 0 || w_stall > 0)
        stalled_edges++;

      arready <= read_queue.size() < read_depth && ar_stall == 0;
      awready <= write_queue.size() + reply_queue.size() < write_depth && aw_stall == 0;
      wready  <= write_queue.size() > 0 && w_stall == 0;
    end
  end

endmodule
