.. ============================================================================
.. r11_spare_groups.rst : spare cell groups in every level
.. ============================================================================

R11 Spare cell groups in every level
====================================

1. Question
-----------

Release 1.1 carried spare cells only in one island of 84 cells beside the
top's output stage, chosen for revision B's rounding cone. A fault found in a
partition after tapeout could therefore only be mended with new base layers.
Every level now carries groups of spare cells on a grid (specification,
section 8.5), and the base is laid out from its own sources: the tail's pins
come from its committed pin script and the top reads the current partitions'
views.

2. Runs
-------

The first pattern put a group in every grid cell with free rows. At the top
that gave 86 groups, most of them in the channels and seams, where no register
of the top stands. The rule was changed to grid cells that hold a register
after global placement (top: 51 groups, then 55 with the fix below).

The cluster laid out with the first groups failed sign-off's equiv check, and
the project's own equivalence check of the placed cluster failed too::

  FAIL  equiv        5 of 6 items passed, 139 s
        fail registers: 251 of 2780 registers' next states differ from the synthesised netlist
  [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

A spare flop joins the shortest scan chain behind a member. Where that
member's chain hop ran through an inverter that also fed the member's
function, the whole inverter moved behind the spare, and the function read the
spare instead (``spare_flop_11_scan`` drove ``_27273_ A``). A spare now joins
only behind a member whose QN feeds the next scan input or the scan output
straight. The placed cluster then proved equivalent (13 s).

With the tail's pins placed by the pin placer on the new netlist, 716 of its
777 pins moved (tin_* by up to 60 um), although the edges were the same. The
pin order by edge of release 1.1 is kept instead by a pin script generated
from release 1.1's tail floorplan (``flow/conv_tail_pins.tcl``, by
``flow/pin_script.py``), which the floorplan sources.

At the top, the spare check first found a partial-stage register 55.5 um and
then 56.9 um from the nearest group. The grid cells over the 8.1 um top
channel had registers but no free site after global placement, and where a
group was placed there the legalizer moved it out, since the channel belongs
to the partial stages' regions. Such a cell now gets its group placed as if
the standard cells were not there, and a group that stands in a region joins
it. The worst distance at the top fell to 18.6 um.

The top's first sign-off on these layouts (slack and electrical only) then
found one hold end 1.3 ps short at FF and one pin over the slew limit::

  fail hold/func/FF: -0.001332 ns (at least 0), g_part_stage[3].u_part_stage.out_data[33]$_DFF_P_/QN to u_combiner.g_source[3].data_q[33]$_DFF_P_/D
  fail slew/func/SS: 1 pins over; worst _14670_/B3 0.3292 ns (at most 0.32)

The routed repair had reported every pin within its limits and 2.1 ps of
hold. The slew pin is the far end of a 109 um net on the north margin, which
the repair's own extraction put at 300 ps. The top's routed repair now aims at
12 ps of hold (from 2) and keeps 12% of slew in hand, and the next run passed
both checks. The flow's own final report still reads -8.3 ps of hold on a
scan input (``scan_in[21]`` to ``u_registers.status_underrun`` SI), where the
sign-off reads +2.1 ps, since the two count that port's launch from different
mean clock arrivals.

The project's own checks on that layout then failed on flat timing (hold
-0.8 ps at SS on the same scan input) and on the clock tree: the top's
registers spread over 127.5 ps and reached 594.3 ps of insertion, against the
60 ps and 500 ps of specification section 9. The late registers were 136 of
the combiner's source registers, whose gated branches ran along the 3.2 um
strip above the tail, where the placer had strung 55 registers of one source.
Three attempts followed:

======================================= =========================================================
Attempt                                 Result
======================================= =========================================================
layout above                            flow +42.9 / -8.3 ps; flat hold -0.8 ps, skew 127.5 ps,
                                        insertion 594.3 ps
leaves at most 40 um across             flow +63.6 / +12.1 ps; flat hold +6.9 ps, skew 120.7 ps,
                                        insertion 571.2 ps
the same with levels balanced           identical DEF
combiner registers kept out of the      placement stopped: regions close their rows to all
channel and the strip by a region       other cells, 125% of the remaining rows were needed
======================================= =========================================================

The base keeps the leaves of at most 40 um. Its flat timing passes, and the
skew and insertion bars stayed open in the pending list with these figures;
the partitions' means lie within the balance bar of 30 ps of the top's.
Record r13 closes both bars with a balance on routed wires that brings late
groups forward.

3. Check
--------

``checks/spares.py`` (make check-spares, part of make signoff) counts the
spares of each level's final layout by kind, finds the complete groups and
measures the Manhattan distance from every register to the nearest one. On the
layouts of release 1.1 it fails::

  miss: conv_cluster: build/conv_cluster/final.def holds no spare tie cell, so no spare group
  miss: conv_tail: build/conv_tail/final.def holds no spare tie cell, so no spare group
  miss: conv_top: no spare group holds every kind of the plan
  spares: FAIL

4. Figures
----------

The spare check on the base layouts signed off below gave these figures
(build/checks/spares.txt of 2026-12-26 18:00):

============ ====== ====== ======= ========== =========== ===========
Level        Groups Spares Share   Worst (um) Spare flops Chains
                    (ties)                    on chains   checked
============ ====== ====== ======= ========== =========== ===========
conv_cluster 29     377    2.07%   17.6       29 of 29    4 pass
conv_tail    50     650    1.44%   19.0       50 of 50    4 pass
conv_top     55     808    4.76%   18.6       59 of 59    24 pass
============ ====== ====== ======= ========== =========== ===========

The top's count includes revision B's island (84 cells and 9 ties). Sign-off
of the base layouts against release 1.1's:

============ =================== ===================
Level        Release 1.1         Base of release 1.2
============ =================== ===================
conv_cluster +38.3 / +13.4 ps    +51.2 / +11.2 ps
conv_tail    +11.4 / +7.2 ps     +8.6 / +6.9 ps
conv_top     +66.2 / +2.6 ps     +75.2 / +0.9 ps
============ =================== ===================
