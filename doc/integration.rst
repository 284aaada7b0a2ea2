.. ============================================================================
.. integration.rst : integration notes for the convolution engine
.. ============================================================================

#######################################
Convolution Engine Integration Notes
#######################################

The engine is one hard macro, conv_top, with the four clusters and the tail
inside it. It abuts the upstream audio stage on its west edge and the
downstream stage on its east edge. Its north edge faces the memory fabric and
the chip's FFT engine, and its south edge carries the AHB-Lite port, the clocks,
the resets and the scan ports. The ports are listed in the interface
specification, section 1.

The sizes, bandwidths and times in these notes are derived from the plan. They
are not measurements. Measured figures are kept with the layout runs.

=================================
1. Clocks and resets to supply
=================================

The chip supplies the clocks and resets below.

======== ============================ ============================================
Port     Supply                       Notes
======== ============================ ============================================
clk      983.04 MHz (10,240 x 96 kHz) in shift mode 200 MHz
hclk     400 MHz                      asynchronous to clk, in shift mode 200 MHz
rst_n    active low, at least 16 clk  asserted asynchronously, released at any
         cycles                       time, synchronized inside
hresetn  active low, at least 8 hclk  asserted asynchronously, released at any
         cycles                       time, synchronized inside
======== ============================ ============================================

The two resets may be asserted alone or together and released in either
order. The outcome of each at the ports is given in the interface
specification, section 7. The AHB-Lite master and the bus around the slave
should be reset with hresetn, so that ahb_htrans is IDLE while hresetn is low.

==================================================
2. AXI4 and FFT client-port reset rule
==================================================

The AXI4 master and the FFT engine's client port of this engine are in the
core reset domain. A core reset cuts an AXI4 burst or an FFT job in the
middle, and the engine does not drain them, because a drain sequencer would
itself start from an unknown state at power-up and could send write beats for
a burst never started. AXI4 gives an interface one reset. The chip must
therefore reset the fabric's port for this master, or its reset bridge, with
rst_n, and reset the FFT engine's client port for this engine with rst_n. On
that reset the FFT engine drops only this client's open job, and its other
clients are not affected.

======================
3. AXI4 master
======================

The master uses 128-bit data, 40-bit addresses and 4-bit IDs, INCR bursts of
16-byte beats and single-beat writes. Its transactions are described in the
interface specification, section 5. The port has no AxLOCK, AxCACHE, AxPROT,
AxQOS or user signals. They are tied at the fabric to normal, non-exclusive
data accesses of a non-secure master. The engine needs only the ordering of
AXI4, in which a write is seen by later reads of the same master once its B
response has arrived.

Input samples are written to DRAM as they arrive and cannot wait for long. The
tail queues up to 56 sample beats of four samples each while the write
channels are stalled. At the highest rate of accepted samples (16 in any 800
cycles), this covers a stall of 8,000 clk cycles (8.1 us), so the fabric must
not hold m_axi_awready or m_axi_wready low for longer than that at a time. A
longer stall can lose input samples, which no flag reports, and the tail
results of that channel are then wrong for as long as the affected spectra
stay in the delay line, up to about one second.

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

========= ====================================== ================================================
Region    Item                                   Offset
========= ====================================== ================================================
FILTER    H_p[k] of channel c                    ((c x 513 + k) x P + (p-1)) x 8
INPUT     x[n] of channel c                      0x340_0000 + c x 0x2000 + (n mod 2048) x 4
DELAY     X_j[k] of channel c                    0x100_0000 + ((c x 2 + r) x 513 x P + k x P + s)
                                                 x 8, with r = j mod 2 and s = (-floor(j/2)) mod P
SPECTRUM  beat m of the inverse request          0x348_0000 + m x 8, m = 0 to 1023
TAIL      tail sample i of output block b of c   0x350_0000 + (c x 2 + (b mod 2)) x 0x400 + i x 4,
                                                 i = 0 to 255
========= ====================================== ================================================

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

5.2 Bandwidth
-------------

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
channel's share of the hop, 163,840 cycles, about 57,000 remain for the two FFT
jobs, the write responses and the DRAM latency.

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
counts against the 57,000 cycles of section 5.2.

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

PARTITIONS, DRAM_BASE and a channel's filter spectra are changed only while
the channels that use them are disabled. DRAM_BASE must point at a valid window
whenever a channel is enabled, also with P = 0, because the input-sample ring
is written for every active channel. Taps can be changed at any time, with
the outcome given in the interface specification, section 8.

==============
8. Scan ports
==============

The engine has 24 scan chains, scan_in[i] to scan_out[i]. Chains 0 to 15 are
in the clusters (four each, C0 first), chains 16 to 19 in the tail, chains 20
to 22 in the top's clk flops and chain 23 in its hclk flops. Shift mode sets
scan_en and scan_mode high and runs both clocks at 200 MHz. scan_mode bypasses
the reset synchronizers, so rst_n and hresetn act directly during test. The
clock gates are open while scan_en is high. Chain lengths are known after the
chains are stitched and are given with the netlist.

=================
9. Hand-off views
=================

The hand-off holds the views below for every level. make writes them into
build/LEVEL/views/ from the final database of that level, the partitions
first. The top's views exist for revision A and revision B. The partitions'
views are the same for both, since revision B changes only the top.

========== ============================================================ ==============
View       Content                                                      File
========== ============================================================ ==============
GDS        layout with the partitions merged, standard cells as         LEVEL.gds
           instances of the kit's cells
LEF        abstract with pins, blockages and the layers used            LEVEL.lef
Liberty    timing model of the ports at the slow and the fast corner,   LEVEL_slow.lib,
           func mode, from the extracted final database                 LEVEL_fast.lib
netlist    Verilog netlist with scan chains and clock tree              LEVEL.v
SPEF       extracted parasitics                                         LEVEL.spef
SDC        constraints as the layout was timed, clocks propagated, with LEVEL.sdc
           the shift paths as multicycle paths
========== ============================================================ ==============

The fakeram and fakeregfile macros are abstracts without layout, so they are
empty cells in the GDS, and the chip must supply their layout. The tail was
laid out with a copy of the fakeregfile_128x64 abstract whose M4 supply bars
start at the edge of its M4 obstruction, because the bars of the kit's
abstract lie too close to its pins. The tail's views refer to that copy.

The sign-off constraints of both modes are constraints/LEVEL_func.sdc and
constraints/LEVEL_shift.sdc. The chip uses conv_top's GDS, LEF, Liberty and
SDC. The partitions' views are the ones with which the top was closed and are
handed off for checking.
