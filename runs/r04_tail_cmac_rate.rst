.. ============================================================================
.. r04_tail_cmac_rate.rst : CMAC rate of the tail
.. ============================================================================

R04 CMAC rate of the tail
=========================

1. Failure
----------

The workload run printed ``FIGURE tail_cmac_pct 52`` against the specification's goal
of at least 90. An address trace of the CMAC phase showed one single-beat read per
cycle, alternating between the filter and the delay line. More outstanding reads did
not help (52 with 128 outstanding), and a slower DRAM made it worse (30 at a latency
of 100 cycles).

2. Diagnosis
------------

The filter spectra had a bin pitch of 192 values and the delay line one of 256 slots,
so each bin needed a read burst of its own on each stream. At P = 2 that is two read
addresses for two CMACs, and the address channel carries one address a cycle. The
rate was about Pe/(Pe+1), with Pe the partitions holding data so far.

3. Fix
------

Both spectrum regions became dense, with a bin pitch of P values (the specification's
memory map). A job now reads its channel's filter block and its delay ring each as one
linear run of full bursts. The CMAC takes the delay value of partition p from the
prefetch register file by position, which absorbs the ring's rotation, and multiplies
by zero for partitions not yet written. The model, the vectors and the testbench's
DRAM preload follow the new layout.

4. Result
---------

The table below compares the two designs.

=============================  ======  =======
Figure                         Before  After
=============================  ======  =======
Workload tail_cmac_pct (P=2)   52      99
Tail unit bench, P = 1/2/3     n/a     98-100
Tail unit bench, P = 16        n/a     98
Tail cells at synthesis        28,230  31,517
Register-to-register margin    +91 ps  +93 ps
=============================  ======  =======

TAIL_CMAC_COUNT counts only the 513 x Pe real CMACs, while a job takes P steps per bin,
so in the first 2P blocks after an enable the figure reads about Pe/P of the steady
rate. A P = 187 case with Pe = P was not run; a probe at P = 187 reached Pe = 12 only.
