.. ============================================================================
.. r06_cluster_south_channel.rst : routing channel under the cluster's SRAMs
.. ============================================================================

R06 Routing channel under the cluster's SRAMs
=============================================

1. Failure
----------

The cluster rebuilt with the functional scan-port budgets (same RTL, new SDC,
so a new netlist) ended at -45.0 ps setup by the flow's final report, with 22
pins over their slew or load limits. The global route had estimated -290.7 ps
after repair. The routed repair's three rounds were each undone, and its
rerouting of the one late net that went round brought an open net.

2. Cause
--------

The four SRAMs stood on the core's south edge (y = 0.576 um) and blocked M1
to M4 over their whole height, so the two channels between them (history
pair to the west, coefficient pair to the east) met only in the north band.
The window's lane_sample registers were placed at the foot of the history
channel and drive the MAC lanes at the foot of the coefficient channel, about
38 um east. Their nets could cross only through the die's edge strip below
the SRAMs (global route: 134% of what detailed routing can fill at
(35.3, 0.0) um) or round the north band, about 180 um. The worst routed path
(lane_sample[46] to half_product[72]) had 46 fF on the register's output.

3. Fix
------

The SRAM pairs stand 4.32 um (16 rows) above the south edge (macro_lift in the
cluster's settings), which leaves a routing channel with rows under them. The
die and the channels are unchanged. The same netlist then routed as below.

==========================  ===================  ===================
Figure                      SRAMs on the edge    SRAMs lifted
==========================  ===================  ===================
Global route setup (est.)   -290.7 ps            +22.2 ps
Final setup / hold (est.)   -45.0 / +8.2 ps      +29.8 / +3.3 ps
Pins over limits (routed)   22                   0
Tightest gcells             134%, 4.0% > 100%    115%, 2.9% > 100%
==========================  ===================  ===================

Sign-off then read -0.9 ps hold at SS on an input port (smp_in_data[22]),
where the flow had aimed for +2 ps, so the cluster's routed hold margin is
8 ps. The whole sign-off of that layout passed (runs/signoff/conv_cluster.txt):
setup +38.3 ps, hold +13.4 ps.
