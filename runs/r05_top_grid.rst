.. ============================================================================
.. r05_top_grid.rst : static drop of the top's supply grid
.. ============================================================================

R05 Static drop of the top's supply grid
========================================

1. Failure
----------

The first whole sign-off of the routed top passed timing in every mode and corner
and failed the static drop: 1.79% on VDD and 1.75% on VSS at the supply pins of
the east cluster (u_cluster3), against the specification's share of 1.5% for the
top. The grid was M6 straps of 0.288 um and M7 straps of 0.544 um, both 10.8 um
apart, fed at the M7 straps.

2. Tries
--------

The table below lists the grids tried on the same netlist. Each needs a new layout
from the grid stage on, about three minutes.

=====================================  ================================  ==============
Grid                                   Result                            Drop
=====================================  ================================  ==============
M6 0.288 / 10.8 um, M7 10.8 um         routed clean                      1.79% (cluster 3)
M6 and M7 at 5.4 um                    35 router markers at the tail's   not extracted
                                       south pins (y = 126.8 um)
M6 0.576 / 10.8 um, M7 5.4 um          routed clean                      4.62% (tail)
M6 0.288 / 10.8 um, M7 5.4 um          routed clean                      4.62% (tail)
First grid again, same netlist          routed clean                      7.63% (tail)
=====================================  ================================  ==============

3. Cause
--------

The drop check loads each supply pin of a partition at one point, the middle
of that pin's extent, with the partition's whole current, and it takes that
current from the partition's own whole sign-off run on the same GDS. Where no
such run exists, the partition counts as drawing nothing. The 1.79% of the
first run was most likely measured that way, since it equals the cluster's
share in the 7.63% run to the digit.

In the 7.63% run, 68.8 mA of tail current (48.1 mW) entered its four M6 VDD
pins at x = 216.09 um. From there 12.1 mA ran 3.14 um along the 0.288 um pin
to the M7 strap at x = 219.228 um, about 4.1 ohm, so about 50 mV of the 53.4 mV
fell in the tail's own pin metal. The 28-cut via arrays where the M7 straps
cross the pins took about 3.5 mV. The clusters behave in the same way, with
12.5 mV over the 3.27 um from their load point to the nearest M6 strap.

4. Fix
------

Straps one layer up stand on each partition's load line: two M7 pairs across
the tail's M6 pins and one M6 pair across each cluster's M5 pins (the section
on load lines in flow/pdn.tcl). The grid is otherwise the first one. On a
build of the top with the tail views of 22:43 and the cluster views of 22:46,
and each partition's power of its last sign-off set by hand, the drop was:

===========  ===============  ===============
Partition    VDD              VSS
===========  ===============  ===============
u_tail       8.63 mV (1.23%)  8.48 mV (1.21%)
u_cluster0   4.42 mV (0.63%)  3.87 mV (0.55%)
u_cluster1   1.86 mV (0.27%)  1.82 mV (0.26%)
u_cluster2   4.08 mV (0.58%)  4.19 mV (0.60%)
u_cluster3   4.79 mV (0.68%)  4.62 mV (0.66%)
===========  ===============  ===============

The tail draws its current all along its pins, so its real drop is lower
than the check's. The figure at sign-off stands only once both partitions
have passed a whole run on the GDS that the top reads, so the partitions are
signed off first.

5. Merged GDS
-------------

The same build's DRC showed 2,042 M4.W.3 markers near the tail's corner. The
merge emptied the memories inside the partitions, so each partition via on a
memory's M4 supply bar stood alone as a 0.216 x 0.096 um patch. The merge now
draws nested memories as their LEF pins, as each partition's own sign-off
does. With the bars drawn, 128 M4.S.2 markers appeared at the pin columns of
the clusters' memories, whose supply bars begin 0.024 um from the signal pins.
The clusters now read a run-time copy of that LEF with the bars starting
0.072 um past the pins, as the tail's register files already did.
