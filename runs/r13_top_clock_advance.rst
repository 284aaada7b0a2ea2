.. ============================================================================
.. r13_top_clock_advance.rst : late branches of the top's clock tree
.. ============================================================================

r13: late branches of the top's clock tree
==========================================

1. Question
-----------

Record r11 left the clock tree check open on the base with spares: the top's
registers spread over 120.7 ps and reached 571.2 ps of insertion, against the
60 ps and 500 ps of specification section 9. Can the top's tree meet both bars
without moving the floorplan?

2. Cause
--------

The clock paths of the late registers were read on the base top's final
database at SS with its extracted wires. The late groups were:

- the gated branches of combiner sources 1 and 2, 136 registers strung along
  the 3.2 um strip above the tail. Behind the clock gate of source 1 a
  BUFx12f drove six leaves over 113 um of the strip, whose inputs saw 164 ps
  of slew, and the gate itself hung behind a BUFx4 of its own (63 ps);
- the free leaves on the strip and at the C1/C2 seam under the same branch
  of the tree, 60 to 90 ps late;
- two leaves of partial stage 0, whose registers stand in the channel while
  their leaf buffers had been legalized 50 um away, in the west column and on
  the strip: clock buffers join no region, and the channel's rows belong to
  the partial stages' regions.

The placement estimates of the tree stage put these leaves nearly on time,
and the routed wires on the strip made them up to 85 ps later. The balance
can only add delay, and at the tree stage it had even delayed three leaves of
source 2 by about 70 ps each.

3. Attempts
-----------

Each attempt was laid out from the floorplan in a scratch build at 8 threads
and judged by the top's register latencies in its final database (SS,
extracted wires, midpoint of early and late arrival as the check takes it).
The top's registers are measured alone here; the partitions' registers lie
from 450.7 to 495.4 ps in the flat run of record r11.

====================================================== =========================================
Attempt                                                Result (top registers, flow's final report)
====================================================== =========================================
combiner sources 0 to 3 in their partial stages'       setup -228.2 ps: global route overflowed
regions (the regions were 6% full)                     at the strip and the channel (18,089
                                                       tracks against 6,074), and a result
                                                       queue path ran through ten inverters
late groups joined to the earliest free tree net by    at the tree stage 60 leaves joined a few
an estimate of 1 ps for every 2 um                     nets and made them late in turn; on
                                                       routed wires only, groups spread from
                                                       384 to 872 ps and setup fell to
                                                       -123.6 ps
tree buffers above late groups taken out, on routed    max 537.1 ps: the two channel leaves of
wires only                                             partial stage 0 had no buffer of their
                                                       own to lose
the same, with clock buffers joining the region of     max 559.8 ps: the combiner's gated
their loads and the delay balance's dead band at       branches had no buffer of their own
18 ps                                                  above the gate
the same, with gates joined to an earlier net within   max 566.3 ps: no such net within 30 um
30 um                                                  on the strip
gates and leaves joining the net one level up          max 526.1 ps, +63.4 / +12.1 ps
the same, a move taken where the largest error of the  max 510.9 ps, +80.9 / +12.2 ps
groups it shifts shrinks, 25 ps of overshoot allowed
the same, and late leaf buffers one size larger        max 490.0 ps, mean 472.8 ps, no top
                                                       register over 500 ps, +59.6 / +12.2 ps
====================================================== =========================================

4. Change
---------

The flow keeps the last attempt (``flow/clock_balance.tcl``, settings in
``flow/conv_top.cfg.tcl``):

- Clock buffers whose loads all lie in one region join it, after the tree,
  after each balance round and after repair (``join_clock_regions`` in
  ``flow/setup.tcl``). The clusters and the tail have no region, and their
  layouts were rebuilt identical by DEF checksum.
- The delay balance leaves a group alone unless it comes more than 18 ps
  early: a BUFx4 ahead of a leaf adds about 36 ps, so a group less early
  would end further from the target.
- On routed wires, passes that bring late groups forward alternate with
  passes that delay early ones, seven passes and two more that only delay.
  A group more than 10 ps late is brought forward by taking out a tree buffer
  above it that drives only tree buffers and clock gates, by joining its gate
  or leaf to the net one level up, or by a leaf buffer one size larger.

5. Result
---------

The build of this change at the default 4 threads made the same moves as the
scratch build at 8 and the same final report (+59.6 / +12.2 ps). At the tree
stage 19 clock buffers joined the partial stages' regions and the balance
added 66 buffers (177 before). On routed wires it took out six tree buffers,
joined two clock gates and seven leaves to the net one level up, gave 36
leaves a larger buffer (45 steps) and added 105 delay buffers.

The project's flat timing run of 2026-12-27 00:58 on the layouts with the
idle status (the release layouts) passed (+24.0 / +6.9 ps), and the clock
tree check passed:

============ ====== ===== ===== ===== ====== ===================
Level        Sinks  Min   Mean  Max   Spread Mean against the top
============ ====== ===== ===== ===== ====== ===================
top          3,527  442.1 461.7 480.4 38.3   0.0
C0 to C3     2,787  447.8 466.8 483.3 35.5   +5.1 to +15.0
             each   to    to    to
                    457.7 476.7 493.2
tail         8,700  449.4 459.1 471.5 22.1   -2.6
all          23,375 442.1 465.9 493.2 51.0
============ ====== ===== ===== ===== ====== ===================

Skew 51.0 ps against 60 ps and insertion 493.2 ps against 500 ps; the top's
own registers now spread over 38.3 ps (114.6 ps before). The clock tree row
of the pending list is removed. The top's whole sign-off run of 01:02 on the
same layout passed 30 checks with +59.4 / +10.7 ps and failed ``levels``
alone: the partitions' GDS files were written anew by the rebuild, and no run
of their own had judged them. The whole runs with ``--record`` of the four
levels from 01:53 then passed in order: the cluster (29 checks), the tail (30),
the top (31, +59.4 / +10.7 ps, levels and frozen among them) and revision B
(31, +61.8 / +10.7 ps). A clean clone of the commit with an empty build folder
laid out all seven layouts identical to these by DEF checksum, and the
release run (``make signoff SIGNOFF_FLAGS=--release``) on a clean clone of
the commit that holds these runs' record, c85f2b0, exited 0 at 04:31 with all
four levels and every own check passing.

The insertion bar holds with 6.8 ps to spare, at the cluster C2's latest
registers. The method judges its moves on the timer's delays of the routed
tree and does not foresee the wire that a move adds; the passes that follow
measure again.
