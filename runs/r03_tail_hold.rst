.. ============================================================================
.. r03_tail_hold.rst : hold buffers of the tail
.. ============================================================================

R03 Hold buffers of the tail
============================

1. Failure
----------

Hold repair after the tail's clock tree inserted 4,688 buffers, packed the rows next
to the register files and left setup at -12.2 ps and hold at -36.7 ps (worst path
from the sequencer's spectrum register into the write-staging register file).

2. Diagnosis
------------

Each register-file clock pin loads 25 fF. Hung straight on a tree net (four pins,
100 fF) they made that branch about 200 ps late, 497 ps against a mean of 289 ps, so
flops behind it missed hold everywhere. At placement, all but 12 of the 480
register-file inputs met their 50 ps hold with 6 ps to spare, and setup into them had
at least 130 ps of slack, so the early clock that the SRAMs need buys nothing here.

3. Fix
------

The tail's register files stay on the tree as ordinary sinks, balanced to within
8 ps of the mean arrival. The cluster keeps its SRAMs 50 ps early, now through one
strong buffer for each SRAM, tapped where the measured arrival fits.

4. Result
---------

The table below compares the runs (the router's estimates).

=====================  =======  =================
Figure                 Before   After
=====================  =======  =================
Hold buffers at CTS    4,688    1,061
Setup after CTS        -12.2    -5.7 ps
Setup after routing    n/a      +18.5 ps
Hold after routing     n/a      +7.7 ps
=====================  =======  =================

The remaining buffers sit mostly on input ports and scan hops. Reordering the chains by
clock leaf after the tree would cut the second group, and was not tried.
