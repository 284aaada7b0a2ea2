.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

Runs
====

1. Table
--------

The table below lists the runs that decided something, in the order they were
made. Timing is the worst setup slack (WNS, TNS) at the slow corner and the
worst hold slack at the fast corner. Figures marked "est." are the layout
tool's own estimates, and the others come from the sign-off command. Area is
the placed standard-cell area without fill.

======  ============  ===========  ========  =========  ========  =========  ======  ==========  ===============
Run     Level         Stage        WNS (ps)  TNS (ps)   Hold      Overflow   DRC     Area (um2)  Record
======  ============  ===========  ========  =========  ========  =========  ======  ==========  ===============
1       conv_cluster  route        n/a       n/a        n/a       690 edges  n/a     n/a         r01 (90 um)
2       conv_cluster  route        +66 est.  0          +10 est.  27 edges   0       n/a         r01 (100 um)
3       conv_tail     route        +58 est.  0          +9 est.   2 edges    2,268   n/a         r02
4       conv_tail     cts          -12 est.  -61        -37 est.  n/a        n/a     n/a         r03
5       conv_tail     final        +18 est.  0          +8 est.   5 edges    0       n/a         r02, r03
6       conv_cluster  sign-off     +16.8     0          +9.6      n/a        0       2,716       signoff/conv_cluster.txt
======  ============  ===========  ========  =========  ========  =========  ======  ==========  ===============

2. Records
----------

Each record below gives the failure or question, its cause, the fix and the
figures before and after.

=====================================  ===============================================
Record                                 Subject
=====================================  ===============================================
``r01_cluster_channel.rst``            cluster pin channel width
``r02_tail_regfile_pins.rst``          register-file pin access in the tail
``r03_tail_hold.rst``                  hold buffers of the tail
``r04_tail_cmac_rate.rst``             CMAC rate of the tail
=====================================  ===============================================
