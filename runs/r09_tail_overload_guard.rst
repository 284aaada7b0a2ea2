.. ============================================================================
.. r09_tail_overload_guard.rst : the tail's overload guard and its layout
.. ============================================================================

R09 The tail's overload guard and its layout
============================================

1. Failure
----------

Release 1.0's tail had no guard for its job queue, its sample-beat queue or
its input-sample ring. The tail unit case ``overload`` breaks the load
condition with two channels at P = 3 and a sample period of 100 cycles: AW and
W held low for 16,000 cycles, then one FFT job held for 256,000 cycles. On the
RTL of release 1.0 (commit b8264f4) it lost 17 sample beats and 5 jobs, and 16
FFT blocks were read after their ring slots were written over. The tail then
put out 1,058 wrong tail samples that nothing counted::

  ERROR cycle 205004: channel 0 sample 2048: tout 001fd500000000, expected 000c3425400000
  wrong tail samples delivered 1058, by hop: hop 8: 512, hop 9: 512, hop 24: 34
  FAIL: 1060 errors

The top bench's ``tail_late`` run with ``+overload`` loads four channels at
P = 2 with slow DRAM reads, a slow FFT engine and a 20,000-cycle write stall.
On the same RTL a result matched neither the model's value with its tail term
nor the one without it, and was not counted::

  overload: ... 73 input-ring words written while a read of them was open, 120 samples of channel 0 missing from the ring ...
  BENCH FAIL result at edge 301197 channel 0 sample 3063: got f7b747, expected f8a20b

2. Guard
--------

The first design held every channel's ready marks for a count of jobs after
any loss. Its review found that toggling the counted channel kept the hold on
for good, that one channel's loss stopped all 16, and that the ring check
waited on a channel's next sample. The interface also lets one channel's
samples come back to back, so a count over all channels can end before the
last block that uses a lost spectrum (rows G3 to G5 and G9 of the design
review). The guard was therefore made per channel and counted in the channel's
own hops (specification, section 4.4). A second version kept a 9-bit release
block and a 5-bit oldest-read block for each channel, which took the flat
block's starting utilization to 54.1%, over the floorplan check's band of 52%
to 54%. The built version keeps the release block in the ready table, which
the channel does not use while it ignores its marks, and reads the channel's
hop in 5 bits as the last forward read returns. It adds two flags per channel,
346 cells and 36.5 um2 of synthesized area to the tail (38,126 cells and
7,368.7 um2, against 37,780 and 7,332.2 um2), and the flat block starts at
53.9%.

3. ECO trials
-------------

The guard was tried as an ECO on the routed tail of release 1.0, by the
scripts of revision B: the new netlist's fan-in cones of every changed register
are copied in, and gates that the base already has are taken from it. The
table below gives the edit stage's counts. Every trial missed the limit of 150
added cells. The first three were stopped before routing, and the fourth, on
the built guard (make tail-eco), moved no cell and left 4,261 router
violations.

===  =================================================  =========  =====  ======  =====
No.  Guard                                              Registers  Gates  Reused  Added
===  =================================================  =========  =====  ======  =====
1    hold for 32(P+3) jobs of all channels              31         450    75      389
2    per channel, 9-bit release, 5-bit oldest read      273        1,345  174     1,427
3    per channel, 5-bit coarse release, read-end check  129        1,140  100     1,152
4    per channel, release in the ready table            193        1,044  83      993
===  =================================================  =========  =====  ======  =====

Two things hold the count up. A correct guard needs state in every channel,
at least two flags and a release point, so its new flops alone come to 32 or
more, and their next-state logic reads the per-channel tables through
16-way multiplexers. And the base keeps only its registers' names, so the
copy takes each changed register's whole fan-in cone, of which the structural
match found only 7% to 17% in the base. ``make tail-eco`` repeats the trial of
the built guard.

4. Layout again
---------------

The tail was therefore laid out again from its RTL, on the floorplan of
release 1.0 and with its pins read from that floorplan (PIN_SOURCE_DEF). The
LEF equals release 1.0's apart from its generator line, so the top and
revision B keep their layouts and take the new tail only in their GDS, views
and sign-off. The tail's mean register latency rose from 233.8 to 250.9 ps,
and flat timing then missed hold at FF by 1.6 ps on FFT inputs that the top
drives straight from its ports into the tail::

  Startpoint: fft_rsp_data[13] (input port clocked by clk)
  Endpoint: u_tail/u_fft_port.captured_data[13]$_DFF_P_
           -1.6   slack (VIOLATED)

No top flop covers such a path, so the tail's flow now repairs the hold of its
data inputs for a launch 30 ps ahead of its mean, the balance bar
(input_hold_lead), which its own sign-off budget does not ask for.

The next layout, with the ring check widened to 5 bits, passed flat timing,
but the own clock-tree check then found 64.0 ps of skew over all registers,
against its bar of 60 ps. The tail's registers arrived at 469.8 to 496.0 ps,
and its tree was eight levels deep with leaves of up to 44 sinks, where
release 1.0's had six levels. Three trials to the tree stage, each changing
only the leaf clusters, gave the latencies below. Leaves of at most 32 sinks
were kept.

=====================================  ==================  ======  ========
Tree                                   Latency at the      Levels  Skew
                                       tree stage (ps)             (ps)
=====================================  ==================  ======  ========
release 1.0                            256.5 to 292.8      6       36.2
release 1.1, default clusters          283.4 to 310.3      8       26.9
sink clusters of 20                    255.0 to 296.0      7       41.0
sink clusters of 24, 40 um across      294.8 to 315.2      9       20.4
sink clusters of 32                    271.2 to 294.9      7       23.8
=====================================  ==================  ======  ========

5. Figures
----------

The table below compares release 1.0's tail with the tail of release 1.1 in
their whole sign-off runs (06:12 and 13:19 on 2026-12-26) and the project's
own checks on the layouts of each.

=================================  ===============  ===============
Figure                             Release 1.0      Release 1.1
=================================  ===============  ===============
Synthesized cells                  37,780           38,126
Cell area placed (um2)             6,904.2          6,991.2
Setup slack at SS (ps)             +18.0            +11.4
Hold slack at FF (ps)              +7.5             +7.2
Mean register latency at SS (ps)   233.8            251.3
Clock skew, all registers (ps)     51.5             52.2
Flat timing setup / hold (ps)      +30.2 / +3.2     +30.2 / +3.2
Flat block at the floorplan        53.9%            53.9%
=================================  ===============  ===============

The worst setup path of release 1.1 runs from m_axi_rid[3] into the AXI read
unit, an input that now carries hold buffers for the lead of 30 ps. The ECO
trials' netlists and databases were build products and were not kept, and no
trial was signed off.
