.. ============================================================================
.. integration.rst : integration notes for the convolution engine
.. ============================================================================

#######################################
Convolution Engine Integration Notes
#######################################

The engine is one hard macro, conv_top, with the four cluster partitions and
the tail partition inside it. It takes samples on its west edge from the
upstream audio stage and gives results on its east edge to the downstream
stage. Its north edge faces the memory fabric and the chip's FFT engine, and
its south edge carries the AHB-Lite port, the clocks, the resets and the scan
ports. The ports and their behaviour are given in the interface
specification, section 1.

Layout figures are read from the layouts of release 1.4 (commit 75b6160),
which its release run of 2026-12-28 (16:13 to 17:37) built from an empty
build/ and signed off. Sign-off figures come from the release sign-off of each
level in that run, and the clock and scan figures from the project's own
checks that followed it. The DRAM sizes, bandwidths and job times are derived
from the plan and are not measurements.

=========
1. Layout
=========

1.1 Outline
-----------

The macro is 441.018 x 176.040 um (77,637 um2), a 2.51:1 rectangle. Its
outline is a whole number of placement sites, 8,167 sites of 0.054 um by 652
rows of 0.270 um, so it can be placed on the chip's row grid. The pin edges
given here hold for orientation R0. The partitions are placed inside as below,
with lower left corners in the macro's coordinates as the flow sets them. The
placed corners lie up to 36 nm from these (specification, section 8).

=============== ================== ================= ===========================
Instance        Lower left (um)    Size (um)         Contents
=============== ================== ================= ===========================
u_cluster0      10.044, 0.540      100.008 x 118.260 4 fakeram_256x128
u_cluster1      114.048, 0.540     100.008 x 118.260 4 fakeram_256x128
u_cluster2      218.052, 0.540     100.008 x 118.260 4 fakeram_256x128
u_cluster3      322.056, 0.540     100.008 x 118.260 4 fakeram_256x128
u_tail          10.044, 126.900    358.722 x 45.900  6 fakeregfile_128x64
=============== ================== ================= ===========================

The top's own logic fills the 10 um input column on the west, the 8.1 um
channel between the clusters and the tail, and the east strip, which widens
into a 72 x 57 um region east of the tail for the result path, the AHB-Lite
slave and the registers.

1.2 Pins
--------

The 754 signal pins are placed by edge as below. Positions are pin centres
along the edge, in um from the lower left corner. The map was extracted from
revision A's LEF abstract (build/conv_top/views/conv_top.lef), and the final
DEFs of both revisions and revision B's abstract give the same map.

====== ===== ===== ============================================ ======== ========
Edge   Layer Pins  Ports                                        From     To
====== ===== ===== ============================================ ======== ========
west   M4    29    sample_valid, sample_channel, sample_data    67.020   151.308
east   M4    29    result_valid, result_channel, result_data    143.244  154.092
north  M5    410   m_axi_*                                      52.044   369.420
north  M5    135   fft_*                                        12.108   277.932
south  M5    2     clk (217.932), rst_n (218.028)               217.932  218.028
south  M5    99    ahb_*, hresetn (426.060), hclk (433.164)     424.524  438.540
south  M5    50    scan_en (423.276), scan_mode (433.836),      423.276  438.924
                   scan_in, scan_out
====== ===== ===== ============================================ ======== ========

The west edge is x = 0, the east edge x = 441.018 um, the south edge y = 0
and the north edge y = 176.040 um. The AXI4 and FFT pins are interleaved above
the tail. clk and rst_n enter at the seam between C1 and C2, where the clock
trunk rises, and the bus, hclk and scan pins share the south edge below the
east strip. Every pin is 0.024 um wide and reaches 0.084 um into the macro,
and neighbouring pins are at least 0.096 um (two tracks) apart. The chip's
wire to a pin comes in on the pin's layer.

1.3 Layers, obstructions and halos
----------------------------------

The top level routes signals on M2 to M7 and its supply grid up to M7. The
clusters use M1 to M5 and the tail M1 to M6, all within the top's outline. M8
and M9 are used nowhere in the macro and are left to the chip over the whole
outline, for signals and for the chip's supply grid.

The abstract obstructs M1 to M7 and the threshold-voltage implant layers over
the whole outline. It has no via obstruction, and V7 is meant to land only on
the M7 supply pins. The abstract asks for no halo. The macro's rows lie 0.540
um or more inside the outline and its M7 straps end 0.531 um inside the north
and south edges. Chip cells or wires that abut the outline have not been
checked by DRC together with the macro. Inside the macro the partitions keep a
halo of 1.080 um east and west and 0.540 um north and south, and soft
placement blockages fill the seams between the clusters. Neither appears in
the abstract.

1.4 Supply
----------

The macro has one supply net VDD and one ground net VSS, with no power
domains. It was timed at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). Both nets
are pins on M7 straps that run the full height from y = 0.531 to 175.509 um,
as listed below. The x figures are the left edges of the straps.

===== ===== ====== ======== ================================================
Net   Layer Straps Width    x of the straps (um)
===== ===== ====== ======== ================================================
VDD   M7    43     0.544 um 2.956 + 10.8 k for k = 0 to 40, 188.832, 190.176
VSS   M7    43     0.544 um 2.284 + 10.8 k for k = 0 to 40, 188.160, 189.504
===== ===== ====== ======== ================================================

The two extra pairs near x = 189.4 um stand on the tail's supply load line.
Below them the top has horizontal M6 straps of 0.288 um every 10.8 um with an
extra pair on the clusters' load line at y = 59.7 um, vertical M5 straps of
0.216 um every 5.4 um, and M1 and M2 rails. The clusters' own grids end on M5
and the tail's on M6, and the top's M6 and M7 straps cross them.

The chip must join every M7 strap of both nets from M8 straps that cross the
macro, with V7 at each crossing. The sign-off drop check feeds each net at its
M7 pins, so the figures below hold only while every strap is held at the
supply. The drop along the M7 straps between the chip's M8 crossings is not
in them and counts against the chip's own budget.

The static drop limit is 3% per rail (18.9 mV at 0.63 V), counted from the M7
pins to the worst supply pin of a cell or macro inside. The specification
splits it into 1.5% for each partition and 1.5% for the top level, because a
partition's drop adds to the top's drop at the partition's pins. The engine
therefore takes the whole 3% below its M7 pins, and the drop from the chip's
supply to those pins is left to the chip. The measured figures come from the
sign-off runs of the layouts named above.

The drops were measured as below. The stacked figure adds the top's worst
drop, at the tail's pins, to the worst partition's own drop.

=================== ======= ============ ============ ==================================
Level               Share   VDD drop     VSS drop     Run
=================== ======= ============ ============ ==================================
conv_cluster        1.5%    0.23%        0.26%        cluster sign-off
conv_tail           1.5%    0.31%        0.27%        tail sign-off
conv_top            1.5%    0.49%        0.40%        top sign-off
stacked             3.0%    0.80%        0.66%        \-
unused of the 3%    \-      2.20%        2.34%        \-
=================== ======= ============ ============ ==================================

The drops are taken at the engine's power in the sign-off workload, which is
75.38 mW at TT (top sign-off, with each partition counted at the power of
its own run). The memories count 2.0 mW per fakeram_256x128 and 1.2
mW per fakeregfile_128x64, 39.2 mW for all 22, on top of their views' pin
energy, which is an estimate (section 11).

=====================
2. Clocks and resets
=====================

2.1 Clocks
----------

The chip supplies the two clocks below. clk and hclk are asynchronous to each
other and need no phase relation. The clock pins are timed with a
BUFx2_ASAP7_75t_R as their driver, like every other input.

====== ============ ============================ ========== ===================
Clock  Pin x (um)   func period                  shift      Uncertainty (setup,
                                                 period     hold)
====== ============ ============================ ========== ===================
clk    217.932      1.01725 ns (983.04 MHz)      5.0 ns     30 ps, 8 ps
hclk   433.164      2.5 ns (400 MHz)             5.0 ns     75 ps, 75 ps
====== ============ ============================ ========== ===================

The insertion delay from each clock pin to the register clock pins was
measured on the flat timing of the layouts named at the start
(build/checks/flat, func_slow_clock.tsv and func_fast_clock.tsv) and grouped
by the project's clock-tree check. Each figure is the midpoint of the early
and late arrival of the rising edge with 5% derate.

====== ====== ========== ======== ========= ======== =========
Clock  Corner Registers  Min (ps) Mean (ps) Max (ps) Skew (ps)
====== ====== ========== ======== ========= ======== =========
clk    SS     23,561     434.6    460.4     488.4    53.8
clk    FF     23,561     241.0    256.4     296.9    55.9
hclk   SS     117        113.9    115.3     116.4    2.5
hclk   FF     117        63.1     64.8      66.1     3.0
====== ====== ========== ======== ========= ======== =========

At SS the mean register arrival of each level lies between 454.3 ps (the
top's own registers) and 472.0 ps (u_cluster2), within the check's bar of 30
ps between levels, the registers of all levels lie within the bar of 60 ps
skew, and the insertion stays within 500 ps. The clusters' fakeram clock pins
are clocked 49.4 ps ahead of their registers (399.0 to 435.6 ps at SS) and
are not counted above.

The Liberty views carry the clock tree paths below for a rising edge with a
transition of 20 ps at the pin. They are the same in both revisions.

=============== ============= ============= ============== ==============
View            clk min (ps)  clk max (ps)  hclk min (ps)  hclk max (ps)
=============== ============= ============= ============== ==============
slow (SS)       380.1         489.3         102.5          111.7
typical (TT)    274.6         359.1         75.9           83.0
fast (FF)       213.5         297.8         60.0           66.1
=============== ============= ============= ============== ==============

The port budgets of section 2.2 count from the mean register arrival, so the
chip's flops that exchange data with the engine should see their clock edge
at the engine's mean register latency. The views' latency file gives it at SS
with the pin driven by a BUFx4_ASAP7_75t_R, 448.1 ps for clk and 110.7 ps for
hclk (448.2 and 110.7 ps in revision B). A timer that reads the Liberty views
with propagated clocks takes this from the clock tree paths.

2.2 Port timing
---------------

The budgets below are the delays outside the engine that each port allows in
func mode, from constraints/conv_top_func.sdc. An input budget is the latest
arrival of the input after the clock edge at the engine's mean register
arrival. An output budget is the time before the next such edge that the
output must leave to the outside. The minimum outside delay is 0 for every
port, so the outside needs no hold margin of its own. Outputs were timed with
the loads given.

=========================== ====== ====== ========= ========== ======
Ports                       Edge   Clock  In (ps)   Out (ps)   Load
=========================== ====== ====== ========= ========== ======
sample_*                    west   clk    400       \-         \-
result_*                    east   clk    \-        450        2 fF
fft_*                       north  clk    500       500        8 fF
m_axi_*                     north  clk    550       550        8 fF
ahb_*                       south  hclk   1,100     1,100      5 fF
scan_in, scan_out 0 to 22   south  clk    50        50         2 fF
scan_in, scan_out 23        south  hclk   50        50         2 fF
scan_en                     south  clk    0         \-         \-
=========================== ====== ====== ========= ========== ======

In func mode scan_mode and scan_en are held at 0, and the scan ports get a
nominal 50 ps because they carry no data. rst_n and hresetn have no budget.
They may change at any time, and each of their paths to the reset
synchronizers is bounded to 1.0 ns. In shift mode, constrained by
constraints/conv_top_shift.sdc, both clocks have a period of 5.0 ns, every
port has 1.0 ns in and out, and every output drives 5 fF.

2.3 Resets
----------

The chip supplies the two resets below. Each is asserted asynchronously,
released at any time and synchronized inside the engine.

======== ====== ================ ================================================
Reset    Clock  Minimum length   Resets
======== ====== ================ ================================================
rst_n    clk    16 clk cycles    the core, including the clusters, the tail, the
                                 registers and the clk half of the crossing
hresetn  hclk   8 hclk cycles    the AHB-Lite slave and the hclk half of the
                                 crossing, and through a clk synchronizer the clk
                                 half too
======== ====== ================ ================================================

The lengths count edges of running clocks, because each reset reaches its
flops through synchronizers and pipeline stages. clk must also run while
hresetn is low. The resets may be asserted alone or together, also from
power-up, and released in either order. After rst_n rises the history clear
takes 256 clk cycles, shown by STATUS.clearing, and AHB transfers are
performed from the point that the interface specification gives in section 7.4
("AHB after rst_n"). After hresetn rises a transfer is performed from the
first hclk edge with hresetn high, with wait states until the slave's internal
reset has ended. The outcome of each reset at the ports is given in the
interface specification, section 7.

The AHB-Lite master and the bus around the slave should be reset with
hresetn, so that ahb_htrans is IDLE while hresetn is low.

The AXI4 master and the FFT engine's client port of this engine are in the
core reset domain. A core reset cuts an AXI4 burst or an FFT job in the
middle, and the engine does not drain them, because a drain sequencer would
itself start from an unknown state at power-up and could send write beats for
a burst never started. AXI4 gives an interface one reset. The chip must
therefore reset the fabric's port for this master, or its reset bridge, with
rst_n, and reset the FFT engine's client port for this engine with rst_n. On
that reset the FFT engine drops only this client's open job, and its other
clients are not affected.

After a core reset STATUS.tail_idle reads 1 from the fifth clk edge after
rst_n falls, although the fabric may still hold writes that it took from the
engine before the reset, among them an address whose data beat was cut. By
the time rst_n rises, every transaction that the port took from this master
must therefore have completed or been discarded. Where the fabric passes
writes on beyond the port and cannot promise this, the chip gives a drain
time after the rise of rst_n, and software does not reuse the engine's window
before that time has passed (section 7).

==============
3. AXI4 master
==============

The master uses 128-bit data, 40-bit addresses and 4-bit IDs, INCR bursts of
16-byte beats and single-beat writes. Its transactions are described in the
interface specification, section 5. The port has no AxLOCK, AxCACHE, AxPROT,
AxQOS or user signals. They are tied at the fabric to normal, non-exclusive
data accesses of a non-secure master. The writes must be non-bufferable
(AWCACHE[0] = 0), or the fabric must give a write's B response only once the
write is seen by every master. STATUS.tail_idle counts a write as done at its
B response, so a response from a buffer on the way would let software reuse
the old window while a write to it is still pending (section 7).

The engine holds every AW, W and AR request unchanged from its valid to its
handshake, which the top-level testbench checks, and it takes every R and B
beat in the cycle it is presented, because m_axi_rready and m_axi_bready are
high out of reset. The fabric must keep the AXI4 rules of a slave in the
same way and must give the ordering of AXI4 within an ID, in which a write is
seen by later reads of the same master once its B response has arrived.

Input samples are written to DRAM as they arrive and cannot wait for long. The
tail queues up to 56 sample beats of four samples each while the write
channels are stalled. At the highest rate of accepted samples (16 in any 800
cycles), this covers a stall of 8,000 clk cycles (8.1 us), so the fabric must
not hold m_axi_awready or m_axi_wready low for longer than that at a time. A
longer stall can drop sample beats. The overload guard then withholds the tail
terms of the channel concerned, and each result without its term is counted
as an underrun (specification, section 4.4). The fabric and the FFT engine
together must also let every tail job end within the time of section 5.2.

==========================
4. DRAM layout and sizes
==========================

4.1 Window and regions
----------------------

The engine uses a 64 MB window that starts at the 40-bit DRAM_BASE, whose bits
[25:0] are zero. Values are little-endian. A complex value is 8 bytes with the
real part in bits [31:0] and the imaginary part in bits [63:32], and a sample
is a 32-bit word that holds the 24-bit sample sign-extended. The window holds
the regions below. Offsets are from DRAM_BASE, and each region uses its own
AXI4 ID for reads and writes.

========= == =========== ================ ========== =====================================
Region    ID Offset      Size             At P = 187 Contents
========= == =========== ================ ========== =====================================
FILTER    0  0x000_0000  65,664 x P bytes 11.7 MiB   filter spectra H_p, written by
                                                     software
DELAY     2  0x100_0000  131,328 x P      23.4 MiB   delay line of input spectra X_j
                         bytes
INPUT     1  0x340_0000  0x002_0000       128 KiB    input-sample ring
SPECTRUM  3  0x348_0000  0x000_2000       8 KiB      accumulated spectrum buffer
TAIL      4  0x350_0000  0x000_8000       32 KiB     tail samples
========= == =========== ================ ========== =====================================

At P = 187 the regions take 37,009,536 bytes (35.3 MiB) of the window, and the
rest is not accessed. The DELAY region then ends at 0x276_BB00, below INPUT.
Software writes the FILTER region, so its layout is part of the engine's
interface. The other regions are used by the tail alone.

4.2 Layout
----------

The place of each item is given below for channel c (0 to 15), bin k (0 to
512), partition p (1 to P), FFT block j, output block b and the channel's
sample number n.

========= ====================================== =================================================
Region    Item                                   Offset
========= ====================================== =================================================
FILTER    H_p[k] of channel c                    ((c x 513 + k) x P + (p-1)) x 8
INPUT     x[n] of channel c                      0x340_0000 + c x 0x2000 + (n mod 2048) x 4
DELAY     X_j[k] of channel c                    0x100_0000 + ((c x 2 + r) x 513 x P + k x P + s)
                                                 x 8, with r = j mod 2 and s = (-floor(j/2)) mod P
SPECTRUM  beat m of the inverse request          0x348_0000 + m x 8, m = 0 to 1023
TAIL      tail sample i of output block b of c   0x350_0000 + (c x 2 + (b mod 2)) x 0x400 + i x 4,
                                                 i = 0 to 255
========= ====================================== =================================================

The spectrum regions are dense. The FILTER values of one channel are one
linear block of 513 x P values, bin by bin, with the P values of a bin
contiguous. Its layout depends on P, so software writes the region again
whenever it changes PARTITIONS. Software writes H_p[k] for every enabled
channel, p = 1 to P and k = 0 to 512, computed with the forward arithmetic of
the specification, section 2.3, before it enables the channel.

The delay line has two rings per channel, for even and odd j. A ring is one
linear block of 513 x P values with P slots per bin. X_j takes slot
s0 = (-floor(j/2)) mod P, which held the oldest spectrum of the ring, and the
spectrum that output block b = j+1 takes for partition p lies in slot
(s0 + p - 1) mod P of the same bin. A job reads its channel's ring and its
channel's FILTER block each as one linear stream, and the CMAC picks each X
value by its slot. The slots are counted per channel from the enable, and
slots not written since the channel became active are read but multiplied as
zero. The delay line therefore starts over at every enable, and its layout
moves with P like the FILTER layout.

The input-sample ring holds 2,048 samples (8 KB) per channel. The accumulated
spectrum buffer holds the 1,024 beats of one inverse request, so that request
is one linear read. One buffer serves all channels, because jobs run one at a
time. The tail-sample region holds two output blocks of 256 samples per
channel, for even and odd b.

==========================
5. DRAM traffic
==========================

5.1 Transactions
----------------

For each job (channel c, FFT block j and output block b = j+1) the tail makes
the transactions below.

============================ ===== ========== ============================================
Transaction                  ID    Dir        Count per job
============================ ===== ========== ============================================
forward input read           1     read       min(j, 4) x 64 beats in bursts of 16 or 8
delay-line value write       2     write      513 single beats
filter and delay-line reads  0, 2  read       two linear streams of 513 x P values, bursts
                                              of up to 16 beats, about 513 x P beats
accumulated spectrum write   3     write      512 single beats (two values each)
accumulated spectrum read    3     read       512 beats in bursts of 16 or 8
tail-sample write            4     write      64 single beats (four samples each)
============================ ===== ========== ============================================

Outside the jobs, every channel writes one beat for every four samples (ID 1)
and reads one beat for every output sample of a ready block (ID 4).

5.2 Bandwidth and job time
--------------------------

At 16 channels and P = 187 a hop (256 sample periods, 2,621,440 cycles or
2.667 ms) holds 16 jobs. Each channel reads per hop the beats below.

============================== ===========
Reads per channel and hop      Beats
============================== ===========
forward input                  64
filter and delay line          95,931
accumulated spectrum           512
tail samples                   256
total                          96,763
============================== ===========

The 16 channels read 1,548,208 beats of 16 bytes per hop, 24.8 MB or
9.29 GB/s. This is 59.1% of the read channel, whose peak at 983.04 MHz is
15.7 GB/s. The writes are 1,153 beats per channel and hop, 0.11 GB/s for 16
channels.

During a job's CMAC phase the read rate is one beat per CMAC, 0.9 beats per
cycle at 90% CMAC efficiency or 14.2 GB/s. Each of the two CMAC streams has a
prefetch of 256 values (128 beats) and uses half a beat per cycle, so it
covers a read latency of about 256 cycles (260 ns). At longer latency under
this load the CMAC efficiency falls below 90%.

A job at P = 187 takes 106,590 cycles of CMACs at 90% efficiency. Of each
channel's share of the hop, 163,840 cycles, 57,250 remain for the two FFT
jobs, the write responses and the DRAM latency. With write stalls of up to
8,000 cycles the tail keeps up only while every job takes at most 162,840
cycles from its start to its end (Tail DRAM Ordering Models, section 4.2),
which leaves 56,250 cycles for these. The fabric and the FFT engine must meet
this together.

====================================
6. FFT engine stream contract
====================================

The engine is a client of the chip's FFT engine on two streams. A beat passes
at a clk edge at which valid and ready are both high, and a held request beat
does not change until it passes. A job is 1,024 request beats, the last with
fft_req_last high, and fft_req_inverse is the same on every beat. The FFT
engine answers each job with 1,024 beats in natural order, the last with
fft_rsp_last high, and must accept that the client holds fft_rsp_ready low.
The engine has at most one job open, from its first request beat to its last
response beat.

The FFT engine must compute exactly as the specification, section 2.2 gives,
with the twiddle table W[m] in 2^30 units. A forward job is scaled by 2^-3 and
an inverse job by 2^-10, with rounding half up and 32-bit saturation of each
part. These scales keep a full-scale 24-bit block within 32 bits
(1,024 x 2^23 / 8 = 2^30) and let the tail's sample line up with the head's
sum.

The client sends two jobs per channel and hop, a forward and an inverse one.
At 16 channels that is 32 jobs and 32,768 request beats per hop, 1.25% of the
request stream. Each job's time from first request beat to last response beat
counts against the 56,250 cycles of section 5.2. The FFT engine's client port
is reset with rst_n (section 2.3).

================================
7. Software sequence
================================

The engine is brought up as follows.

1. Release both resets and wait until STATUS.clearing reads 0.
2. Write the 512 taps of every channel to be used through the COEF window.
3. Write PARTITIONS, DRAM_BASE_LO, DRAM_BASE_HI and SHIFT.
4. Write the filter spectra for this P into the FILTER region when P > 0.
5. Write ENABLE and wait until STATUS.clearing reads 0.
6. Present samples.

A channel's filter spectra are changed only while the channels that use them
are disabled. PARTITIONS and DRAM_BASE are changed, and the old window's
memory reused, as follows.

1. Write ENABLE = 0.
2. Read ENABLE until it reads 0.
3. Read STATUS until tail_idle reads 1, with the timeout of the interface
   specification, section 4.4.
4. Reuse the old window's memory, or carry out steps 3 and 4 of the bring-up,
   before any ENABLE bit is set again. Then continue with step 5 of the
   bring-up.

A job that is running when its channel is disabled still ends its DRAM
transfers in the old window, and step 3 waits for it. The interface
specification, section 4.4, bounds this wait inside the load condition and
shows why a sample accepted just before step 1 cannot end step 3 early.

A read of 1 in step 3 counts only if STATUS.axi_error has not been set since
the last core reset, because an AXI4 error can make tail_idle wrong either way
(interface specification, section 4.3). Where step 3 times out or such an
error was seen, the old window is kept. Software then leaves its memory
unused, or resets the core and reuses the window after the drain time of
section 2.3, and brings the engine up again. A core reset during these steps
is handled in the same way. After an AHB reset during these steps, software
starts again at step 1.

The layouts and views of release 1.1 do not have tail_idle. STATUS bit 3
always reads 0 in them, and the ID is the same. A
STATUS read after a core reset, before any channel is enabled, tells the two
apart, because bit 3 then reads 1 only in the design with tail_idle. For
release 1.1 software keeps step 2, and instead of step 3 it keeps the old
window for 2 ms from the read of step 2 that returns 0. This covers 12 jobs
inside the load condition.

DRAM_BASE must point at a valid window whenever a channel is enabled, also
with P = 0, because the input-sample ring is written for every active
channel. Taps can be changed at any time, with the outcome given in the
interface specification, section 8.

=================
8. Test and scan
=================

The engine has the two modes below. scan_mode and scan_en are static in each
mode, and only these two modes are timed.

====== ========= ======= ================================================
Mode   scan_mode scan_en Use
====== ========= ======= ================================================
func   0         0       operation at 983.04 MHz (clk) and 400 MHz (hclk)
shift  1         1       scan shift on both clocks at 200 MHz
====== ========= ======= ================================================

Test mode is entered by driving scan_mode and scan_en high and running both
clocks at 200 MHz. rst_n and hresetn then act directly, without their
synchronizers, and the clock gates are open. The design is full scan with 24
chains, scan_in[i] to scan_out[i], and the reset synchronizers are not on the
chains. The chains and their lengths in both revisions, as the project's scan
shift check traced them in the final netlists, are listed below.

=============== =========== ====== ============================= ====================
Chains          Level       Clock  Flops                         Length
=============== =========== ====== ============================= ====================
0 to 15         C0 to C3    clk    four chains per cluster, C0   697
                                   first
16 to 19        conv_tail   clk    tail                          2,221 (16),
                                                                 2,220 (17 to 19)
20 to 22        conv_top    clk    top's clk flops               1,177 (20),
                                                                 1,175 (21),
                                                                 1,174 (22)
23              conv_top    hclk   top's hclk flops              115
=============== =========== ====== ============================= ====================

The longest chain takes 2,221 shift cycles, 11.1 us at 200 MHz. A capture
cycle with scan_mode high and scan_en low has no constraints of its own.

====================
9. Revisions A and B
====================

The engine ships in the two revisions below, which differ only in the
rounding of the output stage (specification, section 5.3). The revision is
chosen at integration by the folder the views are taken from.

========== ===================== ================================= ===========================
Revision   Result                Made by                           Views
========== ===================== ================================= ===========================
A          shifted sum truncated make LEVEL=conv_top views, after  build/conv_top/views/
                                 the partitions' views             conv_top*
B          rounded half to even  make eco, on revision A's routed  build/eco/views/
                                 database build/conv_top/final.odb conv_top_revb*
========== ===================== ================================= ===========================

The two abstracts are identical in outline, pins, obstructions and supply
pins, and the two LEF views differ only in the comment that names the
database they were written from, so the chip's floorplan, grid and routing
serve both. Every view of both revisions names the cell conv_top, so a chip
library holds one revision at a time, with all of its views from one folder.
Revision B changes only the top, with 77 cells added, 75 spare cells used, 51
removed and none moved (build/eco/reports/figures.txt). Its slow Liberty view
gives a minimum clk period of 926.8 ps, against 920.6 ps for revision A. make
eco starts from a copy of revision A's routed database, so revision B must be
made again after every new layout of revision A.

==================
10. Hand-off views
==================

The views of the top are listed below. make writes them into the views
folder from the final database of the level, the partitions first. The file
names are those of revision A, and revision B's carry conv_top_revb instead of
conv_top.

========== ============================================================ ==========================
View       Content                                                      File
========== ============================================================ ==========================
database   routed database                                              conv_top.odb
GDS        layout with the partitions merged and the standard cells as  conv_top.gds
           instances of the kit's cells
LEF        abstract with pins, supply pins and obstructions             conv_top.lef
netlist    Verilog netlist of the top with scan chains, clock tree and  conv_top.v
           the layout's fill, decap and tap cells
Liberty    timing model of the ports in func mode at SS (0.63 V, 100    conv_top_slow.lib,
           C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock   conv_top_typical.lib,
           tree paths                                                   conv_top_fast.lib
SPEF       parasitics of the top level, one per corner                  conv_top_slow.spef,
                                                                        conv_top_typical.spef,
                                                                        conv_top_fast.spef
SDC        constraints of each mode as the layout was timed, clocks     conv_top_func.sdc,
           propagated, budgets at the mean register arrival             conv_top_shift.sdc
latency    mean register latency of clk and hclk at SS                  conv_top_latency.tcl
========== ============================================================ ==========================

The kit has one set of extraction rules, so the three SPEF files are copies of
one extraction. The top's netlist and SPEF hold the partitions as instances of
conv_cluster and conv_tail. A flat analysis also reads the partitions'
netlists and SPEF, as the project's flat timing check does.

The views of every level are built in build/LEVEL/views and those of
revision B in build/eco/views, with the same set of files. The LEF and
Liberty of
every level and revision B are also committed in views/ and held equal to a
rebuild by every whole sign-off run. The top reads from them
the LEF abstract, the three Liberty views, the GDS and the latency file, and
the chip receives them for checking only. Both revisions are timed with the
sign-off constraints constraints/conv_top_func.sdc and
constraints/conv_top_shift.sdc.

The fakeram_256x128 and fakeregfile_128x64 macros are abstracts without
layout, so they are empty cells in the GDS, and the chip must supply their
layout. Every level was laid out with run-time copies of their abstracts
whose M4 supply bars start at the edge of the M4 obstruction, because the
kit's bars lie too close to the pins, and the memories' layout must agree
with these copies.

Release 1.4 lays the tail and the top out again for four port faults, and
makes revision B again. Every LEF is the same as release 1.3's, so the chip's
floorplan, grid and routing stand, and integration takes again every other
view of the tail, the top and revision B. The cluster's Liberty views are
also the same as release 1.3's. A register transfer on the AHB port takes one
hclk cycle more than before. The top's clk insertion at SS reaches
488.4 ps, and the registers of all levels lie within 53.8 ps of each other
(section 2.1). The engine's power at sign-off is 75.38 mW at TT.

Release 1.3 lays every level out again, with the memories' clock gates and
the idle status in the RTL, so integration takes again every view of every
level. Each LEF keeps the size and every pin place of release 1.2, tail_idle
included, because pin scripts generated from release 1.2's layouts place the
pins, so the chip's floorplan and routing to the blocks stand. No report of
the release's runs calls for a pin to move. The top's clk
insertion at SS reaches 480.3 ps, and the registers of all levels lie within
50.7 ps of each other (flat timing on the layouts of the whole runs of
2026-12-27). The engine's power at sign-off is 75.50 mW at TT on
the testbench's workload, against 147.09 mW in release 1.2.

Release 1.2 lays every level out again with spare cells, so integration
takes again every view of every level. The tail's LEF gains the output pin
tail_idle on M5 at its south edge (x = 349.692 um, behind the edge's last
pin), which the top wires to STATUS bit 3, and its SDC gives that pin the
budget of the other tail outputs. The top's clk insertion at SS reaches
493.2 ps, within the 500 ps of the specification, section 9, and the
registers of all levels lie within 51.0 ps of each other (flat timing of the
release run of 2026-12-27, 09:28).

Release 1.1 changed the tail's logic behind the same abstract. Integration
takes again the tail's three Liberty views, netlist, SPEF and GDS, and both
revisions' Liberty views and GDS, which hold the new tail. The LEF of every
level is unchanged apart from its generator line, so the chip's floorplan,
grid and routing stand. The tail's mean register latency is 250.9 ps at SS
(233.8 ps in release 1.0), and the top's clk insertion at SS reaches 486.8 ps
(482.1 ps), while the top's latency file is unchanged.

=====================
11. Known limitations
=====================

The engine has the following limitations that concern the chip.

* Outside its load condition the tail drops jobs or sample beats, or reads
  samples that were written over. Its overload guard then withholds the tail
  terms of the channel concerned for about 2P+5 hops, up to two seconds at
  P = 187, and counts each such result as an underrun (specification, section
  4.4). Results with a tail term stay exact. While it holds, forward FFT jobs
  of that channel may carry ring words that no sample wrote (interface
  specification, section 6).
* The tail's DRAM traffic can outlast the last ENABLE bit by about one job,
  so software polls STATUS.tail_idle before it reuses the old DRAM window or
  changes DRAM_BASE or PARTITIONS (section 7). The bit relies on the fabric's
  B responses (section 3) and is not specified after an AXI4 error until the
  next core reset. Release 1.1 has no such bit, and software keeps the old
  window for 2 ms instead.
* A PARTITIONS or DRAM_BASE write before tail_idle has read 1 is not refused.
  Each access then takes the old or the new window, or between the two
  DRAM_BASE writes a window of one old and one new half, as the interface
  specification, section 8, gives. Results of a disabled channel still in
  flight may then carry a wrong tail term that is not counted. The sequence of
  section 7 avoids this, and the case was not tested.
* The memories have typical views only. Their slow and fast timing is the
  typical view derated (fakeram read data at about 240 ps at SS against 218 ps
  typical), and their power is the kit's view plus a fixed estimate, so
  every timing figure of a path through a memory and every power and drop
  figure rests on estimates. The view charges its clock pin in full on every
  edge, which the memory clock gates of release 1.3 avoid outside the access
  cycles. The chip's own memories may draw less clock energy with their
  enable low, and then the gates save less than the 69.59 mW that run record
  r16 found against the ungated memory clocks of release 1.2.
* The memories are empty in the GDS (section 10), so the DRC and LVS of the
  macro do not cover their layout.
* Capture in test mode is not timed (section 8).
