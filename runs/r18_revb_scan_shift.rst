.. ============================================================================
.. r18_revb_scan_shift.rst : scan shift of revision B
.. ============================================================================

R18 Scan shift of revision B
============================

1. Question
-----------

The scan shift simulation (checks/scan_shift.py, make check-scan) ran on the
final netlists of the cluster, the tail and revision A's top. Revision B's
sign-off compares function with scan_en and scan_mode held at 0 and leaves the
24 scan_out ports out of the comparison, and nothing shifted its chains. Yet
the ECO edits chain flops: the guard and sticky registers take two spare
flops and use their D and QN, whose QN nets also feed the next scan link, and
a register that finds no free spare becomes a new scan flop spliced into a
chain. A broken, reordered or lengthened chain in revision B would have passed
make signoff.

2. Change
---------

checks/scan_shift.py takes the level conv_top_revb: the top module read from
build/eco/conv_top_revb.v with the partitions' final netlists, the same 24
chains, ports and clocks as revision A. check-scan runs it after the three
levels, so make signoff fails where one of revision B's chains breaks.

check-scan-cut runs the same shift on a copy of revision B's netlist in which
checks/cut_chain.py has tied low the scan input of the middle flop of chain 20,
and fails unless the shift check fails.

3. Runs
-------

The table below gives the runs. The chain lengths are those of the check's
report.

=================================== ========== ======================================= ===========
Netlist                             Scan flops Chains 0-15 / 16-19 / 20-22 / 23         Result
=================================== ========== ======================================= ===========
revision B of release 1.3, rebuilt  23,492     697 / 2,176, 2,175, 2,176, 2,175 /       PASS, 183 s
from 464b8a5 (views equal)                     1,175, 1,175, 1,174 / 114
the same, chain 20 cut at flop 588  23,492     chain 20 not traced                     FAIL
revision B of release 1.4           23,674     697 / 2,221, 2,220, 2,220, 2,220 /       PASS, 177 s
                                               1,177, 1,175, 1,174 / 115
the same, chain 20 cut at flop 589  23,674     chain 20 not traced                     FAIL
=================================== ========== ======================================= ===========

The cut netlist of release 1.4 fails with these lines::

  cut_chain: chain 20, flop 589 of 1177 (u_result_queue.match_data[54]$_DFF_P_) has its SI tied low
  problem: scan_in[20] in conv_top: chain reaches nothing after 588 flops
  problem: 1177 of 23674 scan flops are on no chain
  scan conv_top_revb: FAIL
  check-scan-cut: the cut chain failed, as it must

Revision B's chains have the lengths of revision A's, and its 58 remaining
spare flops are all on chains. The two spare flops that the ECO takes as the
guard and sticky registers stay on their chains, so no length changes. In
release 1.4 the hclk chain holds one flop more (the crossing's start_pending),
and chains 20 to 22 differ by up to three flops, since the spare flops added
after routing join the chain of their nearest member.

4. Not checked
--------------

The shift compares each chain's output with its input delayed by the chain's
length, so it finds a cut, a missing or an extra flop and an odd number of
added inversions, but not two flops of one chain that swap places. The
project has no test patterns whose order depends on that. The simulation
runs at zero delay on Liberty function models, and shift timing is left to
sign-off's shift mode.
