.. ============================================================================
.. interface.rst : ports, registers and port behaviour of the engine
.. ============================================================================

############################
Convolution Engine Interface
############################

The engine is seen by the chip through the ports of conv_top. Samples enter on
the west edge and results leave on the east edge on the core clock clk
(983.04 MHz). The tail reaches DRAM through an AXI4 master and the FFT
engine through two streams on the north edge, also on clk. Registers and
coefficients are reached through an AHB-Lite slave on the south edge, on hclk
(400 MHz). This document gives everything that is seen at these ports and in
the registers. The arithmetic of the results is given in the specification,
section 2.

========
1. Ports
========

The budgets in the tables below are the delays outside the engine, counted
from the mean clock arrival, that a port must allow in func mode. "in" is the
input delay and "out" the output delay. In shift mode every port has 1.0 ns.
Inputs are driven by a BUFx2_ASAP7_75t_R. In func mode outputs drive 2 fF on
the result and scan ports, 8 fF on the FFT and AXI4 ports and 5 fF on the
AHB-Lite ports. In shift mode every output drives 5 fF.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============ ===== ===== ====== ====== ============ =====================================
Name         Dir   Width Edge   Clock  Budget (ps)  Function
============ ===== ===== ====== ====== ============ =====================================
clk          in    1     south  \-     \-           core clock, 983.04 MHz
rst_n        in    1     south  \-     \-           core reset, active low, asynchronous
hclk         in    1     south  \-     \-           AHB-Lite clock, 400 MHz
hresetn      in    1     south  \-     \-           AHB-Lite reset, active low,
                                                    asynchronous
scan_en      in    1     south  clk    \-           scan shift enable
scan_mode    in    1     south  \-     \-           scan mode, bypasses the reset
                                                    synchronizers
scan_in      in    24    south  clk,   shift: in    chains 0 to 22 on clk, 23 on hclk
                                hclk   1,000
scan_out     out   24    south  clk,   shift: out   chains 0 to 22 on clk, 23 on hclk
                                hclk   1,000
============ ===== ===== ====== ====== ============ =====================================

scan_en and scan_mode are low in func mode and high in shift mode.

1.2 Samples and results
-----------------------

The sample and result ports are listed below.

=============== ===== ===== ====== ====== =========== ==============================
Name            Dir   Width Edge   Clock  Budget (ps) Function
=============== ===== ===== ====== ====== =========== ==============================
sample_valid    in    1     west   clk    in 400      a sample is presented
sample_channel  in    4     west   clk    in 400      its channel
sample_data     in    24    west   clk    in 400      the sample, signed
result_valid    out   1     east   clk    out 450     a result is presented
result_channel  out   4     east   clk    out 450     its channel
result_data     out   24    east   clk    out 450     the result, signed
=============== ===== ===== ====== ====== =========== ==============================

1.3 FFT engine streams
----------------------

The FFT engine's client ports are listed below. All have a budget of 500 ps.

================ ===== ===== ====== ====== ==========================================
Name             Dir   Width Edge   Clock  Function
================ ===== ===== ====== ====== ==========================================
fft_req_valid    out   1     north  clk    request beat valid
fft_req_ready    in    1     north  clk    engine takes the request beat
fft_req_data     out   64    north  clk    real part in [31:0], imaginary in [63:32]
fft_req_last     out   1     north  clk    1,024th beat of a job
fft_req_inverse  out   1     north  clk    1 for an inverse job, held for the job
fft_rsp_valid    in    1     north  clk    response beat valid
fft_rsp_ready    out   1     north  clk    tail takes the response beat
fft_rsp_data     in    64    north  clk    real part in [31:0], imaginary in [63:32]
fft_rsp_last     in    1     north  clk    1,024th beat of a response
================ ===== ===== ====== ====== ==========================================

1.4 AXI4 master
---------------

The AXI4 master ports are listed below. All are on the north edge, on clk, with
a budget of 550 ps.

=============== ===== ===== ==================================================
Name            Dir   Width Function
=============== ===== ===== ==================================================
m_axi_awid      out   4     write ID, the DRAM region (section 5)
m_axi_awaddr    out   40    write address
m_axi_awlen     out   8     burst length minus 1, always 0
m_axi_awsize    out   3     always 4 (16 bytes)
m_axi_awburst   out   2     always INCR (1)
m_axi_awvalid   out   1     write address valid
m_axi_awready   in    1     write address taken
m_axi_wdata     out   128   write data
m_axi_wstrb     out   16    byte strobes
m_axi_wlast     out   1     high on every beat
m_axi_wvalid    out   1     write data valid
m_axi_wready    in    1     write data taken
m_axi_bid       in    4     response ID
m_axi_bresp     in    2     write response
m_axi_bvalid    in    1     write response valid
m_axi_bready    out   1     high out of reset (section 5)
m_axi_arid      out   4     read ID, the DRAM region
m_axi_araddr    out   40    read address
m_axi_arlen     out   8     burst length minus 1, 0 to 15
m_axi_arsize    out   3     always 4 (16 bytes)
m_axi_arburst   out   2     always INCR (1)
m_axi_arvalid   out   1     read address valid
m_axi_arready   in    1     read address taken
m_axi_rid       in    4     read data ID
m_axi_rdata     in    128   read data
m_axi_rresp     in    2     read response
m_axi_rlast     in    1     last beat of a burst
m_axi_rvalid    in    1     read data valid
m_axi_rready    out   1     high out of reset (section 5)
=============== ===== ===== ==================================================

1.5 AHB-Lite slave
------------------

The AHB-Lite slave ports are listed below. All are on the south edge, below
the east strip, on hclk, with a budget of 1,100 ps.

=============== ===== ===== ====================================================
Name            Dir   Width Function
=============== ===== ===== ====================================================
ahb_hsel        in    1     slave selected
ahb_haddr       in    16    byte address
ahb_htrans      in    2     IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in    1     write
ahb_hsize       in    3     must be 2 (32 bits)
ahb_hburst      in    3     not used
ahb_hprot       in    4     not used
ahb_hwdata      in    32    write data
ahb_hready      in    1     previous transfer complete on the bus
ahb_hreadyout   out   1     low to insert wait states
ahb_hrdata      out   32    read data
ahb_hresp       out   1     0 OKAY, 1 ERROR
=============== ===== ===== ====================================================

==================
2. Partition ports
==================

Every partition port is driven or captured by a flop at the boundary. Each port
allows 65% of the clk period (661 ps) outside the partition, which leaves
356 ps inside. All partition ports are on clk. rst_n of a partition is a
synchronous active-low reset that conv_top has already synchronized.

2.1 conv_cluster
----------------

The ports of each cluster are listed below.

================= ===== ===== ======= =============================================
Name              Dir   Width Edge    Function
================= ===== ===== ======= =============================================
clk               in    1     north   core clock
rst_n             in    1     north   synchronous reset
smp_in_valid      in    1     west    a sample arrives (one cycle)
smp_in_channel    in    4     west    its channel
smp_in_count      in    8     west    its count
smp_in_data       in    24    west    x[n-128k] for cluster k
smp_out_valid     out   1     east    an evicted sample leaves (one cycle)
smp_out_channel   out   4     east    channel of the arrival that evicted it
smp_out_count     out   8     east    count of the arrival that evicted it
smp_out_data      out   24    east    x[n-128k-128]
part_valid        out   1     north   a partial leaves (one cycle)
part_channel      out   4     north   channel of sample n
part_count        out   8     north   count of sample n
part_data         out   56    north   P_k, signed
cfg_req           in    1     north   operation requested, held until cfg_ack
cfg_op            in    2     north   CFG_READ (0), CFG_WRITE (1), CFG_CLEAR (2)
cfg_channel       in    4     north   channel
cfg_tap           in    7     north   tap within the cluster
cfg_wdata         in    24    north   tap to write
cfg_ack           out   1     north   operation done (one cycle)
cfg_rdata         out   24    north   tap read, valid with cfg_ack
cfg_clearing      out   1     north   a history clear is in progress
cfg_pass_active   out   1     north   the lanes work on a pass in this cycle
scan_en           in    1     north   scan shift enable
scan_in           in    4     north   chain inputs
scan_out          out   4     north   chain outputs
================= ===== ===== ======= =============================================

A cluster keeps these rules at its ports.

* It gives exactly one smp_out and one part for every smp_in, in the order of
  arrival.
* With at most 16 samples arriving in any 800 cycles, each partial leaves at
  most 550 cycles (LANES = 4) or 730 cycles (LANES = 3) after its smp_in.
* cfg_op, cfg_channel, cfg_tap and cfg_wdata are stable while cfg_req is high.
  cfg_req is low in the cycle after cfg_ack, so one operation is open at a
  time and operations are separated by at least one cycle with cfg_req low.
* cfg_clearing is high during the history clear after reset and during a
  CFG_CLEAR.
* cfg_pass_active is high in every cycle in which the lanes work on a pass.

2.2 conv_tail
-------------

The ports of the tail are listed below. The m_axi_* and fft_* ports are those of
conv_top (sections 1.3 and 1.4) and are on the north edge. The others are on
the south edge.

================= ===== ===== ========================================================
Name              Dir   Width Function
================= ===== ===== ========================================================
clk               in    1     core clock
rst_n             in    1     synchronous reset
tin_valid         in    1     an accepted sample (one cycle)
tin_channel       in    4     its channel
tin_count         in    8     its count
tin_data          in    24    the sample
tout_valid        out   1     a tail sample (one cycle)
tout_channel      out   4     channel of the sample it belongs to
tout_count        out   8     count of the sample it belongs to
tout_data         out   56    T, signed
cfg_enable        in    16    channel active, from the top
cfg_partitions    in    8     P, 0 to 187
cfg_dram_base     in    40    DRAM window base, bits [25:0] zero
cfg_axi_error     out   1     one-cycle pulse for each error response or unknown ID
cfg_cmac_cycles   out   24    cycles from first to last CMAC of the last job
cfg_cmac_count    out   24    CMACs of the last job
tail_idle         out   1     no work that leads to a DRAM access (section 4.3)
m_axi_*, fft_*                as conv_top
scan_en           in    1     scan shift enable
scan_in           in    4     chain inputs
scan_out          out   4     chain outputs
================= ===== ===== ========================================================

The top and the tail keep these rules at the tail's ports.

* tin carries every accepted sample in the cycle it leaves the input stage.
* The tail sends at most one tout for each tin, by the rule of the
  specification, section 4.2. The touts of one channel come in the order of
  its tins. Across channels a zero tail sample may pass another channel's
  tail sample that is still being read, so the top matches each tout to its
  result by channel and count.
* cfg_enable[c] rises when channel c becomes active and falls when the last
  sample of c in flight has left after a disable. A bit that is low for at
  least one cycle resets the channel's state in the tail.
* cfg_partitions and cfg_dram_base follow PARTITIONS and DRAM_BASE, which
  software changes only as section 4.4 allows.
* tail_idle is driven by a flop of the tail without reset, and the top reads
  it only as STATUS.tail_idle.
* cfg_cmac_cycles and cfg_cmac_count are loaded at the end of each job's CMAC
  phase and held until the next.

=======================
3. Samples and results
=======================

3.1 Acceptance
--------------

A sample is presented by sample_valid high at a rising clk edge, with
sample_channel and sample_data. The sample presented at edge e is accepted
when all of the following hold.

* The core is out of reset.
* The history clear after reset is done.
* Its channel is active, which is the case once its ENABLE bit is set and the
  channel's enable clear is done (section 4.3).
* Fewer than 16 accepted samples are in flight, counting those accepted at
  edges k with e-800 < k < e.

A sample accepted at edge k therefore frees its place at edge k+800, the edge
at which its result is sampled, and a sample at that edge can be accepted.
This allows at most 16 accepted samples in any 800 consecutive edges. Several
samples of one channel may be accepted back to back, and each gives an exact
result.

A channel's accepted samples are numbered n = 0, 1, ... from its first sample
after it became active. This numbering sets the tail's block boundaries
(specification, section 4.1).

3.2 Drops
---------

Every sample that is presented while the core is out of reset and is not
accepted is dropped and counted in DROP_COUNT. A sample is dropped when its
channel is disabled or in its enable clear, when the history clear after reset
is in progress, or when 16 samples are in flight. A dropped sample gives no
result. Samples presented while the core is in reset are ignored and not
counted.

3.3 Results
-----------

The result of the sample accepted at edge k is presented so that result_valid
is sampled high at edge k+800, with result_channel equal to the sample's
channel and result_data equal to y of the specification, section 5.3.
result_valid is high for one cycle per result and low at every other edge.
result_channel and result_data are 0 while result_valid is low.

3.4 Tail term
-------------

The tail term of a sample is its tail sample T (specification, section 2.3).
It is 0 without any DRAM access for the first 512 samples of a channel and
for every sample while PARTITIONS is 0. For a later sample, the tail reads T
from DRAM with a single-beat read on ID 4, sent after the sample is accepted,
and the result includes T only if it arrives in time.

+--------------------------------+--------------------------------------------------------------+
| Case                           | Result                                                       |
+================================+==============================================================+
| read data returned at edge     | includes T                                                   |
| k+760 or earlier               |                                                              |
+--------------------------------+--------------------------------------------------------------+
| read data returned at edge     | T counts as 0, STATUS.underrun is set and UNDERRUN_COUNT is  |
| k+800 or later                 | incremented                                                  |
+--------------------------------+--------------------------------------------------------------+
| read data returned between     | either of the two                                            |
| these edges                    |                                                              |
+--------------------------------+--------------------------------------------------------------+
| block not ready when the       | no read, T counts as 0, underrun counted as above            |
| sample is accepted             |                                                              |
+--------------------------------+--------------------------------------------------------------+

The returns are counted at the R handshake of the read on the AXI4 port, and k
is the acceptance edge of the sample. A block is ready when the tail's job for
it has finished (specification, section 4.2). Every result that lacks its
tail term is counted, and every other result is exact, under any load.

Outside the load condition of the specification, section 4.4, a store of the
tail can overrun. The table below gives the outcome for each store.

+--------------------------------+--------------------------------------------------------------+
| Store that overruns            | Outcome                                                      |
+================================+==============================================================+
| job queue (16 jobs)            | the job is dropped, and the overload guard acts on its       |
|                                | channel                                                      |
+--------------------------------+--------------------------------------------------------------+
| sample-beat queue (2 beats)    | the beat is dropped, and the overload guard acts on its      |
|                                | channel                                                      |
+--------------------------------+--------------------------------------------------------------+
| input-sample ring (2,048       | a sample written over before its forward read has returned   |
| samples a channel)             | is found, and the overload guard acts on its channel         |
+--------------------------------+--------------------------------------------------------------+
| tail-sample read queue (16     | the read is not sent, and the sample's T counts as 0 with an |
| reads)                         | underrun                                                     |
+--------------------------------+--------------------------------------------------------------+
| zero-term queue (8 samples)    | the sample gets no tail term, and it counts as 0 with an     |
|                                | underrun                                                     |
+--------------------------------+--------------------------------------------------------------+
| write queue, spectrum queue,   | cannot overrun: each holds back its source when full         |
| FFT streams                    |                                                              |
+--------------------------------+--------------------------------------------------------------+

When the overload guard acts on a channel at a sample of hop h, the channel's
ready block is cleared, and the channel ignores its ready marks until a sample
of block h+2P+4 arrives (specification, section 4.4). Meanwhile every sample of
the channel from block 2 on counts as an underrun with T = 0, apart from those
whose reads were sent before the loss. The tail terms come back with the first
block marked after it, normally h+2P+5, with no reset and no software action.
Other channels are not affected.

Jobs of the channel run on through a loss, whatever their phase, as follows.

+--------------------------------+--------------------------------------------------------------+
| Phase of the channel's job     | Outcome of a loss                                            |
+================================+==============================================================+
| queued, not started            | the job runs when its turn comes, and its mark is ignored if |
|                                | it comes before a sample of block h+2P+4                     |
+--------------------------------+--------------------------------------------------------------+
| forward reads outstanding      | as above. If the reads return after the channel has reached  |
|                                | hop j+4, that is itself a loss, which moves block h+2P+4 on  |
+--------------------------------+--------------------------------------------------------------+
| forward transform, CMAC,       | as above. The delay line, the accumulated spectrum and the   |
| inverse transform or tail      | tail-sample buffer are rewritten only by later jobs, so the  |
| writes                         | job's own data stay intact                                   |
+--------------------------------+--------------------------------------------------------------+
| block marked ready             | the ready block is cleared, so the block's remaining samples |
|                                | count as underruns                                           |
+--------------------------------+--------------------------------------------------------------+

============
4. Registers
============

4.1 AHB-Lite transfers
----------------------

A transfer starts with an address phase at an hclk edge at which ahb_hsel and
ahb_hready are high and ahb_htrans is NONSEQ or SEQ. IDLE and BUSY transfers
get a zero-wait OKAY response. Only 32-bit transfers (ahb_hsize = 2) are
performed. Any other size gets an ERROR response and has no effect. ahb_haddr
bits [1:0], ahb_hburst and ahb_hprot are ignored, and each beat of a burst is
handled as a single transfer.

Every performed transfer crosses to clk and is done by the core, so its data
phase has wait states (ahb_hreadyout low) and the number of wait states varies.
An OKAY response ends with ahb_hreadyout high and ahb_hresp low, and a read
returns its data on ahb_hrdata in that cycle. An ERROR response takes two
cycles, the first with ahb_hreadyout low and ahb_hresp high, the second with
both high. ahb_hrdata is not specified outside the last cycle of a read.

A register transfer ends within 32 hclk cycles of its address phase at 400 MHz
or slower, and within 80 ns at a faster hclk. A COEF transfer ends within
1,024 hclk cycles while STATUS.clearing is low. It can take longer during an
enable clear, which uses the same cluster ports.

4.2 Register map
----------------

The registers are listed below. Offsets are byte offsets of ahb_haddr.

================ ================= =========== ============ ===============================
Offset           Name              Access      Reset        Fields
================ ================= =========== ============ ===============================
0x0000           ID                RO          0x434F4E56   [31:0] "CONV"
0x0004           ENABLE            RW          0            [15:0] channel enable
0x0008           SHIFT             RW          23           [5:0] shift s
0x000C           PARTITIONS        RW          0            [7:0] P
0x0010           DRAM_BASE_LO      RW          0            [31:26] base bits [31:26]
0x0014           DRAM_BASE_HI      RW          0            [7:0] base bits [39:32]
0x0018           STATUS            RW1C, RO    0x8          [0] underrun, [1] axi_error,
                                                            [2] clearing, [3] tail_idle
0x001C           DROP_COUNT        RO, write   0            [31:0] dropped samples
                                   clears
0x0020           UNDERRUN_COUNT    RO, write   0            [31:0] results without their
                                   clears                   tail term
0x0024           HEAD_CYCLES       RO, write   0            [15:0] longest run of pass
                                   clears                   cycles in C0
0x0028           TAIL_CMAC_CYCLES  RO          0            [23:0] cycles of the last job's
                                                            CMAC phase
0x002C           TAIL_CMAC_COUNT   RO          0            [23:0] CMACs of the last job
0x0030 - 0x7FFC  \-                \-          \-           read 0, writes ignored (OKAY)
0x8000 - 0xFFFC  COEF              RW          none         [23:0] tap
================ ================= =========== ============ ===============================

Bits not listed read 0 and ignore writes. A write to a read-only register is
ignored with an OKAY response, except that a write clears a counter. All registers are in the core and
take their reset values on rst_n. An AHB reset alone leaves them unchanged.
STATUS takes 0x8 at a core reset, but clearing is high during the history
clear that follows, so software reads 0xC until that clear has ended.

4.3 Fields
----------

The fields behave as follows.

============== ==================================================================
Field          Behaviour
============== ==================================================================
ENABLE[c]      0 to 1 starts channel c's enable clear. The channel's samples in
               flight leave, its history in all four clusters is cleared, and
               then it is active and starts from silence with count 0. 1 to 0
               stops accepting samples of c. Samples of c in flight still give
               their results. Writing the value a bit already has does nothing.
SHIFT          s of the specification, section 5.3, for every channel.
PARTITIONS     P. A write whose 32-bit value is above 187 stores 187. It is
               written by the sequence of section 4.4, and other writes have
               the outcome of section 8.
               The FILTER layout depends on P, so software writes the filter
               spectra again after a change.
DRAM_BASE      base = {DRAM_BASE_HI[7:0], DRAM_BASE_LO[31:26], 26'b0}, the start
               of a 64 MB window. Bits [25:0] of DRAM_BASE_LO read 0. It is
               written by the sequence of section 4.4, and other writes have the
               outcome of section 8.
STATUS[0]      underrun, set by every result without its tail term at the edge
               at which UNDERRUN_COUNT counts it. Sticky, cleared by writing 1.
STATUS[1]      axi_error, set by every AXI4 response other than OKAY and by a
               response with an unknown ID (section 5). Sticky, cleared by
               writing 1.
STATUS[2]      clearing, high during the history clear after reset and from an
               ENABLE write that sets a bit until that channel is active.
               Channels are cleared one after another, each after its samples
               in flight have left. After an ENABLE write made while it reads
               0, and with no later ENABLE write, it falls within 18,530 clk
               cycles of the edge at which the core performs the write (24,082
               at LANES = 3), under any sample and COEF traffic
               (specification, section 6).
STATUS[3]      tail_idle, high while the tail holds no job, no sample beat or
               tail-sample read that waits, and no AXI4 transaction without its
               last R beat or its B response (specification, section 4.6).
               Writes do not change it. A read returns the value at the clk
               edge at which the core performs the read (section 4.4), and the
               value at edge t shows the tail after edge t-2. A sample accepted
               at edge e makes it read 0 at edge e+4 and from then on until the
               sample's DRAM accesses and job are done. With no further sample
               accepted, it reads 1 at the latest from the 37th clk edge after
               the later of the tail's last R or B handshake and the last
               acceptance. It takes at most 5 edges when the tail has no queued
               job left, and 2 more for each queued job that the tail drops
               because the job's channel has cfg_enable low (section 2.2). It
               reads 1 after a core reset (section 7.1). An AXI4 error
               response or a response with an unknown ID can make it wrong
               either way, so it is not specified from such a response
               (STATUS[1]) until the next core reset.
DROP_COUNT     samples dropped (section 3.2). A drop of the sample presented
               at edge e is counted at edge e+3. Saturates at 0xFFFFFFFF. Any
               write clears it.
UNDERRUN_COUNT results without their tail term (section 3.4). An underrun of
               the result due at edge k+800 is counted at edge k+798.
               Saturates at 0xFFFFFFFF. Any write clears it.
HEAD_CYCLES    longest run of consecutive cycles with cfg_pass_active of C0
               high since the last clear. Saturates at 0xFFFF. Any write clears
               it.
TAIL_CMAC_*    cycles from the first to the last CMAC of the last completed job,
               inclusive, and its number of CMACs, 513 x min(P, floor(b/2)).
COEF           tap t of channel c in cluster k at offset 0x8000 + k x 0x2000 +
               c x 0x200 + t x 4, that is ahb_haddr bits [14:13] cluster,
               [12:9] channel and [8:2] tap. A write stores bits [23:0]. A read
               returns the tap sign-extended to 32 bits. Taps are not reset and
               keep their values through both resets. A tap never written since
               power-up reads an unknown value.
============== ==================================================================

The tap h[i] of a channel is tap i mod 128 of cluster floor(i / 128).

4.4 Changing the DRAM window or P
---------------------------------

A tail job that runs when its channel is disabled still completes its DRAM
accesses. Software therefore changes DRAM_BASE or PARTITIONS, or reuses the
memory of the old window, only after the sequence below.

1. Write ENABLE with every bit 0.
2. Read ENABLE until it reads 0.
3. Read STATUS until tail_idle reads 1, for at most 0.2 ms.
4. Write PARTITIONS and DRAM_BASE, and reuse the old window. No ENABLE bit is
   set before these writes.

The read of step 2 returns 0 only once the write of step 1 has taken effect in
the core, so the sequence holds also where a bridge or write buffer answers
the write before the engine has it. On a plain AHB-Lite path the first read
already returns 0.

The core performs each register access at one clk edge inside the transfer's
data phase, and at least 8 clk edges after the access before it, at any hclk
frequency. A STATUS read returns tail_idle as it is at that edge. A sample
that was accepted just before step 1 must not let step 3 end early. The table
below counts clk edges from the edge W at which the core performs the ENABLE
write of step 1.

======================================================= ==================
Event                                                   clk edge
======================================================= ==================
ENABLE write is performed                               W
last sample that can still be accepted is presented     W+1
that sample enters the tail                             W+3
tail_idle reads 0 for it                                W+5
read of step 2 that returns 0 is performed              W+8 or later
first read of step 3 is performed                       W+16 or later
======================================================= ==================

The edges follow from the RTL. The input stage accepts a sample by its own
copy of the channel state, which follows ENABLE through the channel control
and the input stage in one edge each, so samples presented from edge W+2 on
are dropped. A sample presented and accepted at edge e then passes the input
stage's output register and reaches the tail at edge e+2, and tail_idle shows
it from edge e+4. The spacing of 8 edges comes from the clock crossing. The
core raises its acknowledge 1 edge after the access, drops it 3 edges after
the request has fallen, and performs the next access 4 edges after the next
request has risen, because the request reaches clk through a two-flop
synchronizer. The hclk half only adds to this. The first read of step 3 is
therefore performed at least 11 edges after the last sample shows in
tail_idle, so a read of 1 cannot miss it. After that no DRAM access follows
until an ENABLE bit is set again, provided that the fabric gives its B
responses as the integration notes, section 3, require.

Step 3 reads 1 by edge W + J + 840 when the load condition of the
specification, section 4.4, holds, every job ends within J cycles of its start
(integration notes, section 5.2), and every other read and write of the tail
is answered within J. The job that runs at W ends by W + J. A queued job of a
disabled channel is dropped only once the tail's copy of the channel's
cfg_enable is low. The last sample, accepted at W+1, leaves at W+801, and
cfg_enable and its copy follow in one edge each, so the last job starts by
W+803 and ends by W + 803 + J. tail_idle then reads 1 within 37 edges. At
J = 162,840 the bound is 163,680 edges (0.17 ms), which the timeout of 0.2 ms
covers. Outside the load condition the wait has no bound.

A read of 1 in step 3 ends the sequence only if STATUS.axi_error has not been
set since the last core reset, because tail_idle is not specified after an
AXI4 error (section 4.3). Where step 3 times out or such an error was seen,
the old window is kept. Software then leaves its memory unused, or resets the
core and reuses the window once the fabric has drained (integration notes,
section 2.3), and brings the engine up again. A core reset during the sequence
is handled in the same way.

==============
5. AXI4 master
==============

The tail uses a 64 MB window of DRAM starting at DRAM_BASE. Its regions are
given in the integration notes, section 4, and each region has its own ID.

============= ====== ========== =================================================
Region        ID     Access     Transactions
============= ====== ========== =================================================
FILTER        0      read       reads of up to 16 beats
INPUT         1      read,      reads of 8 or 16 beats, single-beat writes
                     write
DELAY         2      read,      reads of up to 16 beats, single-beat writes
                     write
SPECTRUM      3      read,      reads of 8 or 16 beats, single-beat writes
                     write
TAIL          4      read,      single-beat reads and writes
                     write
============= ====== ========== =================================================

Every transaction is INCR with 16-byte beats and addresses that are multiples
of 16. Writes are single beats. No burst crosses a 256-byte boundary, so none
crosses 4 KB. Write strobes are all set, except for a delay-line value, which
sets 0x00FF or 0xFF00 and carries the 8-byte value in both halves. Write
data beats follow the order of their write addresses. A data beat is
presented in the cycle in which its address is first presented or later,
without waiting for m_axi_awready, and the addresses run at most 8 writes
ahead of the data. m_axi_bready and m_axi_rready are high from the sixth clk
edge after rst_n rises until the next core reset (section 7.1).

The tail relies on AXI4 ordering only within one ID. R beats of different IDs
may be interleaved in any way, and B responses of different IDs may come in
any order. At most 64 writes are outstanding, and reads are limited by the
space reserved for their data. The tail never reads an address of a write of
its own before that write's B response. It writes an address only after every
read of it that it sent earlier has returned. For the input-sample ring both
rules hold while the load condition of the specification, section 4.4, holds,
and the second does not hold for the reads of a job whose channel has been
disabled since the job started, whose data is not used. Any RRESP
or BRESP other than OKAY, and any RID or BID that the tail has no transaction
for, sets STATUS.axi_error. The data is then used as returned and the transaction
counts as done. There is no retry.

The engine never writes the FILTER region. Software writes the filter spectra
there before it enables a channel that uses them.

===============
6. FFT streams
===============

A beat passes on a stream at a clk edge at which its valid and ready are both
high. Once fft_req_valid is high it stays high, with fft_req_data,
fft_req_last and fft_req_inverse unchanged, until the beat passes. The tail
may leave cycles without a beat inside a job and may hold fft_rsp_ready low in
any cycle.

A job is 1,024 request beats with fft_req_last high on the 1,024th only and
fft_req_inverse the same on every beat. The engine answers with 1,024 response
beats in natural order, with fft_rsp_last high on the 1,024th only, computed
as the specification, section 2.2 gives. The tail has at most one job open. It
sends the first request beat of a job only after the last response beat of the
previous one.

For each FFT block the tail sends a forward job followed by an inverse job.
The forward request carries samples, sign-extended in bits [31:0] with zero in
bits [63:32], and the first 1,024 - 256j beats of FFT block j (j < 4) are 0.
The inverse request carries the beats of the specification, section 2.3. The
tail uses response beats 0 to 512 of a forward job and the real parts of beats
768 to 1023 of an inverse job. Outside the load condition of the
specification, section 4.4, a forward job of a block whose samples were lost
may carry ring words that no sample wrote, which need not be sign-extended.
The overload guard withholds every result that uses it.

==========
7. Resets
==========

7.1 Core reset alone
--------------------

Within five clk edges after rst_n falls, every core output is at its reset
value. Results due at these edges may or may not be presented, and no result
is presented after them until new samples are accepted. A result presented at
these edges is the sample's result (section 3.3) with the SHIFT of before the
reset or its reset value, with or without its tail term. Samples presented
while the core is in reset are ignored and not counted, and samples in flight
give no result.

The reset values are 0 on result_*, m_axi_awvalid, m_axi_wvalid,
m_axi_arvalid, m_axi_bready, m_axi_rready, fft_req_valid and fft_rsp_ready. A
burst or an FFT job in progress is cut. The fabric's AXI4 port and the FFT
engine's client port are reset with rst_n (integration notes, section 2).

AHB transfers to the core during the core reset end with an ERROR response and
have no effect, apart from those of section 7.4. A transfer in progress when
rst_n falls ends with an ERROR response, and a write cut this way lands whole
or not at all. A cut write that lands does so before the first transfer after
the reset is performed. The one exception is a transfer that the core completed
before its reset took effect. Its response reaches the AHB side through the
clock crossing, and it ends OKAY no later than the seventh hclk edge after
rst_n falls. Such a write has landed whole. A response at a later edge, up to
the first transfer after the reset, is an ERROR. After the reset the registers
hold their reset values, so every channel is disabled, and STATUS.clearing is
high for the 256-cycle history clear. Taps are kept.

STATUS.tail_idle is 1 from the fifth clk edge after rst_n falls, through the
reset and after it until a sample is accepted. It does not cover AXI4
transactions that the fabric took before the reset or that the reset cut. The
fabric ends them by the time rst_n rises, or within the drain time that the
chip gives (integration notes, section 2.3).

7.2 AHB reset alone
-------------------

From the second hclk edge after hresetn falls until the first transfer after
the reset, ahb_hreadyout is high and ahb_hresp is low. At power-up, with
hresetn low from the start, this holds from the third hclk edge, because the
flops that carry a data phase across the reset's release have no reset. The
transfer in progress is abandoned and lands whole or not at all. A cut write
that lands does so before the first transfer after the reset is performed. The
core keeps running, and samples, results, the AXI4 and FFT ports and all
registers are not affected. STATUS.tail_idle goes on following the tail. A
sequence of section 4.4 that an AHB reset cuts is started again at step 1.

7.3 Both resets
---------------

When both resets are asserted together, each has the effect given above. They
may be released in either order. While the core is still in reset, AHB
transfers end with an ERROR response, apart from those of section 7.4.
STATUS.tail_idle behaves as for the core reset alone.

7.4 First access after a reset
------------------------------

The first accesses after each reset behave as below. Edge r is the first clk
edge after rst_n rises.

=================== =====================================================================
Access              Outcome
=================== =====================================================================
sample after rst_n  At edges r to r+3 it is ignored or dropped and counted (either).
                    From edge r+4 on it is dropped and counted until its channel is
                    enabled and active.
AHB after rst_n     A transfer whose address phase is 8 hclk cycles or more after rst_n
                    rises, and at least 4 clk cycles plus 3 hclk cycles after it, is
                    performed. One whose address phase is in the last 2 hclk cycles
                    before rst_n rises (3 at an hclk below 330 MHz), or less than 8 hclk
                    cycles, or less than 4 clk cycles plus 3 hclk cycles, after it, ends
                    with an ERROR response and no effect, or is performed. A STATUS read
                    that is performed returns tail_idle = 1.
AHB after hresetn   A transfer whose address phase is at the first hclk edge with
                    hresetn high, or later, is performed and never lost. If the slave's
                    internal reset has not ended, ahb_hreadyout stays low in its data
                    phase until it has, and then the transfer is performed. A STATUS
                    read returns tail_idle as it is, since the AHB reset does not reach
                    the tail.
result after rst_n  The first result is presented 800 cycles after the first accepted
                    sample.
AXI4 after rst_n    No transaction until a channel is active and its first four samples
                    are accepted. The first is a write on ID 1.
FFT after rst_n     No job until a channel with P > 0 has accepted sample 255.
=================== =====================================================================

========================
8. Requests that meet
========================

Where two requests can meet on one address or resource, the outcome is as
below, or the order is free where the table says so. "The response" of a
transfer is the cycle in which its data phase ends.

+--------------------------------+----------------------------------------------------------------+
| Case                           | Outcome                                                        |
+================================+================================================================+
| COEF write and passes using    | Samples accepted after the write's response use the new tap.   |
| that tap                       | Samples accepted earlier use the old or the new tap (free).    |
+--------------------------------+----------------------------------------------------------------+
| COEF read and passes           | No effect on results. The read returns the last value written. |
+--------------------------------+----------------------------------------------------------------+
| two COEF writes                | AHB-Lite orders them. The later one stays.                     |
+--------------------------------+----------------------------------------------------------------+
| two samples of one channel     | Both are accepted if section 3.1 allows it, and both results   |
| back to back                   | are exact. The second sample's pass waits for the first        |
|                                | sample's history write.                                        |
+--------------------------------+----------------------------------------------------------------+
| 17 samples in 800 edges        | The 17th is dropped and counted.                               |
+--------------------------------+----------------------------------------------------------------+
| sample at the edge at which a  | Accepted if the other conditions of section 3.1 hold.          |
| place is freed                 |                                                                |
+--------------------------------+----------------------------------------------------------------+
| tail write and a read of the   | The read returns the written data, because it is sent only     |
| same address                   | after the write's B response. For the input-sample ring this   |
|                                | holds while the load condition of the specification, section   |
|                                | 4.4, holds. A read of a job whose channel has been disabled    |
|                                | since the job started may also return a later write, and its   |
|                                | data is not used.                                              |
+--------------------------------+----------------------------------------------------------------+
| tail-sample slot rewritten     | The new block's writes wait until every read of the old block  |
| while its old block is read    | sent before the job has returned. Results are exact.           |
+--------------------------------+----------------------------------------------------------------+
| software write to FILTER while | Each 8-byte value is read old or new (free). Results are not   |
| a channel using it is enabled  | specified until the channel is disabled and enabled again.     |
+--------------------------------+----------------------------------------------------------------+
| ENABLE bit 1 to 0 in traffic   | Samples of the channel presented after the response are        |
|                                | dropped. Samples presented before the address phase are        |
|                                | accepted by section 3.1. Samples in between are either. Every  |
|                                | accepted sample gives its exact result. Other channels are not |
|                                | affected.                                                      |
+--------------------------------+----------------------------------------------------------------+
| ENABLE bit 0 to 1 in traffic   | Samples of the channel are dropped and counted until a STATUS  |
|                                | read that starts after the write's response returns clearing = |
|                                | 0. Samples presented after that read's response are accepted   |
|                                | by section 3.1, and the first has count 0. Other channels are  |
|                                | not affected.                                                  |
+--------------------------------+----------------------------------------------------------------+
| ENABLE 1 to 0 to 1 with        | The channel's samples in flight give their results, then its   |
| samples in flight              | history is cleared, and it starts from silence.                |
+--------------------------------+----------------------------------------------------------------+
| SHIFT write                    | Results presented from the 8th clk edge after the response use |
|                                | the new value. Earlier ones use the old or the new (free).     |
+--------------------------------+----------------------------------------------------------------+
| PARTITIONS or DRAM_BASE write  | Not allowed. If done, results of the enabled channels are not  |
| while a channel is enabled     | specified until they are disabled and enabled again. The       |
|                                | engine does not hang.                                          |
+--------------------------------+----------------------------------------------------------------+
| PARTITIONS or DRAM_BASE write  | Performed, although section 4.4 does not allow it. The tail    |
| while every channel is         | takes the new values one edge after the write. A job takes P   |
| disabled, before a read of     | and the window at its start and keeps them to its end. A       |
| step 3 of section 4.4 has      | sample write or tail-sample read takes the window as its       |
| returned tail_idle = 1         | address enters the AXI4 port's register slice and keeps it     |
|                                | while it waits there. Which of the queued accesses and jobs    |
|                                | take the old values and which the new is free. Between the     |
|                                | writes of DRAM_BASE_LO and DRAM_BASE_HI the window holds one   |
|                                | old and one new half, and the accesses and jobs that take it   |
|                                | then use it. A queued job keeps the ring slot computed under   |
|                                | the old P, and a job that starts under a new P of 0 is         |
|                                | dropped. Results of a disabled channel still in flight may     |
|                                | carry a wrong tail term, which is not counted as an underrun.  |
|                                | The engine does not hang.                                      |
+--------------------------------+----------------------------------------------------------------+
| PARTITIONS or DRAM_BASE write  | No DRAM access in the old window follows, provided that the    |
| after a read of step 3 of      | fabric gives its B responses as the integration notes, section |
| section 4.4 has returned       | 3, require. Every result keeps its exact or counted tail term. |
| tail_idle = 1                  |                                                                |
+--------------------------------+----------------------------------------------------------------+
| counter write and a counted    | The counter ends at 0 or 1 (free).                             |
| event in one clk cycle         |                                                                |
+--------------------------------+----------------------------------------------------------------+
| STATUS write of 1 and a new    | The bit stays set.                                             |
| event in one clk cycle         |                                                                |
+--------------------------------+----------------------------------------------------------------+
| rst_n during an AHB transfer   | ERROR response. A write lands whole or not at all, and before  |
|                                | the first transfer after the reset is performed (section 7.1). |
+--------------------------------+----------------------------------------------------------------+
| hresetn during an AHB transfer | The transfer is abandoned. A write lands whole or not at all,  |
|                                | and before the first transfer after the reset is performed     |
|                                | (section 7.2).                                                 |
+--------------------------------+----------------------------------------------------------------+
| rst_n during an AXI4 burst     | The burst is cut. The fabric port is reset with rst_n.         |
+--------------------------------+----------------------------------------------------------------+
| rst_n during an FFT job        | The job is cut. The FFT engine drops this client's open job.   |
+--------------------------------+----------------------------------------------------------------+
| rst_n and hresetn together     | Each as above (section 7.3).                                   |
+--------------------------------+----------------------------------------------------------------+
