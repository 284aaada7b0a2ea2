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

3. Diagnosis so far
-------------------

The drop is measured at the partitions' supply pins, so it is the top's own share.
The first grid, rebuilt on the netlist with the top's tied AXI fields, gave 7.63%
at the tail where it had given 1.79% at the east cluster, so the grid's strap
sizes are not what moved the figure. The joins between the top's straps and the
tail's M6 supply pins, and the tail power that the check takes from the tail's
own run, were not inspected. The cause is not settled, and a grid that meets
1.5% was not found in this pass.
