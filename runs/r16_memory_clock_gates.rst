.. ============================================================================
.. r16_memory_clock_gates.rst : memory clock gates of release 1.3
.. ============================================================================

R16 Memory clock gates
======================

1. Question
-----------

Record r15 found half of release 1.2's 147.09 mW in the memories' clock pins.
The kit's views charge 1.345 pJ on every edge of clk, rclk and wclk whatever
the enable, 2.644 mW a pin, while the workload enables a cluster's banks in
6.7% or 12.6% of the cycles and the tail's register-file ports in 0.7% to
1.5%. The other candidates of r15 were worth at most 8.61 mW (row gates on the
flop queues) and 3.45 mW (shared gates on other hold-mux registers).

2. Change
---------

Each memory wrapper clocks its macro through a conv_clock_gate: the fakeram by
chip_enable, the register file's rclk by read_enable and wclk by
write_enable, each with scan_en as its test enable (specification, section
12.2). The enables are the signals that already drove ce_in, ren_in and
wen_in, so no register and no cycle changes.

In layout (``flow/cts.tcl``) each memory gate leaves the tree with the
memory's pins, is sized up (ICGx4_ASAP7_75t_R, and ICGx5_ASAP7_75t_R for a
register file's read gate), placed beside the pins and hung on the tree net
whose arrival, with the gate and its wire, comes nearest the memory's target:
50 ps before the mean register arrival in a cluster, at the mean in the tail.

3. Trials
---------

The first layouts kept the memory clock buffer in front of the gate. Even on
the root net the memories came late: the clusters' 7 to 18 ps after their
registers' mean instead of 50 ps before, the tail's 60 to 115 ps late. The
gates now take the tap's net without the buffer, and the arrivals are on
target.

The register files' two gates were first the same cell. On routed wires
three read clocks came 0.3 to 0.7 ps after their write clocks, and the clock
tree check failed on that layout::

  miss: u_tail/u_a_prefetch.u_bank0.u_macro: read clock 0.5 ps after the write clock
  miss: u_tail/u_axi_write.u_stage_high.u_macro: read clock 0.3 ps after the write clock
  miss: u_tail/u_axi_write.u_stage_low.u_macro: read clock 0.7 ps after the write clock

With the read gate one size larger and nearest the pins, every read clock
leads its write clock by 3.0 to 6.6 ps (flat timing, SS).

Relaid, the top's ports and the cluster's pins had moved (place_pins moved 178
top ports) and the top's global route overflowed near its north edge, with
4,589 router violations left. Pin scripts generated from release 1.2's
layouts now place the pins of every level. The next top then balanced its
clock badly on routed wires: taking out buffers left a BUFx4 driving a
BUFx12f's loads at 198 ps, the top's registers spread over 126.3 ps with
547.6 ps of insertion, and sign-off's clock slew and port skew checks failed.
A buffer now goes only where its driver then drives at most eight loads, and
a smaller driver becomes a BUFx12f. The next layout, which also started again
from the floorplan with the new settings, balanced on routed wires with groups
from 442.7 to 486.6 ps. Its route log shows no driver upsized, and the
stage does not log a take-out that the fanout limit refused, so how much of
the better balance is due to the limit was not measured.

The cluster's sign-off bench first failed its macro_overwrite run, since its
runs lacked +tail_idle now that the RTL has the status bit.

4. Figures
----------

The tables compare release 1.2 (r15) with the whole sign-off runs of this
change on 2026-12-27 (cluster 12:45, tail 12:59, top 13:14, revision B
13:34). Power is at TT on the workload, in mW.

============ ========= ======== ========= ========= ======= ====== ========== ======
Level        Release   power_mw internal  switching leakage clock  sequential macro
============ ========= ======== ========= ========= ======= ====== ========== ======
conv_cluster 1.2       22.879   13.185    1.144     0.550   1.293  1.858      19.137
conv_cluster 1.3       13.027   3.438     1.058     0.531   1.094  1.823      9.578
conv_tail    1.2       50.956   40.311    2.612     0.834   4.027  7.028      39.710
conv_tail    1.3       19.047   8.631     2.371     0.846   3.446  7.040      8.361
conv_top     1.2       147.088  3.391     1.201     0.023   2.159  2.348      142.473
conv_top     1.3       75.496    3.181     1.136     0.025   1.890  2.341      71.154
============ ========= ======== ========= ========= ======= ====== ========== ======

The memory clock pins now draw 1.578 mW in a cluster (four fakerams, 11.137
before) and 1.160 mW in the tail (six register files, 32.510 before); the
fixed figures are unchanged. The 28 memory gates draw 0.035 mW in all
(0.007 mW in each cluster, 0.006 mW in the tail, from the power checks'
instance tables). The breakdown by unit and cell class after the change is in
``runs/power/release-1.3/`` (``make power-breakdown`` on the whole runs). The clock trees of the cluster and the tail also
fell (1.272 to 1.063 mW and 3.978 to 3.385 mW), because the memory buffers of
release 1.2 are gone. The engine draws 75.50 mW, 48.7% below release 1.2,
within the target of 132.4 mW. The top's own cells draw 4.341 mW (4.615
before).

The timing and clock figures are given below. Slack is sign-off's, in ps; the
clock figures come from the project's flat timing at SS.

================================== =============== ===============
Figure                             Release 1.2     Release 1.3
================================== =============== ===============
cluster setup / hold               +51.2 / +11.2   +37.1 / +8.9
tail setup / hold                  +9.7 / +6.9     +5.9 / +7.5
top setup / hold                   +59.6 / +10.7   +62.5 / +10.5
revision B setup / hold            +61.9 / +10.7   +62.5 / +10.5
memory gate enables, setup (SS)    (no gate)       +109.0 or more
memory gate enables, hold (FF)     (no gate)       +124.0 or more
register skew over all levels      51.0            50.7
insertion delay                    493.2           480.3
cluster memories ahead of the mean 42.1            49.4
tail register files ahead          -2.7            9.5
read clock ahead of write clock    (one pin)       3.0 to 6.6
================================== =============== ===============

Sign-off's worst slack of each level in func mode at each corner is given
below, in ps, from the same runs.

============ ======== ======== ======== ======= ======= =======
Level        Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
============ ======== ======== ======== ======= ======= =======
conv_cluster +37.1    +153.9   +198.6   +27.2   +15.4   +8.9
conv_tail    +5.9     +106.1   +154.5   +23.9   +13.5   +7.5
conv_top     +62.5    +184.2   +240.3   +31.0   +19.2   +10.5
revision B   +62.5    +184.8   +239.6   +31.0   +19.2   +10.5
============ ======== ======== ======== ======= ======= =======

The tail's worst setup path is an input port path (m_axi_rdata[13] to its
beat register), timed against the port budget of the constraints.

The gating figures come from the flow's timer on the final layouts with their
extraction, at the slow and the fast corner, over the enables of the 28
memory gates (cluster at least +552.5 ps of setup, tail at least +109.0 ps).

5. Not checked
--------------

The saving rests on the kit's memory views, which charge a full clock-pin
energy on every edge. A compiled memory that draws less with its enable low
would save less, and its figure has to be taken from its own data. Glitch
power, corners other than TT and workloads other than the testbench's were
not analysed. The candidates that were not taken are listed in the
specification, section 12.3; after this change the tail's write-queue
addresses (1,742 hold-mux flops, 2.04 mW) are the tail's largest logic item.
