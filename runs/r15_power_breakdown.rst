.. ============================================================================
.. r15_power_breakdown.rst : where the power of release 1.2 goes
.. ============================================================================

R15 Where the power of release 1.2 goes
=======================================

1. Question
-----------

Sign-off gives each level of release 1.2 a single power figure at TT on its
simulated workload: 22.88 mW for a cluster, 50.96 mW for the tail and
147.09 mW for the chip. This record splits those figures by RTL unit and by
cell class, so that a saving can be aimed at the right place. Nothing in the
design was changed.

2. Run
------

``tools/power_breakdown.py`` reads the power check's per-instance table
(``power/instances.tsv``) and, where given, the level's routed netlist, the
activity the power was computed with, and the Liberty files that the check's
``power.tcl`` lists. The inputs are the copies in ``build/power-1.2/`` of the
whole sign-off runs of 2026-12-27 (cluster 01:53, tail 06:16, top 06:37). The
layouts are those of the release run of a1c43a7, whose seven DEFs equal those
of these whole runs by checksum (Launeddas-CONV convolution engine, Status).
That was not checked again here. The release run's power_mw values (22.879,
50.956 and 147.09 mW) are the same as these runs'. The cluster ran on
test=workload, and the tail and top on test=workload,tail_idle. The cluster
was run as follows, and the other levels the same way with their own fixed
figures::

  python3 tools/power_breakdown.py build/power-1.2/conv_cluster/power/instances.tsv \
    --netlist build/power-1.2/conv_cluster/final.v --activity build/power-1.2/conv_cluster/activity.tcl \
    --report build/power-1.2/conv_cluster/report.json --fixed fakeram_256x128=2.0

The outputs are ``runs/power/release-1.2/conv_cluster.txt``, ``conv_tail.txt``
and ``conv_top.txt``. Clock tree cells are traced back from every clock pin
through buffers, inverters and clock gates. The flow names them ``clkbuf_*``
(tree builder), ``memory_clock*`` (``flow/cts.tcl``) and ``clock_balance*``
and ``clock_split*`` (``flow/clock_balance.tcl``), and the trace found no
other tree cell. Cells without a hierarchical name are assigned to the unit
that most of their loads belong to. A register's clock-pin power is its
Liberty internal energy on CLK at 30 ps, weighted by the static probabilities
of the pins named in each ``when`` condition and multiplied by the CLK toggle
rate. On the flops whose other pins never toggle, this estimate comes out
0.1% to 0.4% below the power check's own figure (cluster 32.15 against
32.20 uW). A hold-mux flop is one whose D input comes, through buffers and
inverters only, from a cell that also takes the flop's own output.

The tool fails on bad input. A copy of the cluster's table in which the
macro's line had lost its last column stopped it with exit code 1::

  power_breakdown: broken.tsv:40144: 5 columns, expected 6: u_coef_even.u_macro fakeram_256x128 0.0026460904628038406 ...

A missing file, a missing column, a broken activity line and a broken netlist
line each gave exit code 1 with the file and line in the message.

3. Sign-off figures
-------------------

The report.json files of the three runs give the figures below (mW).

============ ======== ======== ========= ======= ====== ========== ============= ======
Level        power_mw internal switching leakage clock  sequential combinational macro
============ ======== ======== ========= ======= ====== ========== ============= ======
conv_cluster 22.879   13.185   1.144     0.550   1.293  1.858      0.592         19.137
conv_tail    50.956   40.311   2.612     0.834   4.027  7.028      0.191         39.710
conv_top     147.088  3.391    1.201     0.023   2.159  2.348      0.109         142.473
============ ======== ======== ========= ======= ====== ========== ============= ======

Each power_mw equals the sum of the level's ``instances.tsv`` plus the fixed
figures, to within 1 nW. For the cluster that is 14.879 + 4 x 2.0, for the
tail 43.756 + 6 x 1.2, and for the top 4.615 + 4 x 22.879 + 50.956. So the
top's own part is 4.615 mW. Internal, switching and leakage are the table's
sums without the fixed figures. The macro figure is the macro rows plus the
fixed figures, and at the top it is the five partitions, whose rows in the
table are zero. Clock equals the tree buffers plus the clock gates, and
sequential equals the flops.

4. Memories
-----------

Both memory models, ``macro0.lib`` and ``macro1.lib`` of the power check,
charge 1.345 pJ on each rise and each fall of a clock pin, with no ``when``
condition. The enables, address and data pins cost 0.013 pJ per transition
and leakage is 128.9 uW. At 1.966 x 10^9 clock edges per second each clock pin
therefore draws 2.644 mW, whether or not the memory is enabled. A
fakeram_256x128 has one clock pin (clk) and a fakeregfile_128x64 has two
(rclk, wclk). The enables are seldom high, as the table below shows (static
probability from ``activity.tcl``).

======================== ========== ===================== ======= ======= ========
Memories                 Clock pins Enable high           Liberty Fixed   Share of
                                    (fraction of cycles)  mW each mW each the level
======================== ========== ===================== ======= ======= ========
cluster coef (2)         clk        ce_in 0.067           2.785   2.0     41.8%
cluster hist (2)         clk        ce_in 0.126           2.784   2.0     41.8%
tail a prefetch (2)      rclk, wclk ren_in, wen_in 0.015  5.418   1.2     26.0%
tail write staging (2)   rclk, wclk ren_in, wen_in 0.015  5.419   1.2     26.0%
tail b prefetch (2)      rclk, wclk ren_in, wen_in 0.007  5.418   1.2     26.0%
======================== ========== ===================== ======= ======= ========

The memories take 19.137 mW of a cluster (83.6%: 48.7% from Liberty, 35.0%
from the fixed figure) and 39.710 mW of the tail (77.9%: 63.8% and 14.1%).
Over the chip they take 116.26 mW (79.0%). Of that, 74.04 mW (50.3%) is the
clock-pin energy of the two models and 39.2 mW (26.7%) is the fixed figures.

5. Clock network and flops
--------------------------

The clock network below is the tree's buffers and inverters, whose switching
power includes the clock nets, plus the clock gates and the estimated
clock-pin power of the registers. The memories' clock pins are counted in
section 4.

============ ===== ===== ====== ======= ======== ========== ====== ===== =========
Level        Tree  Gates Levels Tree mW Gates mW Register   Total  Share Registers
             cells                               pins mW    mW
============ ===== ===== ====== ======= ======== ========== ====== ===== =========
conv_cluster 205   20    7-9    1.272   0.022    1.689      2.982  13.0% 2,787
conv_tail    381   61    7-8    3.978   0.049    6.967      10.994 21.6% 8,700
conv_top     483   37    8-14   2.129   0.029    2.289      4.448  3.0%  3,643
============ ===== ===== ====== ======= ======== ========== ====== ===== =========

At the top, clk drives 3,527 registers and the five partitions' clock pins
through 472 tree cells and 37 gates in 8 to 14 levels. hclk drives 116
registers through 11 buffers in 3 levels. The chip's clock networks total
27.37 mW (18.6%). The top's network is 96% of its own 4.615 mW.

The flops and hold-mux flops of each level are given below. All hold-mux
flops except 46 in each cluster and 2 in the tail are clocked on every cycle
of their clock, and nearly all their power is clock pin. The mux is most
often an AO32 (70% of them over the chip).

============ ===== ======== ============== ======== ================
Level        Flops Flops mW Hold-mux flops mW       Clock pins of
                                                    these, mW
============ ===== ======== ============== ======== ================
conv_cluster 2,787 1.858    1,182          1.327    1.316
conv_tail    8,700 7.028    5,195          6.116    6.094
conv_top     3,643 2.348    682            0.729    0.720
============ ===== ======== ============== ======== ================

Over the chip there are 10,605 hold-mux flops using 12.15 mW (8.3%). The
flops behind gates are cheap by contrast. The tail's sample staging (1,152
flops behind 48 gates) uses 0.003 mW, and the top's result-queue entries
(1,296 flops behind 32 gates) use 0.026 mW.

6. Units and arrays
-------------------

The units and arrays of most interest are given below. Units include the
unnamed logic assigned to them, and arrays count their flops only.

========================================= ======== ======= ================
Item                                      Flops    mW      Share of level
========================================= ======== ======= ================
tail sample beat queue (u_input)          260      0.304   0.6%
tail write queue addresses (64 x 27)      1,742    2.034   4.0%
tail job queue (u_sequencer, 16 x 34)     570      0.677   1.3%
tail scaled-spectrum queue                520      0.610   1.2%
tail pending tout queue                   208      0.245   0.5%
tail channel tables                       512      0.612   1.2%
tail CMAC (u_cmac unit)                   1,352    0.437   0.9%
cluster window (u_window unit)            408      0.292   1.3%
cluster queue (u_queue unit)              925      1.079   4.7%
cluster pass queue (16 x 43)              688      0.796   3.5%
cluster lanes (four g_lane units)         956      0.668   2.9%
cluster memories                          0        19.137  83.6%
top result queue (u_result_queue unit)    1,661    0.541   0.37% (11.7% of own)
top combiner (u_combiner unit)            415      0.133   0.09% (2.9% of own)
top clock tree buffers                    0        2.129   1.45% (46.1% of own)
========================================= ======== ======= ================

1,110 of the CMAC's 1,352 flops sit behind its six gates, and all of them
together use 0.329 mW. Nearly all flops of the tail's queues hold through a mux and are
clocked on every cycle (1,741 of the write queue's 1,742, 554 of the job
queue's 570), and so are all 688 of the cluster's pass queue. The pass queue
is three quarters of each cluster's queue power.

7. Candidates
-------------

The figures suggest the changes below. None has been decided or tried, and
the savings are estimates from the same runs.

=== ============================================================= ======================= ===========
No. Change                                                        Saving per level (mW)   Chip (mW)
=== ============================================================= ======================= ===========
1   a clock gate on each memory clock pin, enabled by ce_in       cluster 9.56,           69.57
    (clk), ren_in (rclk) or wen_in (wclk)                         tail 31.35
2   row clock gates on the flop queues and tables, as in the      cluster up to 0.92,     up to 8.61
    tail's sample staging                                         tail up to 4.88,
                                                                  top up to 0.05
3   shared gates for the other hold-mux registers                 cluster up to 0.39,     up to 3.45
                                                                  tail up to 1.22,
                                                                  top up to 0.67
4   a balance of the top's tree without its 171 delay buffers     top up to 0.28          up to 0.28
=== ============================================================= ======================= ===========

Candidate 1 is the clock-pin power times the fraction of cycles with the
enable low. It depends entirely on the fake models' unconditional clock
energy. A memory whose own model charges the clock only on enabled cycles
would show most of this saving without any change, so the model has to be
settled before a gate is added. A gate would also put a delay in front of
the clusters' memory clock pins, which are tapped about 42 ps early. The
upper bounds in 2 and 3 are the clock-pin power of the hold-mux flops clocked
on every cycle. A gate costs about 0.8 to 1.1 uW (the mean of the gates in
place), and the write queue's 64 rows would need 64 gates. Candidate 2's
largest parts are the write queue (2.03), job queue (0.66), scaled-spectrum
queue (0.61), channel tables (0.47) and the cluster's pass queue (0.79 each).

8. Not analysed
---------------

The fixed figures of 2.0 mW per fakeram_256x128 and 1.2 mW per
fakeregfile_128x64 (39.2 mW of the chip) come from the levels' limits, which
do not say what they cover. Whether they count the same clock energy as the
Liberty models could not be determined. Glitch power is left out, because
the activity comes from a run without cell delays. Only TT and the
sign-off's workload were run. Revision B (``conv_top_revb``) was not
analysed. The assignment of unnamed cells to units is a heuristic and has
not been checked against synthesis. The clock-pin estimate uses a single
slew. No saving was tried in RTL or layout.
