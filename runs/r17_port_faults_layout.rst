.. ============================================================================
.. r17_port_faults_layout.rst : four port faults and the layout of release 1.4
.. ============================================================================

R17 Four port faults and the layout of release 1.4
==================================================

1. Faults
---------

Four faults were found at the ports of conv_top on release 1.3, each on input
that the interface specification allows. The table below gives each with its
cause and its mend. Each mend has a unit-bench case that failed on release
1.3's RTL (commit 464b8a5) and passes now.

=================================== ================================== ====================================
Fault                               Cause                              Mend
=================================== ================================== ====================================
a write cut by hresetn before the   the crossing took ahb_hwdata and   the request rises one edge after the
end of its first data cycle lands   raised its request at the edge at  held data are taken, so the reset,
with the data of a master in reset  which its reset, one register      one edge after hresetn, clears it
                                    after the synchronizer, still      first (conv_bus_crossing_hclk)
                                    read high
write data presented before its     the strobe queue was pushed as an  a beat is read only for an address
address; 10 addresses ahead of the  address entered the AW slice, and  in the slice's output register or
data                                the limit counted only beats that  gone; a count of issued writes
                                    had not left it                    without a beat in the W slice limits
                                                                       them to 8 (conv_tail_axi_write)
a tail-sample read answered late,   tout kept only the tag of a        a read expires 785 edges after its
or across a disable and enable,     pending read, and the result queue push and then sends no tail sample
gives its term to a later sample    matched by tag alone and took a    (conv_tail_tout); an entry takes one
with the same tag                   second tail sample                 tail sample (conv_result_queue)
revision B turns sums just below    round_carry, tested before         round_carry is qualified by the
-2^23 x 2^s into +8,388,607         shift_negative, saw the low bits   negative overflow (eco/rev_b.patch)
                                    0x7FFFFF of a negative overflow
=================================== ================================== ====================================

The unit cases failed on release 1.3 with these lines, among others::

  SHIFT after a write cut 0.3 ns after its address phase reads 00000012, not 00000017 or 00000014, the bus's data in reset
  data beat of write 3 presented before its address, 2 addresses presented
  address of write 11 presented with 2 data beats presented
  channel 0 sample 956: tout fffc1b1a400000, expected ffe4cbfa000000
  tout for channel 0 count 0 matches no sample
  sum -34359740416 shift 12: got 1 c 8388607, expected c -8388608

The first mend of the cut write combined the reset synchronizer's output,
which falls with hresetn, into the reset of the AHB slave and the crossing's
hclk half. It passed the unit case, but sign-off's crossings check failed on
it, since hresetn then reached the D inputs of 91 registers without a
synchronizer::

  fail reset/rst_n: hresetn to u_ahb_slave.phase_fresh: stage 1 of 2 (u_ahb_slave.phase_fresh) must feed one flip-flop of its own clock and nothing else

The request now rises one hclk edge later, so every register transfer takes
one hclk cycle more, and no reset path changes.

The tail bench's case base_change_stall had required a tail sample for a
sample whose read waited about 4,000 cycles for m_axi_arready. By interface
specification 3.4 that result is an underrun, and the mended tail drops it.
The case now checks that every ID-4 read returns, and its count of checked
samples falls from 2,048 to 2,047. The sign-off mutation run of the tail left
the read stamp's bit 0 alive, and the tail case tail_expiry_edge kills it
(record r10).

2. Layout
---------

The tail and the top were laid out again from synthesis, and revision B made
again by its scripts on the new revision A. The cluster's RTL did not change,
and its layout equals release 1.3's. Every level keeps its outline and the
pin places of its pin script. The runs are rows 106 to 119 of the run table.

The tail's first layout of the new RTL met timing at sign-off (setup
+30.4 ps, hold +4.3 ps). The top took several layouts:

* The first top passed the flow's timing but failed the spare check: the
  legalizer had moved three registers of the channel control from the
  crowded mouth of the seam between C1 and C2 down into the seam, and
  u_channel_control.rdata_seen[32] stood 71.3 um from the nearest group
  (plan 37.8 um).
* Rows removed from the seams kept the registers at the mouth, and global
  routing failed there at 156% of capacity.
* Two groups in every seam before repair moved the placement, and detailed
  routing left 3,726 violations by the north edge.
* A group added after legalization, with the other cells locked, routed
  clean, but a combiner partial path came out at -350.5 ps after detailed
  routing.
* Groups added at the end of routing (flow/spare_reach.tcl) left the rest of
  the layout as it was, and the spare check passed. That layout carried the
  first mend of the cut write, which sign-off's crossings check refused, and
  its spare flops joined far chains (0.382 ns of slew on a chain hop).
* With the final mend, sign-off found hold -0.7 ps on an input port path and
  370 ps of slew at the leaf buffers of the combiner's C1 source gate (limit
  320 ps). The route stage's repair had seen neither: it used port budgets
  from before the routed clock balance, and priced most nets roughly. It now
  reads the budgets again and extracts every net. The gate, which drove four
  leaves over 222 um after the balance took out two buffers below it, became
  an ICGx5 (0.326 ns left), and its net is split for the far leaves. Sign-off
  slack, electrical, clocks and crossings then passed.

The larger gate brings the C1 source's branch about 75 ps ahead of the top's
mean register arrival, and the own clock tree check reads 117.7 ps of skew
against its bar of 60 ps. A trial that split the net without the larger gate
and then delayed early groups missed hold by 2.4 ps and the slew limit at
sign-off, and was not taken. The miss stands in the pending list.

3. Figures
----------

The whole sign-off runs of 2026-12-28 give the figures below, in ps and mW.
Release 1.3's are from its whole runs of 2026-12-27.

============ ================ ================ ============ ============
Level        1.3 setup / hold 1.4 setup / hold 1.3 power    1.4 power
============ ================ ================ ============ ============
conv_cluster +37.1 / +8.9     +37.1 / +8.9     13.03        12.91
conv_tail    +5.9 / +7.5      +30.4 / +4.3     19.05        19.38
conv_top     +62.5 / +10.5    +57.3 / +3.5     75.50        75.41
revision B   +62.5 / +10.5    +57.3 / +3.5     75.50        75.41
============ ================ ================ ============ ============

The power of every level comes from the sign-off bench's workload, whose
register accesses now take one hclk cycle more, so the cluster's figure
moved although its layout did not. The own checks give flat timing of
+30.5 ps setup and +8.3 ps hold (FF), a top clk insertion of 498.9 ps at SS,
117.7 ps of register skew (open), and spare groups within 16.3, 19.4 and
18.8 um of every register. Revision B was made again with 77 cells added, 75
spares used, 51 removed and 0 moved, against limits of 150 added and 300
moved.

The own bench run idle_status of the locked top-level testbench now fails its
own window check::

  idle_status  609 ms  BENCH FAIL bench: STATUS read performed in edges 35137 to 35151, outside edges 35134 to 35149

The run bounds when a STATUS read is performed by its address phase and its
response, and the response now comes one hclk cycle later. The other four
idle runs and the overload case pass. An asynchronously cleared request flop
would meet the crossings check without the extra cycle, and was not tried.

4. Not checked
--------------

The hresetn case was run at five points of the first data cycle, at hclk
400 MHz and clk 983.04 MHz. The late-read cases were run at one channel and
PARTITIONS 1, and the AW and W cases at one channel and PARTITIONS 0. The
top's layout depends strongly on small changes of its netlist and flow; no
layout was made twice with different settings to measure that spread.
