.. ============================================================================
.. r01_cluster_channel.rst : cluster pin channel width
.. ============================================================================

R01 Cluster pin channel width
=============================

1. Cause
--------

The cluster was first floorplanned at the planned 90 x 118 um, with its four SRAMs in
two facing pairs along the south edge and 10.8 um channels between the facing pins.
Every SRAM pin leaves northward on M3 and M5 only, and global routing found 484 nets
that had to cross a channel edge with 412 tracks (GRT-1285), with overflow on 690
gcell edges.

2. Fix
------

The cluster was widened to 100.008 um, which gives 15.77 um channels. The pairs and
their orientation are unchanged. The top grows by 40 um, so its aspect ratio moves
from the planned 2.5:1 toward 2.6:1.

3. Result
---------

The table below compares the two runs (the router's estimates at the slow corner).

=====================  ==============  ===============
Figure                 90 um wide      100 um wide
=====================  ==============  ===============
Channel width          10.8 um         15.77 um
Global-route overflow  690 edges       27 edges
Router violations      not reached     0
Placed WNS             not recorded    +47.9 ps
=====================  ==============  ===============

The 27 edges of overflow were later read again against the raw track count: all of
them lie in the south pin channel and have free raw tracks, and detailed routing is
clean.
