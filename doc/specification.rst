.. ============================================================================
.. specification.rst : datasheet of the convolution engine
.. ============================================================================

################################
Convolution Engine Specification
################################

=========
1. Design
=========

The engine convolves 16 audio channels, each sampled at 96 kHz, with filters
of up to about one second. It is built in ASAP7 and runs on the core clock clk
at 983.04 MHz, which is exactly 10,240 cycles per sample period. Every result
leaves the east edge exactly 800 cycles after its sample entered the west edge.

Each channel's first 512 taps run in direct form in the head, which is four
identical FIR cluster partitions (conv_cluster, instances C0 to C3) of 128 taps
each. Taps 512 and up run in the tail partition (conv_tail) as uniformly
partitioned overlap-save convolution with 512-tap partitions. The tail keeps
the filter spectra and its delay line in DRAM behind a 128-bit AXI4 master, and
has its transforms done by the chip's FFT engine over two valid/ready
streams. The top level (conv_top) accepts samples, adds the four head partials
and the tail sample, shifts and saturates the sum to 24 bits, and presents the
result. Configuration and coefficient loading use an AHB-Lite slave on its own
400 MHz clock hclk.

The longest filter has 512 + 187 x 512 = 96,256 taps, which is 1.003 s at
96 kHz. Two revisions ship. Revision A truncates the shifted sum and revision B
rounds it half to even (section 5.3).

The units are listed below with the standard cells of the first plan and of
synthesis. The synthesized counts, which now stand as the size of each level,
come from the synthesis of every level with all modules kept, run on
2026-12-28 from commit 455d3ee at LANES = 4 (tools/synth_units.tcl). That run
optimizes across module borders before it groups the cells into modules, so its
totals equal those of the flow's synthesis of each level. Macros, the clock
tree, hold and repair buffers are not counted. The first plan's total of
122,000 cells as placed included them.

=================== ========= ====== =========== ====================================
Unit                Level     Plan   Synthesized Function
=================== ========= ====== =========== ====================================
conv_cluster (x4)   partition 23,000 15,033      LANES multiply-accumulate lanes with
                                                 56-bit accumulators, two coefficient
                                                 and two history banks, sample chain
conv_tail           partition 20,000 38,457      complex multiply-accumulate (CMAC),
                                                 AXI4 master, six register files, FFT
                                                 streams
conv_top            top       10,000 9,509       input stage, combiner, result queue,
                                                 output stage, AHB-Lite slave, clock
                                                 crossing, registers
=================== ========= ====== =========== ====================================

The cells and flops of each module instance of the cluster are given below,
counted from the same run by tools/unit_sizes.py. A partition's own logic is
what synthesis left at its top level, which includes logic moved across the
module borders.

================ =================== ====== ===== ======
Instance         Module              Cells  Flops Macros
================ =================== ====== ===== ======
g_lane[0].u_lane conv_mac_lane        1,903   239      0
g_lane[1].u_lane conv_mac_lane        1,888   239      0
g_lane[2].u_lane conv_mac_lane        1,923   239      0
g_lane[3].u_lane conv_mac_lane        1,916   239      0
u_coef_even      conv_sram_256x128      133     0      1
u_coef_odd       conv_sram_256x128      133     0      1
u_config         conv_cluster_config    209    68      0
u_hist_even      conv_sram_256x128      135     0      1
u_hist_odd       conv_sram_256x128      135     0      1
u_queue          conv_cluster_queue   2,782   925      0
u_reduce         conv_cluster_reduce    770   199      0
u_sched          conv_cluster_sched     812   200      0
u_window         conv_cluster_window  1,768   408      0
(own logic)      conv_cluster           526     2      0
total            conv_cluster        15,033 2,758      4
================ =================== ====== ===== ======

The cluster is a third smaller than planned. Its four lanes take half of it,
about 1,910 cells each, and take the coefficient as radix-4 digits that the
window unit recodes after the bank read. The coefficient and history banks
are SRAM macros, so the cluster holds only 2,758 flops, most of them in the
pass queue, the window registers and the lanes' pipelines.

The cells and flops of each module instance of the tail are given below, from
the same run. Sub-instances of 500 cells or more are listed under their unit.

=========================== =================== ====== ===== ======
Instance                    Module              Cells  Flops Macros
=========================== =================== ====== ===== ======
u_a_burst                   conv_tail_burst        332    82      0
u_a_prefetch                conv_tail_prefetch     397    29      2
u_axi_read                  conv_tail_axi_read   1,168   383      0
u_axi_write                 conv_tail_axi_write  8,372 2,281      2
u_axi_write.u_address_queue conv_tail_fifo       5,441 1,742      0
u_axi_write.u_address_slice conv_tail_skid         886    82      0
u_axi_write.u_data_slice    conv_tail_skid         574   290      0
u_b_burst                   conv_tail_burst        290    82      0
u_b_prefetch                conv_tail_prefetch     370    28      2
u_cmac                      conv_tail_cmac      12,153 1,352      0
u_fft_port                  conv_tail_fft_port   1,019   462      0
u_fft_port.u_response_queue conv_tail_fifo         537   262      0
u_input                     conv_tail_input      4,717 1,992      0
u_input.u_beat_queue        conv_tail_fifo       1,153   260      0
u_sequencer                 conv_tail_sequencer  5,486 1,511      0
u_sequencer.u_y_queue       conv_tail_fifo       1,568   520      0
u_tout                      conv_tail_tout       2,018   587      0
(own logic)                 conv_tail            2,135    41      0
total                       conv_tail           38,457 8,830      6
=========================== =================== ====== ===== ======

The tail is 92% larger than planned. A third of it is the CMAC (12,153 cells),
whose four 32 x 32 products are each built from two 32 x 17 halves in a
six-stage pipeline with 72-bit accumulators. The write queue's address FIFO
takes 5,441 cells, the sample input with its per-channel staging and tables
4,717, and the sequencer with its job queue and scaled-spectrum queue 5,486.

Every store that the plan puts in macros is built from them. Each cluster's
coefficient and history banks are its four fakeram_256x128, and the tail's
prefetch pairs and write staging are its six fakeregfile_128x64 (section 7).
No wrapper holds a flop. The arrays of 200 bits or more that are built from
flops, taken from the register record of the same run, are listed below.

================================= ============================ ========== =====
Array                             Instance                     Size       Bits
================================= ============================ ========== =====
write queue addresses             u_axi_write.u_address_queue  64 x 27    1,728
result queue (top)                u_result_queue               16 x 81    1,296
sample staging, three per channel u_input                      48 x 24    1,152
pass queue                        u_queue (each cluster)       16 x 43    688
job queue                         u_sequencer                  16 x 34    544
scaled-spectrum queue             u_sequencer.u_y_queue        8 x 64     512
channel tables                    u_input                      16 x 32    512
pending tout queue                u_tout                       16 x 23    368
partial holding registers (top)   u_combiner                   5 x 68     340
sample beat queue                 u_input.u_beat_queue         2 x 128    256
FFT response queue                u_fft_port.u_response_queue  4 x 64     256
================================= ============================ ========== =====

The write queue's addresses are storage of register-file shape built from
flops. They are a 64-deep FIFO with one write and one read per cycle, the
access of the 128 x 64 register files, and they take 5,441 cells (14% of the
tail) and 810 um2 of cells, against 281 um2 for one fakeregfile_128x64, which
would hold them in half its words. A register file would need a look-ahead
read, because the queue's head is used in the cycle it is popped. The sample
staging is read three words at a time with the fourth sample, which one
register-file port cannot do. The top's result queue compares each arriving
partial's tag with all 16 entries in one cycle (section 5.3), so its tags must
be flops, and its 16 sums of 59 bits are far too few words for the 128 x 64
register file. The other arrays hold fewer than 1,000 bits each.

LANES (conv_pkg::LANES) is the sizing parameter of the clusters. The plan uses
4, and the design must also work at 3.

The ports, registers and everything seen at them are specified in the
interface specification. Integration with the chip is described in the
integration notes.

=============
2. Arithmetic
=============

All values are two's complement integers. sat24 and sat32 clamp a value to the
signed 24-bit and 32-bit ranges. Division by a power of two is written with
floor, so it rounds toward minus infinity.

2.1 Head
--------

The head's formats are given below.

==================== ====== =============================================
Quantity             Bits   Notes
==================== ====== =============================================
sample x[n]          24     signed
tap h[i], i < 512    24     signed, stored in a 32-bit slot whose top
                            8 bits are the sign extension
partial P_k          56     exact, ``|P_k| <= 128 x 2^46 = 2^53``
==================== ====== =============================================

Cluster k (k = 0 to 3) holds taps h[128k] to h[128k+127] of every channel. For
sample n of a channel it forms::

    P_k = sum over i = 0..127 of  h[128k + i] * x[n - 128k - i]

A sample from before the channel became active counts as zero, because the
history is cleared on enable and after reset. The partial is exact, and the
56-bit accumulator cannot overflow.

2.2 FFT engine arithmetic
-------------------------

The tail is bit-exact, so the arithmetic of the chip's FFT engine is fixed
here. The twiddle table holds, for m = 0 to 1023, the 32-bit signed pair::

    W[m] = ( round(2^30 cos(2 pi m / 1024)),  round(2^30 sin(2 pi m / 1024)) )

with rounding to the nearest integer (no ties occur). The reference model
writes the table to tests/cases/twiddle.hex for the testbench's FFT model.

A job is 1,024 request beats and 1,024 response beats, each a complex value
with the real part in data[31:0] and the imaginary part in data[63:32]. With
the rounding and saturation step::

    R_s(v) = sat32( floor( (v + 2^(29+s)) / 2^(30+s) ) )

applied to the real and the imaginary part separately, the two kinds of job
compute the following.

========= ========= =========================================================
Job       Scale     Output beat (all sums exact)
========= ========= =========================================================
forward   2^-3      ``out[k] = R_3( sum_n in[n] * conj(W[(n*k) mod 1024]) )``
inverse   2^-10     ``out[n] = R_10( sum_k in[k] * W[(n*k) mod 1024] )``
========= ========= =========================================================

Response beats come in natural order, out[0] first.

2.3 Tail
--------

The tail's values are defined below for channel c. Block and partition numbers
are those of section 4.1, and P is the PARTITIONS register (0 to 187).

* The input spectrum X_j of FFT block j is the forward job of
  ``in[m] = x[256j - 1024 + m]`` for m = 0 to 1023 (real part sign-extended to
  32 bits, imaginary part 0). Samples from before the channel became active
  are 0. Only bins k = 0 to 512 are kept. X_j = 0 for j < 1.
* The filter spectrum H_p (p = 1 to P) is the forward job of
  ``in[m] = h[512p + m]`` for m < 512 and 0 for m >= 512, bins 0 to 512.
  Software computes H_p and writes it to DRAM.
* The accumulated spectrum of output block b is, for k = 0 to 512::

      acc_b[k] = sum over p = 1..P of  X_(b-2p+1)[k] * H_p[k]      (exact)
      Y_b[k]   = sat32( floor( (acc_b[k] + 2^15) / 2^16 ) )        (each part)

* The inverse request of block b carries Y_b[m] in beats m = 0 to 512 and
  conj(Y_b[1024 - m]) in beats m = 513 to 1023. The conjugate negates the
  imaginary part with 32-bit saturation, so -2^31 becomes 2^31-1.
* The tail sample of sample n = 256b + i (i = 0 to 255) is::

      T = sign_extend_56( real(out[768 + i]) ) * 2^22

* Output blocks 0 and 1 give T = 0, and so does P = 0.

The scales multiply to one. X and H each carry 2^-3, Y carries 2^-16 and the
inverse job carries 2^-10, which is the usual 1/1024 of an inverse transform.
The inverse output is therefore the tail's convolution sum times 2^-22, and the
shift by 22 puts T in the units of the head partials. T is a multiple of 2^22,
which is half an output step at the default SHIFT of 23.

2.4 Overflow
------------

The head and the combiner's sum cannot overflow. In the tail, X never
saturates, since ``|X| <= 1024 x 2^23 / 8 = 2^30``, and neither does H, since
``|H| <= 512 x 2^23 / 8 = 2^29``. The sum acc_b is exact in 72 bits, since
each part of a product is at most 2^63 in magnitude and P is below 2^8. Y and the inverse
output saturate at 32 bits. For a full-scale DC input, Y_b[0] = 2^11 x S where
S is the sum of the tail taps, so Y stays below saturation while the tail's DC
gain S / 2^23 is at most 1/8. Saturation in the tail is specified behaviour and
raises no flag. The output saturates to 24 bits (section 5.3).

=======
3. Head
=======

3.1 Memory organization
-----------------------

Each cluster has four 256 x 128 SRAM banks. A 128-bit word holds four 32-bit
slots, and slot s holds its 24-bit value in bits [32s+23:32s] with the sign
extension in bits [32s+31:32s+24]. Tap t of a channel (t = 0 to 127 within the
cluster) is in word w = floor(t / 4), slot t mod 4. Word w of channel c lies in
bank w[0] at address {c[3:0], w[4:1]}. The 128 history slots of a channel use
the same mapping. The banks are used as follows.

===================== ==================================================
Bank                  Contents
===================== ==================================================
coefficient bank 0    even words of every channel's 128 taps
coefficient bank 1    odd words of every channel's 128 taps
history bank 0        even words of every channel's 128 recent samples
history bank 1        odd words of every channel's 128 recent samples
===================== ==================================================

Consecutive words are in opposite banks, also across the wrap from word 31 to
word 0. Any four consecutive slots therefore lie in two words that are read in
one cycle.

3.2 Pass and window
-------------------

A pass computes one channel's partial P_k. In every pass cycle both history
banks are read, and the two words (eight slots) are rotated into a window of
LANES samples that starts at the pass's current history position. Each lane
multiplies one sample by one tap and adds the product into its 56-bit
accumulator. The window then moves LANES samples toward older ones.

At LANES = 4 the coefficient window is word-aligned, so one coefficient bank is
read per cycle. At LANES = 3 both coefficient banks are read and rotated like
the history. A pass takes 128/LANES cycles, 32 at LANES = 4. At LANES = 3 the
passes in the queue run back to back and are packed. One cycle can hold the
last taps of one pass and the first taps of the next, and each lane clears its
accumulator at its own channel boundary. Lane slots beyond tap 127 of the last
queued pass carry a zero coefficient. Q passes queued back to back take
ceil(128 Q / LANES) cycles, so 16 take 2,048 / LANES cycles, which is 512 at
LANES = 4 and 683 at LANES = 3.

Two loops must close in one cycle. The history-read loop runs from the window
position through the wrap compare and both bank addresses to the SRAM address
pins, and back into the position and rotate select. The next position, wrap
flag and both addresses are computed one cycle ahead, the SRAM address pins
are driven from flops, and the rotate select is registered and copied for
every 24-bit slice. The accumulate with its channel-boundary clear is one
56-bit add per cycle, with the clear folded into the feedback operand.

3.3 Sample chain and eviction
-----------------------------

C0 receives each accepted sample with its tag (channel and count) on
smp_in_*. For the newest sample n, C_k receives x[n-128k] with the tag of n and
keeps the 128 most recent samples it received for each channel. An arrival
queues a pass, which uses the new sample as the first history sample and the
127 previous ones after it. The oldest sample, x[n-128k-128], occupies the slot
that the new sample takes. The pass's first window reads it, and the cluster
sends it east on smp_out_* with the same channel and count. C_(k+1) thus
receives x[n-128(k+1)]. The output of C3 is not used. The tail takes its
samples from the input stage, because it needs the newest ones.

3.4 Pending writes and the same-channel interlock
-------------------------------------------------

The banks have no write mask, so the new sample is written into its history
word by read-modify-write. The writes wait in a pending-write queue and are
done in cycles without a pass. Passes run in arrival order. A pass whose
channel still has a pending write waits until that write is done, because it
would otherwise read the slot before the write. A write takes at most two bank
cycles, so the waits add at most 30 cycles to 16 queued passes (section 6).

3.5 Configuration operations
----------------------------

The top reaches the banks through each cluster's cfg_* port with the
operations below. An operation holds cfg_req high until a one-cycle cfg_ack.

=========== =============================================================
Operation   Effect
=========== =============================================================
CFG_READ    returns the tap in cfg_rdata with cfg_ack
CFG_WRITE   writes one tap by read-modify-write of its coefficient word
CFG_CLEAR   zeroes the 128 history samples of cfg_channel, after that
            channel's pending writes
=========== =============================================================

A CFG_CLEAR uses cycles without a pass, after the pending history writes. A
tap written while passes run is used by every pass that starts after cfg_ack.
A pass in progress may use the old or the new value.

A coefficient operation is taken two cycles after cfg_req rises. It does not
wait for pending history writes, which use the other banks, and it is served
in the first cycle from then on in which no pass runs or starts. The
coefficient banks then see exactly the accesses below, counted in cycles from
the cycle in which cfg_ack is high.

===== =========================== ===================================
Cycle CFG_READ                    CFG_WRITE
===== =========================== ===================================
-2    read of the tap's word      read of the tap's word
-1    none                        write of the word with the new tap
0     cfg_ack, tap in cfg_rdata   cfg_ack
===== =========================== ===================================

The operation makes no other bank access, and none after its write. Without a
pass in the way, cfg_ack is high five cycles after cfg_req rises. The longest
wait is a run of 16 queued passes that starts as the operation is taken
(section 3.2), so cfg_ack follows cfg_req by at most 5 + 2,048/LANES cycles,
which is 517 at LANES = 4 and 688 at LANES = 3.

A pass whose first bank read would fall in cycle -1 of a write waits one
cycle, because the banks have a single port. A write therefore delays the
passes by at most one cycle, and a read delays none. The delay grows to two
cycles when a pending history write takes the history banks in that same
cycle (section 3.4). These are the two cycles allowed for a configuration
operation in section 6.

After a core reset every cluster clears both history banks in 256 cycles, all
clusters in parallel. The coefficient banks are not cleared. They keep their
contents through either reset and are loaded by software.

=======
4. Tail
=======

4.1 Blocks and partitions
-------------------------

The tail works on the following units. A channel's samples are numbered
n = 0, 1, ... from the first sample accepted after the channel became active.

==================== ==========================================================
Term                 Meaning
==================== ==========================================================
sample period        10,240 cycles, one sample of every channel
hop                  256 samples
FFT block j          the 1,024 samples x[256j-1024] to x[256j-1], completed
                     by sample 256j-1
output block b       samples 256b to 256b+255
partition p          taps 512p to 512p+511, p = 1 to P
spectrum             bins 0 to 512 of a 1,024-point transform of real data
==================== ==========================================================

Output block b takes partition p from FFT block j = b-2p+1. Position m of the
circular convolution of block j with partition p holds output sample
n = 256j - 1024 + m + 512p, which is 256b - 768 + m for this j. Positions 511
to 1023 are free of wrap-around, and positions 768 to 1023 give exactly the
samples 256b to 256b+255 of output block b.

Numbering partitions from 1 keeps the tail causal. Block j = b-1, which
partition 1 uses, is complete at sample 256b-257, so the tail has 257 sample
periods to compute output block b. Because j always has the parity of b+1,
the delay line keeps two rings of spectra per channel (even and odd j), and
output block b reads only one of them.

4.2 Job sequence
----------------

When a channel's sample 256j-1 is accepted and P > 0, FFT block j is complete
and a job for output block b = j+1 is queued. Jobs run one at a time in the
order queued. With Pe = min(P, floor(b/2)), the number of partitions whose
input spectrum exists, a job does the following.

1. It sends FFT block j as a forward job. Positions before the channel's first
   sample are sent as zero without a DRAM read, and the rest is read from the
   input-sample ring in DRAM.
2. It writes bins 0 to 512 of the response, X_j, into the delay line.
3. For each bin k it takes P steps, one per partition, and multiplies H_p
   from the filter spectra by X from the delay line, or by zero for p > Pe.
   It forms Y_b[k] from the Pe products. It writes Y_b into the accumulated
   spectrum buffer as the 1,024 beats of the inverse request.
4. When every write of the buffer has its response, it sends the inverse job,
   reading the request from the buffer.
5. It writes the real parts of response beats 768 to 1023, the 256 tail
   samples of output block b, into the channel's tail-sample buffer.
6. When every tail-sample write has its response, it marks block b ready.

Every accepted sample n of the channel, with b = floor(n / 256), is answered
on tout_* as follows, in the order of the samples.

* With P = 0 or b < 2, the tail sends T = 0 without a DRAM access.
* When block b is ready, it reads the tail sample from DRAM and sends it.
* Otherwise it sends nothing, and the combiner counts an underrun.

A tail-sample read is queued at edge k+4 for the sample accepted at edge k
and expires 785 edges later. A beat taken after edge k+788 sends no tail
sample, because the sum of a tail sample sent later would be written after
the result queue reads the entry at edge k+796. Such a result is counted as an
underrun. A late read can therefore not give its term to a later sample with
the same tag, which a count that wraps at 256 or restarts at an enable would
give it.

The accumulated spectrum needs 513 x 64 = 32,832 bits, more than twice the
16,384 bits of the two write-staging register files. It is held in DRAM for
this reason. Computing the bins a second time would double the CMAC work, and
streaming bins to the FFT engine as they finish would hold the chip's FFT engine
for about 513 x 187 = 96,000 cycles per job.

The DRAM regions and the AXI4 transactions of a job are listed in the
integration notes.

4.3 Start from silence
----------------------

Each channel starts from silence when it becomes active, after enable or
reset. The tail counts the channel's samples from then on. FFT block positions
before the first sample are sent as zero, output blocks 0 and 1 give zero
without a DRAM read, and only delay-line spectra written since the channel
became active are used (Pe above). No DRAM content written before that point
is read. The output therefore equals the reference model's, which starts from
silence, from the first sample on.

A job that has not started when its channel is disabled or enabled again is
dropped. A job that is running then completes its DRAM and FFT transfers but
does not mark its block ready.

4.4 Work bound
--------------

The tail does one CMAC per cycle. With C active channels, each hop needs
C x P x 513 CMACs, and the tail's work fits when they take at most 256 sample
periods at 90% CMAC efficiency::

    C x P x 513 / 0.9  <=  256 x 10,240 = 2,621,440 cycles

At C = 16 and P = 187 the CMACs take 1,534,896 cycles, 58.6% of the hop, or
65.1% at 90% efficiency. The bound would allow P = 287 at 16 channels, so the
one-second limit of P = 187 sets the size, and the remaining 35% of the hop
covers the FFT jobs and DRAM latency. Testbenches use fewer channels or a
shorter sample period under the same bound. The CMAC efficiency of the last
completed job is readable as TAIL_CMAC_COUNT / TAIL_CMAC_CYCLES (first to last
CMAC of the job, inclusive).

The bound counts only the CMACs, so it is needed but not enough. Each job
also waits for its FFT jobs, its write responses and DRAM latency, and a
single channel at P = 187 with a 417-cycle sample period meets the bound while
each of its jobs takes longer than a hop. The job queue and the input-sample
ring stay clear of overflow when the condition below holds, with C channels,
the longest job J and the longest delay E between a block's last sample and
its job's entry to the queue (DRAM ordering notes, section 4)::

    C x J + 2 x E  <=  256 x sample period

At 16 channels, a 10,240-cycle sample period and E of 8,000 cycles (the write
stall bound), every job must end within 162,840 cycles. At P = 187 the CMACs
take 106,590 of them.

Outside the condition a store of the tail can overrun, and the overload guard
then keeps every result exact or counted. It detects three losses, each on one
channel.

============================ ==================================================
Loss                         Detected when
============================ ==================================================
sample beat dropped          a sample completes a beat while the sample-beat
                             queue (2 beats) is full, because the write queue
                             has not taken the beats before it
input samples overwritten    the last forward read of FFT block j returns
                             after the job's channel has reached hop j+4
job dropped                  a job of the channel finds the job queue (16
                             jobs) full
============================ ==================================================

The ring holds 2,048 samples of a channel, so the first sample of hop j+4 is
written over the first sample of FFT block j. The channel's hop count is read
as the last forward read returns, in 5 bits. With the job running and 16 jobs
queued behind it, the channel is at most 16 hops on before one of its jobs is
refused, so larger distances need not be told apart. The check may report a loss one sample
early, when the channel has just reached hop j+4, which happens only far
outside the load condition. A lost beat counts at its own sample. A late or
dropped job counts at the channel's next sample, whose hop h is then known,
and which comes before any later job of the channel.

A lost job or beat, or a wrong FFT block, corrupts more than one output block.
The spectrum X_j is used by output blocks j+1, j+3, ... up to j+2P-1, and a
dropped beat of hop h belongs to FFT blocks h+1 to h+4. A loss at a sample of
hop h can therefore reach output blocks up to h+2P+3 of its channel, and the
guard acts on that channel as follows.

* The channel's ready block is cleared, so that no later sample reads a tail
  sample written before the loss.
* The channel ignores its ready marks until a sample of block h+2P+4 arrives.
  A later loss moves that block on. Reads resume with the first block marked
  after it, normally block h+2P+5.

Jobs go on as before, so the spectra are rebuilt from the new samples. Samples
that read no tail sample get T = 0 and are counted as underruns (interface
specification, section 3.4), and every result with a tail term is exact. The
tail terms come back with no reset and no software action. Other channels are
not affected, and every rule counts in the channel's own hops, so it holds for
any order and rate of samples. Under the load condition no loss occurs. A
result then lacks its tail term only when its tail-sample read returns late
(interface specification, section 3.4).

Each channel keeps the number R of its last ready block and a valid flag. A
sample of block b reads its tail sample when the flag is set and b is R or
R-1 (modulo 512), since at small P the next block can be marked before the
last samples of the current one arrive. The flag is cleared when the channel
becomes active and at every loss of the channel. While the channel ignores its
marks, R holds block h+2P+4.

4.5 DRAM ordering
-----------------

The tail reads back data that it wrote itself, so it keeps the rules below.
They are checked by the Murphi models of the tail, which make model runs.

* A read of data that the tail wrote is sent only after that write's B
  response (read-after-response rule). It applies to the input-sample ring,
  the delay line, the accumulated spectrum buffer and the tail-sample buffer.
  For the input-sample ring it holds while the load condition of section 4.4
  holds.
* A tail-sample slot is written only after every read sent before the job
  started has returned, because the slot still serves the last samples of the
  block two hops back.
* The delay line and the accumulated spectrum buffer are rewritten only by a
  later job, and a job ends only after all its reads have returned.
* The input-sample ring holds 2,048 samples per channel. The reads of block j
  return within 1,024 sample periods of its last sample whenever the load
  condition of section 4.4 holds. Outside it, the overload guard of section 4.4
  finds a sample written over before its read has returned, and the blocks
  that use it are not marked ready. A ring address may also be written while
  a read of it is out when the read belongs to a job whose channel has been
  disabled since the job started. Such a job's data is not used (section 4.3).

Reads and writes of different regions are not ordered against each other. The
tail relies on AXI4 ordering only within one ID.

4.6 Idle status
---------------

The tail shows software when it has no more work that leads to a DRAM access,
so that the old DRAM window can be reused and DRAM_BASE or PARTITIONS changed
once every channel is disabled (interface specification, section 4.4). Its
output tail_idle is driven by one register, which software reads as
STATUS.tail_idle. The register's next state is high when every store below is
empty.

The stores that the register watches are listed below.

================================= ============================================================
Store                             Empty when
================================= ============================================================
sample input register             no sample was taken from tin at the last edge
tail-sample request register      no tail-sample read was requested at the last edge
sample-beat queue (2 beats)       no beat waits for the write queue
tail-sample read queue (16 reads) every queued read has had its R beat
job queue (16 jobs)               no job waits
job sequencer                     no job runs
write queue                       no write waits, and every issued write has its B response
prefetch buffers A and B          no space is reserved, so every burst has returned and its
                                  data has been used
================================= ============================================================

Every AXI4 transaction of the tail is held in one of these stores from the edge
at which its sample enters the tail until its last R beat or its B response
has been taken. Work passes from one store to the next at a single clk edge,
so the stores never all read empty in between. A job's reads and writes end
before the sequencer leaves the job. FFT jobs, zero tail samples and the
staging registers of incomplete beats are not watched, because they lead to no
DRAM access.

The register adds one clk edge and the top's read path another, so a STATUS
read performed at edge t shows the stores as they were after edge t-2. A
sample accepted at edge e enters the sample input register at edge e+2, so
tail_idle reads 0 at edge e+4. A B response or R beat taken at edge h leaves
its store at edge h+1. When h is the B response of a job's last tail-sample
write, the sequencer leaves the job at edge h+3. It drops each queued job whose
channel has cfg_enable low in two edges, up to 16 of them. The bounds at the
ports are given with the field (interface specification, section 4.3).

The register has no reset. Every register that it watches is cleared by the
core reset, so tail_idle is 1 from the fifth clk edge after rst_n falls
(section 10). The next state is an OR of 51 terms over 63 register bits.
Twelve of the terms are the bit XORs of three queue pointer comparisons, and
the other 39 are register bits.

Release 1.2 added the bit to the routed tail and tops as a metal-only change
on their spare groups. From release 1.3 it is part of the RTL and is laid out
with the rest of the tail. Its port tail_idle keeps the place that release 1.2
gave it on the tail's south edge, and the top reads it in STATUS without a
register of its own.

===========================
5. Input stage and combiner
===========================

5.1 Input stage
---------------

The input stage decides on every sample whether it is accepted. The rule, the
drops and the counters are given in the interface specification, section 3.
An accepted sample gets the tag (channel, count), where count is the 8-bit
number of samples accepted for the channel since it became active, modulo 256.
The sample goes with its tag to C0 on smp_in_* and to the tail on tin_* in the
same cycle.

5.2 Enable and disable
----------------------

When a channel's ENABLE bit goes from 0 to 1, the top lets the channel's
in-flight samples leave, sends CFG_CLEAR for the channel to all four clusters,
and then makes the channel active and raises its cfg_enable bit to the tail.
Without the clear, the history would keep 512 old samples, and the first new
result would hold up to 511 products of old audio. Samples of the channel
arriving meanwhile are dropped and counted. STATUS.clearing is high from the
register write until the channel is active.

When the bit goes from 1 to 0, the channel stops accepting samples at once.
Its in-flight samples still give their results, with head and tail terms, and
the tail's cfg_enable bit falls when the last of them has left. A cfg_enable
bit that is low for at least one cycle resets the channel's state in the tail.

5.3 Combiner and output
-----------------------

The result queue has 16 entries, one for each sample in flight. An entry holds
the sample's tag and acceptance time, a running sum and a flag for the tail
term. Partials and tail samples are matched to entries by tag. At most 16
samples are in flight and a channel's count wraps at 256, so a tag names at
most one entry. A tail sample whose tag matches no open entry is discarded,
and so is one for an entry that has already taken its tail sample.
An entry closes a few cycles before its result is due. A tail term still
missing then counts as zero, sets STATUS.underrun and increments
UNDERRUN_COUNT.

The sum of the four partials and the tail sample is exact in 59 bits, since
its magnitude is at most 5 x 2^53. With s the SHIFT register (0 to 63), the
result is::

    revision A:  y = sat24( floor(sum / 2^s) )
    revision B:  y = sat24( q + 1 )  if r > 2^(s-1), or r = 2^(s-1) and q is odd
                 y = sat24( q )      otherwise
                 where q = floor(sum / 2^s), r = sum - q * 2^s, and y = sat24(sum) for s = 0

The examples below use s = 23.

================ =========== ===========
sum              revision A  revision B
================ =========== ===========
3 x 2^22         1           2
1 x 2^22         0           0
-1 x 2^22        -1          0
5 x 2^22         2           2
2^47             8,388,607   8,388,607
================ =========== ===========

The shift and the saturation are separate register stages, and the result
queue absorbs their latency. Revision B is made as a scripted ECO on the
routed top database of revision A, with at most 150 cells added and 300
moved. The clock tree, partitions, macros and pins stay frozen, and new flops
go on existing clock leaves and scan chains. To leave room for it, revision A
keeps at least 400 ps of setup slack at SS on the saturate stage, and spare
SLVT and LVT gates and spare flops are placed beside that stage.

=======================
6. Pipeline and latency
=======================

A sample accepted at clk edge k passes through the input stage, the four
clusters in turn along the sample chain, the pipeline stage in the top
channel, the combiner and the output stages. Its result is presented at edge
k+800 (interface specification, section 3.3). The worst case for the head is
16 samples arriving back to back, where the last one waits for 15 passes.
The budget below takes every allowance at once. Every pass is separated by
its channel's history write, which also breaks the packing at LANES = 3, and a
configuration operation is in progress.

================================================= ========= =========
Step (cycles after acceptance)                    LANES = 4 LANES = 3
================================================= ========= =========
input stage to C0                                 2         2
passes of 15 queued samples and its own           512       688
history writes of one channel (15 x 2)            30        30
configuration operation in progress               2         2
lane pipeline, bank read to partial register      6         6
three sample-chain hops to C3 (3 x 6)             18        18
top channel stage and combiner                    2         2
shift, saturate and output registers              3         3
worst case                                        575       751
margin to 800                                     225       49
================================================= ========= =========

Without write waits and configuration operations, 16 samples of different
channels are ready after about 540 cycles at LANES = 4 and 710 at LANES = 3.
A cluster's own share, from its smp_in to its part_* output, is at most 550
cycles at LANES = 4 and 730 at LANES = 3.

An enable clear is bounded in the same way. The channel control clears the
channels whose ENABLE bits have risen one after another, lowest first. Each
channel waits for its own samples in flight to leave, its CFG_CLEAR may wait
for a coefficient operation that holds the cluster ports, and in the clusters
the CFG_CLEAR uses only cycles without a pass or a pending history write
(section 3.5). The budget below is for an ENABLE write that sets all 16 bits
while STATUS.clearing reads 0 and is followed by no other ENABLE write,
counted in clk edges from the edge W at which the core performs the write. It
takes every allowance at once, with the samples of the channels already
active arriving at the highest rate (16 in any 800 cycles).

================================================= ========= =========
Step (clk edges after W)                          LANES = 4 LANES = 3
================================================= ========= =========
rise seen by the channel control                  1         1
16 channels without waits (16 x 44)               704       704
samples in flight from a disable just before W    784       784
16 coefficient operations (521 or 692 each)       8,336     11,072
16 waits for passes and writes (544 or 720 each)  8,704     11,520
register read path to STATUS                      1         1
bound (STATUS.clearing reads 0 from W + bound)    18,530    24,082
================================================= ========= =========

The steps follow from the RTL. A channel without waits takes 44 edges: its
start, 9 edges of settle, the drain check, the request to the four clusters
and their take of it (3), the 16 history words up to cfg_ack, the return of
cfg_ack to the channel control (4), 9 more edges of settle and the end. A
sample of a channel disabled at least 8 edges before W (interface
specification, section 4.4) is accepted at edge W-7 at the latest and leaves
at W+793. The drain that waits for it ends at W+796, 784 edges after the
first channel's drain would end without it, and every sample in flight has
left by then, so this counts once. A coefficient operation that takes the
ports just before a CFG_CLEAR holds them until its cfg_ack, at most 517 or
688 cycles (section 3.5), and for 4 edges more. A CFG_CLEAR waits at most for
16 passes with their history writes, because no more arrive in 800 cycles and
they take 16 x (32 + 2) cycles at LANES = 4 and 16 x (43 + 2) at LANES = 3,
where passes separated by writes are not packed. With no sample in flight and
no coefficient operation, STATUS.clearing reads 0 from edge W+706.

The tail sample needs no such budget, because a block is computed 257 sample
periods ahead. The tail reads each tail sample from DRAM after the sample's
tin, so the DRAM read latency must leave the sample in time (interface
specification, section 3.4).

===========
7. Memories
===========

The engine has 22 macros, each behind a wrapper module. They are listed
below.

==================== =================== ============ ===== ==============================
Wrapper              Macro               Size (um)    Count Use
==================== =================== ============ ===== ==============================
conv_sram_256x128    fakeram_256x128     16.72 x 84   16    4 per cluster, 2
                     (1RW)                                  coefficient and 2 history
                                                            banks (section 3.1)
conv_rf_128x64       fakeregfile_128x64  8.36 x 33.6  6     in the tail, 2 prefetch
                     (1R1W)                                 for filter spectra, 2
                                                            prefetch for the delay
                                                            line, 2 write staging
==================== =================== ============ ===== ==============================

A coefficient or history set of one cluster is 16 channels x 128 values x 32
bits = 65,536 bits, exactly two banks. A prefetch pair holds 256 complex
values of 64 bits, and the staging pair holds 16,384 bits.

The macro models of the kit do not fit the design. The kit's fakeram model
ORs each write into the stored word and drives X after a cycle with ce_in low,
so the history clear would leave X, and the register file model has the wrong
ports. The project uses its own models, with plain overwrite, and relies only
on the behaviour below.

* fakeram_256x128: read data is valid in the cycle after the access. Every
  access, a write too, updates rd_out with the old word. rd_out is used only
  in the cycle after an access.
* fakeregfile_128x64: a read of the address being written in the same cycle
  returns the old word. Since each port is clocked through its own gate
  (section 12.2), this holds only while the read clock arrives no later than
  the write clock, which the clock tree check holds at each register file.

The fakeram read data arrives 218 ps after the clock in the typical view,
which is the only one. It is derated by 10% to about 240 ps at SS, and this
figure is an estimate. All fakeram pins are on one edge, and each of the 2,208
inputs of the 16 fakerams needs 50 ps of hold (section 9).

============
8. Floorplan
============

8.1 Regions
-----------

The plan follows the data flow from west to east. The die is 441.018 x
176.040 um (77,637 um2), a 2.51:1 rectangle. The four clusters stand in a row
along the south edge, and the tail lies above them beyond the top channel.
Besides the channel and the margins, the top's own logic fills a column on the
west edge, a strip east of C3 and a region north-east of the cluster row,
beside the east end of the tail. The regions are given below. Their edges lie
on the site grid of 0.054 x 0.27 um.

================= ================= ================ ====== ===================================
Region            W x H (um)        Lower left (um)  Area   Contents
================= ================= ================ ====== ===================================
die               441.018 x 176.040 0, 0             77,637 all
west column       10.044 x 176.040  0, 0             1,768  sample data registers, tail sample
                                                            stage, combiner source registers
south margin      412.020 x 0.540   10.044, 0        222    core margin below the clusters
cluster C0 to C3  100.008 x 118.260 see below        11,827 4 fakerams, cluster logic (each)
seams (3)         3.996 x 118.260   see below        473    sample chain, clock trunk at
                                                            C1/C2 (each)
east strip        18.954 x 118.800  422.064, 0       2,252  AHB-Lite slave, hclk half of the
                                                            crossing, reset synchronizers
top channel       358.722 x 8.100   10.044, 118.800  2,906  partial stages of C0 to C2,
                                                            repeaters, clock trunk
tail              358.722 x 45.900  10.044, 126.900  16,465 6 register files, tail logic
north margin      358.722 x 3.240   10.044, 172.800  1,162  north port buffers, hold buffers of
                                                            the tail's inputs
north-east region 72.252 x 57.240   368.766, 118.800 4,136  result queue, combiner, output
                                                            stage, registers, channel control,
                                                            clk half of the crossing, partial
                                                            stage of C3
================= ================= ================ ====== ===================================

The clusters' lower left corners are at x = 10.044, 114.048, 218.052 and
322.056 um and y = 0.540 um, and the seams lie between them. Along the cluster
row the widths add up to 10.044 + 4 x 100.008 + 3 x 3.996 + 18.954 =
441.018 um, and along the tail to 10.044 + 358.722 + 72.252 = 441.018 um.
Through the tail the heights add up to 0.540 + 118.260 + 8.100 + 45.900 +
3.240 = 176.040 um, and along the east edge to 118.800 + 57.240 = 176.040 um.

A cluster is 100.008 um (1,852 sites) wide because of its pin channels
(section 8.2). Its four fakerams of 16.72 um and two pin channels of 15.768 um
take 98.416 um, and the core margins and the gap between the two pairs make up
the rest. The planned 90 um left channels of only 10.8 um. The height of
118.260 um holds the fakerams' 84 um with the rows below and above them.

The seams are 3.996 um (74 sites), the clusters' two halos of 1.08 um and
1.836 um between them. They carry the sample chain from one cluster's east
pins to the next one's west pins, and the clk and rst_n pins and the clock
trunk enter through the seam between C1 and C2. Soft placement blockages keep
the top's logic out of the seams, because registers placed there got late
branches of their gated clocks. Repair and clock buffers may still stand
there.

The tail is 358.722 um wide, so that the top keeps a region of 72.252 x
57.240 um north-east of the cluster row for its result path and registers,
next to the partial stage of C3 and the result pins. Its east edge, at
x = 368.766 um, stands 1.4 um west of an M7 VDD strap and 0.7 um west of the
VSS strap beside it. The top's M6 straps in the north-east region end at this
pair. With the tail's edge 0.1 um from a strap, the ends of these M6 straps
broke the spacing rule.

The tail is 45.900 um tall. Its register files stand 33.6 um tall on its south
edge, and with the core margin and their halo they take the first 35.37 um.
The 37 rows above them (9.99 um) hold the tail's logic next to its north pins,
and the core margin of 0.54 um completes the height.

The top channel is 8.100 um, 30 rows, within the 12 um limit for channels
between partitions. The partitions' halos of 0.54 um take two rows at each
side, and the 26 rows between hold the partial stages of C0 to C2 with their
repeaters and the clock trunk.

The north margin is 3.240 um, 12 rows. The tail's halo and the core margin
take two rows each, and the 8 rows between hold the buffers of the 545 north
ports and the hold buffers of the tail's inputs.

The height is therefore fixed by the partitions, and the width by the cluster
row and the east strip. The east strip is 18.954 um (351 sites) because the
149 bus and scan pins on the south edge take 14.2 um at two M5 tracks apart
and are placed from 423.2 to 440.0 um, clear of C3 and of the corner. The
targets are about 2.5:1 and a start at 53% of the core for the flat block. At
this height 2.5:1 is 440.1 um wide. The flat block has 40,935 um2 of cells
and macros at the floorplan, so 53% needs a core of 77,236 um2, which is a die
442.5 um wide. The die's 441.018 um lies between the two, at 2.51:1 and 53.2%.
The floorplan check holds the top to 2.4 to 2.6:1 and the flat block to 52 to
54% at the floorplan.

The floorplan stage puts the partitions up to 36 nm north and east of the
table's corners. In the build of 2026-12-26, C0 and the tail stand at
x = 10.080 um, C2 at 218.064 um, C3 at 322.080 um and the clusters at
y = 0.576 um. The seams then measure 3.960 to 4.008 um, and the channel keeps
25 free rows.

The regions fill as follows. The floorplan columns hold the synthesized
netlists with their tap cells, before scan insertion, clock tree and repair.
They come from the floorplan check run on 2026-12-26 at 06:02 on that day's
floorplans (top 05:50, tail 05:49, cluster 05:33). The final columns come
from the utilization check run at the same time on the final layouts (top
2026-12-26 05:54, tail 05:50, cluster 2026-12-25 23:19). Utilization is the
share of the core, the outline less its 0.54 um margin. The top counts its
five partitions as macros, and the flat block opens them. All areas are in
um2.

============ ======= ======= ======= ========== =========== ========== ===========
Level        Outline Core    Macros  Cells and  Utilization Cells and  Utilization
                                     macros,                macros,
                                     floorplan              final
============ ======= ======= ======= ========== =========== ========== ===========
cluster      11,827  11,592  5,618   7,921      68.3%       8,323      71.8%
tail         16,465  16,030  1,685   7,433      46.4%       8,656      54.0%
top          77,637  76,972  63,773  65,593     85.2%       66,353     86.2%
flat block   77,637  76,972  24,157  40,935     53.2%       44,530     57.9%
============ ======= ======= ======= ========== =========== ========== ===========

The top's own cells, 1,820 um2 at the floorplan and 2,580 um2 in the final
layout, take 14% and 20% of the 13,199 um2 of core outside the partitions. In
the top's final layout of 2026-12-26 05:54 the north-east region holds 9,018
of the top's 14,720 cells and 2,783 of its 3,588 flops.

The outline below shows the regions and the pin edges. ::

           north: AXI4 and FFT pins, 12.1 to 369.4 um
    +--+-------------------------------------------------------------+-------------+
    |  | north margin, 3.24 um: port buffers                         | north-east  |
    |  +-------------------------------------------------------------+             |
    |  |                                                             | 72.3 x 57.2 |
    |  | conv_tail, 358.7 x 45.9 um, 6 register files                | result path |
    |in|                                                             | registers   | east: result
    |  +-------------------------------------------------------------+             |
    |  | top channel, 8.1 um: part_*, cfg_*, tin_*, tout_*           | crossing    |
    |  +---------------+-+---------------+-+---------------+-+-------+-------+-----+
    |  | C0            | | C1            | | C2            | | C3            | AHB |
    |  | 100.0 x 118.3 | |               | |               | |               | hclk|
    |  |               | |               | |               | |               | scan|
    +--+---------------+-+---------------+-+---------------+-+---------------+-----+
    west: sample pins  south: clk and rst_n at the C1/C2 seam, AHB, hclk and scan in the east

8.2 Partitions and channels
---------------------------

The clusters are placed R0 in a row. The sample chain runs through their
abutting west and east edges, across the 4 um seams. Inside a cluster the four
fakerams stand along the south edge in two facing pairs, history to the west
and coefficients to the east. The first bank of each pair is mirrored so that
both pin columns face a channel between them, which holds the rotate mux and
the window registers. All memory pins leave north through these channels on
M3 and M5, 534 per channel. In the cluster's first route a 10.8 um channel
gave 412 tracks where 484 nets had to cross. A 15.768 um channel gives about
412 x 15.768 / 10.8 = 602 tracks, 24% above that demand. The fakerams stand
16 rows above the south edge, so that wires between the two channels pass
under them. The lanes and accumulators fill the 102 rows (27.5 um) above the
macros, next to the part_* and cfg_* pins on the north edge.

The tail's register files stand upright in three facing pairs on the south
edge of the tail, each pair with a 15.768 um channel of its own. Its AXI4 and
FFT pins face north, and its other pins face the top channel. The 545 north
pins are spread over the whole edge, at least 13 M5 tracks (0.624 um) apart.
At two tracks they gathered in groups of about 40 um above their logic, and
their wires to the die edge overflowed the north margin on M2 and M4.

A placement region above each cluster holds that cluster's partial stage in
the top channel, next to its north pins. The stage of C3 sits in the part of
its region east of the tail. In the final layout the channel holds 1,097
cells, 244 of them flops, with the repeaters of the buses between the
partitions and the clock trunk. The east-west buses of the top run over the
clusters on M6, which the clusters do not use.

The north-east region holds the top's result path (the result queue, the last
combiner stages and the output stage), the registers and channel control, and
the clk half of the bus crossing, next to the result pins on the east edge. A
strip along the whole east edge, as first planned, spread the result queue
along the channel.

8.3 Pins
--------

The top's 754 signal pins are placed by edge as follows. The counts and
positions are those of the final layout of 2026-12-26 05:54.

============= ===== =================================================================
Edge          Pins  Ports
============= ===== =================================================================
west          29    sample_valid, sample_channel, sample_data, 67.0 to 151.3 um
east          29    result_valid, result_channel, result_data, 143.2 to 154.1 um,
                    on the north-east region
north         545   m_axi_* (410) and fft_* (135), 12.1 to 369.4 um above the tail,
                    0.66 um apart on average
south, seam   2     clk and rst_n at the C1/C2 seam (217.9 and 218.0 um)
south, east   149   hclk, hresetn and ahb_* (99), scan_en, scan_mode, scan_in and
                    scan_out (50), 423.3 to 438.9 um below the east strip
============= ===== =================================================================

A cluster has 219 pins. smp_in_* (37) are on the west edge, smp_out_* (37) on
the east edge, and part_*, cfg_*, clk, rst_n and the scan pins (145) on the
north edge. The tail has 775 signal pins. Its AXI4 and FFT pins (545) are on
the north edge from 2.0 to 356.5 um, 0.65 um apart on average, and tin_*,
tout_*, cfg_*, clk, rst_n and the scan pins (230) are on the south edge,
facing the top channel. The supply pins VDD and VSS are not counted.

8.4 Layers and power
--------------------

The clusters route on M1 to M5, the tail on M1 to M6 and the top on M1 to M7,
for signals and supplies. The top's M6 and M7 straps feed the partitions'
grids. The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is split
into 1.5% in each partition and 1.5% in the top, since the drops add. The
analysis counts 2.0 mW per fakeram_256x128 and 1.2 mW per fakeregfile_128x64,
39.2 mW for all macros.

8.5 Spare cells
---------------

Every level carries spare cells, so that a fault found after tapeout can be
mended by a change of the metal and via masks alone. They stand in groups on
a regular grid, and each group holds the gates that a small fix is built from
and one scan flop. The group's contents are given below.

============== ===== =======================================================
Cell           Count Use
============== ===== =======================================================
INVx1 (LVT)    2     polarity of a term or of the flop's QN
BUFx2 (LVT)    1     a long spare wire or a new output
NAND2x1,       1     each; sums of products and wide AND or OR terms in two
NOR2x1,                levels
NAND3x1,
NOR3x1 (LVT)
AOI21x1,       1     each; an enable or a select folded into a term
OAI21x1,
AO22x1 (LVT)
XOR2x1 (LVT)   1     a compare or a parity
SDFHx1 (RVT)   1     a new register, on the clock root and on a scan chain
TIELOx1 (LVT)  1     holds every unused input of the group
============== ===== =======================================================

The grid's cells are 21.6 by 16.2 um (400 sites by 60 rows), counted from the
core's lower-left corner. Every grid cell that holds a clocked instance of the
level after global placement (a register, or a memory or partition by its
centre) gets one group, placed on the free rows nearest the cell's centre.
Where the standard cells leave no free site, as in the top's channel between
the tail and the clusters, the group is placed as if they were not there and
the legalizer makes room. A group inside a placement region joins that
region. Cells over the top's channels and seams that hold no register get no
group, and neither do cells whose rows lie wholly under a memory or partition.
The legalizer can still move a register far from the grid cell that global
placement gave it. At the top it moves registers of the channel control from
the crowded mouth of the seam between C1 and C2 down into the seam. At the end
of the top's routing, every register that lies more than 30 um from a complete
group therefore gets a group on the free sites beside it, with its flop on the
nearest clock leaf of a tree buffer and on the chain of its nearest member,
and only the new cells' nets are routed again. A register thus has a group within one
cell's Manhattan extent, 21.6 + 16.2 = 37.8 um, and this bar is held on every
level's final layout by the project's spare check, so that a fix built from
the groups next to the registers it reads runs on short wires.

The gates are LVT so that a fix on long spare wires still meets the clock, and
the flop is the levels' own RVT scan flop. The gates and tie cells are held
against repair, and the flops are not, because the clock tree builder stops
at a held flop. Repair may therefore give a spare flop a stronger drive. The
flop's clock is the level's clock root, so that the tree builder puts it on a
leaf, and it joins the shortest scan chain behind its nearest member.

The counts of the base layouts are given below. The top also keeps the island
of 84 cells and 9 tie cells beside the output stage for revision B (section
5.3).

============ ====== ============= ========== ==============
Level        Groups Spare cells   Share of   Largest
                    with ties     the cells  distance (um)
============ ====== ============= ========== ==============
conv_cluster 30     390           2.3%       16.3
conv_tail    51     663           1.5%       19.4
conv_top     56     728, and 93   5.0%       18.6
                    in the island
============ ====== ============= ========== ==============

The top's share is larger because its registers are spread over the channels
and the north-east region, at about 3,600 registers in 17,000 cells. Two of
the top's groups are those added after routing. The figures come from the
spare check of the layouts of release 1.4.

===========
9. Clocking
===========

The clocks are given below. clk and hclk are asynchronous to each other.

====== ====== ============ ========= ======================= ================
Clock  Port   func period  shift     Uncertainty (hold,      Flops
                                     setup)
====== ====== ============ ========= ======================= ================
clk    clk    1.01725 ns   5.0 ns    8 ps, 30 ps             partitions, most
                                                             of the top
hclk   hclk   2.5 ns       5.0 ns    75 ps, 75 ps            AHB-Lite slave,
                                                             hclk half of the
                                                             crossing
====== ====== ============ ========= ======================= ================

Timing is checked at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.
Every partition port is driven or captured by a flop at the boundary. A path
between partitions gets 35% of the period inside each partition (356 ps) and
30% on the top's wire (305 ps).

The clk pin is on the south edge at the C1/C2 seam. The trunk rises through
the seam into the top channel and feeds each partition's clock pin and the
top's own flops in the west column, the channel, the north-east region and
the east strip. The top's tree is balanced to each partition's own mean
register latency, which the partition's timing views give (231.2 ps for a
cluster and 233.8 ps for the tail of release 1.0 at SS). The top keeps that
layout in release 1.1, whose tail gives 251.3 ps. A partition is
measured at its clock pin, plus that latency, and the top's registers in
groups, one for each leaf driver of the tree. After the tree is built, every
group that comes more than 18 ps early against the partitions' mean is
delayed by a buffer ahead of its driver, in rounds, and so is every partition
more than 15 ps early. A buffer ahead of a leaf adds about 36 ps, so a group
less early would end further from the target. Clock buffers whose loads all
lie in one region join it, so that the leaves of the partial stages'
registers stand in the channel beside them. The balance runs again on
extracted wires after routing, in passes, and there a group that comes more
than 10 ps late is brought forward: a tree buffer above it is taken out where
it drives only tree buffers and clock gates, its clock gate or leaf joins the
net one level up, or its leaf buffer becomes the next larger one. A move is
made only where every group that it shifts is more than 10 ps late, the
largest error among them shrinks, and none ends more than 25 ps early.
Placement estimates put the combiner's gated branches on the strip above the
tail nearly on time, and routed wires up to 100 ps late (run record r13).
Each routed pass starts with a slew repair. A tree buffer or clock gate whose
loads see more than 250 ps of slew becomes the largest clock buffer or an
ICGx5, and a net still over that limit gives its far half to a new BUFx12f.
The pass then balances the tree as it is sized, and no later move brings a
group forward by loading a net that the repair changed (run record r19).

The balance bar follows from this budget, in which each share is counted from
the mean register arrival of its own level. A partition checks its port paths
against its share with the full 30 ps of setup uncertainty, and the top checks
the same paths again with the same 30 ps. The mean register latency of a
partition may therefore lie up to 30 ps from the top's. For hold, a partition
checks its inputs with the outside launch at its own mean and 0 ps of outside
delay. A top that comes up to 30 ps earlier is covered by the clock-to-output
delay of the launching top flop, which is at least 31.7 ps at FF with the
early derate of 0.95. The tail's inputs are the exception, because the top
drives some of them straight from its own ports, with no top flop between.
The tail's constraints therefore check their hold against a launch 30 ps
before the tail's mean, so its layout, views and sign-off all hold them to
the bar. Two levels at opposite ends of this band lie 60 ps
apart. The skew over all registers is held to the same 60 ps, so that the
spread inside each level comes out of that band too. The bar holds each level
against the top, not one partition against another. A path between two
partitions, such as the sample chain from C0 to C1, has no top flop to cover
their difference, so flat timing across the levels at SS and FF is what
proves those paths.

The clock tree check also holds the largest register insertion delay at SS
to 500 ps. This bar cannot be derived from what integration is given.
The constraints set no clock latency, and every port budget counts from the
mean register arrival, so the insertion delay takes nothing from a port
budget. The views' latency file gives the mean register latency with the
clock pin driven as the top's leaf buffers drive it (integration notes,
section 2.1). That is a figure for the chip's clock tree to match at the flops
that exchange data with the engine, not a limit, and it is measured on the
same layout that the check reads. The bar is therefore a design target of the
engine. It caps the latency that the chip must match, and a tree that grows
past it fails the check.

Every memory clock pin is driven by the memory's own clock gate (section
12.2), which the layout sizes up to drive the pin's 25 fF, places beside the
pins and hangs on the register tree at the net whose arrival, with the gate
and its wire, comes nearest the memory's target. Inside a cluster the target
is about 50 ps before the mean register arrival. The paths from registers to
the fakeram's address, enable and data pins lose that much setup time, which
the cluster's timing carries within its sign-off slack, and the early clock
covers most of the fakerams' 50 ps of hold, so few hold buffers are needed.
The tail's register files are clocked at the mean register arrival, since
nearly all of their inputs meet hold without an early clock. Each register
file's read gate is one size larger than its write gate and stands nearer the
pins, so that the read clock leads the write clock by a few picoseconds
(section 7). The hclk pin is in the east strip, and its tree stays there.

The tree was measured at SS in func mode on the flat timing of the layouts of
release 1.4, in the own checks of its release run of 2026-12-28. The latency
of each register is taken midway between the early and late arrival at its
clock pin. The clock tree check gives the figures below (ps).

============ ====== ===== ===== ===== ====== ================
Level        Sinks  Min   Mean  Max   Spread Mean against
                                             the top's
============ ====== ===== ===== ===== ====== ================
top          3,528  434.6 454.3 479.3 44.7   0.0
C0           2,788  452.5 463.5 479.9 27.3   +9.2
C1           2,788  456.9 467.8 484.2 27.3   +13.5
C2           2,788  461.1 472.0 488.4 27.3   +17.7
C3           2,788  450.5 461.4 477.8 27.3   +7.1
tail         8,881  444.0 455.6 473.1 29.1   +1.3
all          23,561 434.6 460.4 488.4 53.8
============ ====== ===== ===== ===== ====== ================

The skew over all clk registers is 53.8 ps against the bar of 60 ps. Every
partition lies within the bar of 30 ps, from 1.3 ps (the tail) to 17.7 ps
(C2) after the top's mean. The insertion delay is at most 488.4 ps, under the
insertion bar. The clusters' fakerams are clocked 49.4 ps ahead of their
registers, the tail's register files 3.0 ps after them, and each register
file's read clock 2.9 to 5.4 ps ahead of its write clock. The 117 registers on
hclk lie within 2.5 ps of each other, at 113.9 to 116.4 ps.

The constraints set no separate limit on clock slew, so the library's maximum
transition applies to the clock nets too, and sign-off's electrical check
holds it.

Every crossing between clk and hclk goes through conv_sync (two flops) and a
four-phase request and acknowledge handshake whose address, data and write
flag are held while it is open. The held buses have no reset. The hclk side
raises a request only when the clk half is idle, and the clk half may take many
cycles for a coefficient access before it answers with the acknowledge and the
read data. Paths from the held buses to their capturing
flops are bounded by set_max_delay of 1.0 ns.

==========
10. Resets
==========

The engine has two reset inputs. Each is asserted asynchronously and released
through conv_reset_sync in conv_top. No other flop has an asynchronous reset,
because no ASAP7 scan flop has one. The core reset then reaches every core
flop and the partitions' rst_n ports through up to two pipeline stages, as a
synchronous reset, and each partition registers its rst_n once more at its
boundary. The partitions' rst_n is therefore a synchronous active-low reset.
The tail's idle register (section 4.6) has no reset, although it drives a
status output. tail_idle is 1 from the fifth clk edge after rst_n falls and
stays 1 after the reset until a sample is accepted.

======== ====== ================ =====================================================
Reset    Clock  Minimum length   Resets
======== ====== ================ =====================================================
rst_n    clk    16 clk cycles    the core (input stage, clusters, tail, combiner,
                                 result queue, registers, clk half of the crossing)
hresetn  hclk   8 hclk cycles    the AHB-Lite slave and the hclk half of the crossing,
                                 and through a clk synchronizer the clk half too
======== ====== ================ =====================================================

The minimum lengths cover every synchronizer, pipeline and handshake that a
reset must clear. rst_n needs about five clk edges to reach every core flop,
and the AHB side needs up to three hclk edges, about eight clk cycles, to see
the core reset. 16 cycles is twice that. hresetn needs two hclk edges for its
synchronizer, two clk edges for the crossing's clk half, and at least one hclk
edge with htrans IDLE in the address capture flops. 8 cycles leaves margin for
all three.

A core reset alone stops all core activity. Samples in flight give no result,
samples during the reset are ignored and not counted, the AXI4 and FFT ports
drop their valid signals, and every register returns to its reset value, so
every channel is disabled. AHB accesses to the core end with an ERROR response,
and after the reset the core side ignores a request until it has seen it low.
After release the history banks are cleared (section 3.5). Coefficients are
kept. The AXI4 fabric port and the FFT engine's client port must be reset with
rst_n (integration notes, section 2).

An AHB reset alone aborts the access in progress and leaves the core running,
with its registers, samples and results untouched. The hclk half of the
crossing raises its request one edge after it takes the held address and data.
Its reset falls one edge after hresetn, so an access whose data phase hresetn
cuts is cleared before its request rises, and no access starts with the data
of a master in reset. The address phase of a
transfer is captured in flops without reset, which hold IDLE while hresetn is
low. A transfer whose address phase falls while the slave's internal reset is
still asserted, in the first cycles after hresetn rises, is held with
ahb_hreadyout low until that reset has ended and is then performed. Without
this, a write just after the reset could be lost with an OKAY response. An access cut by either
reset lands whole or not at all. The port behaviour of each reset, of both
together and of the first access after each is given in the interface
specification, section 7.

================================
11. Modes, scan and clock gating
================================

The engine has the two modes below.

====== ======= ========= ===================================================
Mode   scan_en scan_mode Use
====== ======= ========= ===================================================
func   0       0         operation at 983.04 MHz and 400 MHz
shift  1       1         scan shift at 200 MHz on both clocks, reset
                         synchronizers bypassed, port budgets 1.0 ns
====== ======= ========= ===================================================

The design is full scan. The flow swaps the flops for scan flops after the
floorplan and stitches the chains by location after a first global placement.
The RTL carries the scan ports, and the partitions' and top's scan_out bits are
tied to 0 until the chains are stitched. The reset synchronizers are off the
chains. The 24 chains are assigned as follows.

=============== =========== ====== ==========================================
scan_in/out     Level       Clock  Flops
=============== =========== ====== ==========================================
0 to 3          C0          clk    cluster C0 (its scan_in[3:0])
4 to 7          C1          clk    cluster C1
8 to 11         C2          clk    cluster C2
12 to 15        C3          clk    cluster C3
16 to 19        conv_tail   clk    tail
20 to 22        conv_top    clk    top's own clk flops
23              conv_top    hclk   top's hclk flops
=============== =========== ====== ==========================================

Clock gates are conv_clock_gate wrappers around ICGx1_ASAP7_75t_R with the test
enable on scan_en, so every gated clock runs during shift. They gate the lanes,
the window registers, the tail's CMAC and its staging registers, each while it
has no work, and each memory's clock pins outside its access cycles (section
12.2). The layout sizes the memories' gates up to ICGx4_ASAP7_75t_R.

=========
12. Power
=========

Power is judged at sign-off at the typical corner, on the activity of the
top-level testbench's sustained workload, with the extracted parasitics of
each level. Each memory adds its fixed figure from the limits (2.0 mW for a
fakeram_256x128, 1.2 mW for a fakeregfile_128x64) to what its Liberty view
gives, and the top counts each partition at its own sign-off figure.

12.1 Where the power goes
-------------------------

Release 1.2 draws 147.09 mW. Run record r15 splits that figure by unit and
cell class, and its main results are given below.

============================= ========= ======== ===========================
Part                          mW        Share    Remark
============================= ========= ======== ===========================
memory clock pins             74.04     50.3%    1.345 pJ a clock edge on
                                                 every clk, rclk and wclk,
                                                 enabled or not
memory fixed figures          39.20     26.7%    limits, unchanged by design
clock networks of the logic   27.37     18.6%    tree, gates and register
                                                 clock pins, four clusters,
                                                 tail and top
hold-mux flops                12.15     8.3%     10,605 flops clocked every
                                                 cycle, mostly clock pin
other logic                   about 7   about 5% counted once in the rows
                                                 above where they overlap
============================= ========= ======== ===========================

The memories' enables are high in few cycles of the workload. A cluster's
coefficient banks are enabled in 6.7% of the cycles and its history banks in
12.6%, and the tail's register-file ports in 0.7% to 1.5%. The kit's views
charge the clock pin's energy on every edge whatever the enable, so a memory
clock that runs only in its access cycles saves nearly all of it.

12.2 Memory clock gates
-----------------------

Each memory wrapper stops its macro's clock in the cycles without an access.
conv_sram_256x128 clocks its macro through a conv_clock_gate enabled by
chip_enable, and conv_rf_128x64 clocks rclk through one enabled by
read_enable and wclk through another enabled by write_enable. The test enable
of each gate is scan_en, so the memories are clocked in every shift cycle as
before.

The change must keep the following.

* Function. A fakeram_256x128 updates rd_out and its contents only with
  ce_in high, and a fakeregfile_128x64 reads only with ren_in and writes only
  with wen_in high. With ce_in low and the clock running, both models do
  nothing, which is the same as no clock edge. With the clock stopped exactly
  in the other cycles, every port is cycle-exact to release 1.2. The enables
  come from the same registers and logic as in release 1.2.
* Timing. The gate adds its own delay between the tree and the macro, and
  the macro keeps its planned arrival (section 9). The layout sizes each gate
  up to ICGx4_ASAP7_75t_R, places it beside the macro's clock pins, and taps
  its clock input where the clock arrives earlier by the gate's delay. The
  enable must then reach the gate's latch that much earlier than it reached
  the macro's enable pin before, and sign-off times it as a clock gating
  check at every corner.
* The register files' two ports. A read of the word being written returns
  the old word only while the read clock is no later than the write clock
  (section 7). The two gates of a register file are the same cell, placed
  side by side on the same tree net, and the clock tree check fails where the
  read clock arrives after the write clock.
* Reset. No gate has a reset. Each gate's enable is 0 or 1 once reset is
  asserted, because it comes from reset registers or their logic, and an
  access in the first cycle after reset is clocked as in release 1.2.
* Scan. The gates add no register. The memories are not on the scan chains,
  and in shift mode their clocks run as before.
* The 800-cycle slot and the 512 head cycles. No pipeline stage and no cycle
  of latency changes.

The change saves 9.56 mW in each cluster and 31.35 mW in the tail by the
estimate of r15, 69.57 mW in all, which is 47% of release 1.2's figure. That
estimate leaves out the 28 gates, whose clock pins toggle every cycle. The
measured saving, net of the gates, is given in run record r16.

12.3 Candidates not taken
-------------------------

The candidates below were estimated in r15 and not taken in this release. The
memory gates alone bring the engine's figure well below its target, and each
of these touches more logic for less saving.

=============================================== ============= ==============================
Change                                          Saving (mW)   Reason not taken
=============================================== ============= ==============================
row clock gates on the flop queues and tables   up to 8.61    changes the write path of
(tail write and job queues, cluster pass queue)               eleven arrays, each with its
                                                              own scan and clock balance
shared gates for the other hold-mux registers   up to 3.45    spread over many small
                                                              registers
a top tree without its 171 delay buffers        up to 0.28    the buffers hold the top's
                                                              balance to the partitions
size and threshold-voltage recovery             below 0.1     cell leakage at TT is 0.03 mW
                                                              in a cluster, 0.06 mW in the
                                                              tail
operand isolation of the lanes' multipliers     below 0.7     the four lanes together take
                                                              2.9% of a cluster
=============================================== ============= ==============================
