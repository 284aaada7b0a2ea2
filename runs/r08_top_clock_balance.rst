.. ============================================================================
.. r08_top_clock_balance.rst : balance of the top's clock tree
.. ============================================================================

R08 Balance of the top's clock tree
===================================

1. Failure
----------

On the final top of the earlier outline the own clock-tree check failed. Over
all registers the skew was 88.7 ps, the top's own registers spread over
76.3 ps (402.1 to 478.4 ps), and the clusters' registers came 34 to 42 ps
after the top's.

2. Cause
--------

The tree of the top was read on the routed database. The clock port drives
one BUFx12f at the pin, a 120 um trunk rises through the C1/C2 seam to a
second BUFx12f at (215.4, 113.4) um, and four or five levels fan out along the
top channel. Each partition's pin hangs on a leaf of its own, about 250 ps
after the port. The tree builder balances a partition by the latest register
of its timing view (max_clock_tree_path, 240 ps and more for a cluster), so
the partitions' pins line up with the top's latest leaves, while the top's
gated and free branches spread over 90 ps on placement estimates. The top's
mean came out about 40 ps early.

Three further causes showed in the trials below. Registers of the combiner and
a result queue entry were placed in the 4 um seams between the clusters, on
gated branches 50 to 70 ps late. Placement estimates put single leaves up to
30 ps off their routed arrival. And the flat check measures the midpoint of
early and late arrival, which the first trials mixed with late figures.

3. Fix
------

flow/clock_balance.tcl measures every leaf of the top and each partition (pin
arrival plus the mean register latency that the partition's views give), and
puts a buffer ahead of the driver of each group that comes early against the
partitions' mean, one a round. It runs after the tree on placement estimates,
and again after detailed routing on extracted wires, where the new buffers'
nets are routed incrementally. Soft blockages keep placement out of the seams.

4. Trials
---------

The table below gives the flat check's figures at the slow corner for each
trial. Skew is over all registers, and balance is each partition's mean
against the top's.

===  =====================================================  ========  ======================  =========  ==========
No.  Trial                                                  Skew      Balance                 Insertion  Flat setup
===  =====================================================  ========  ======================  =========  ==========
0    earlier outline, tree builder alone                    88.7 ps   +34.3 to +41.5 ps       482.7 ps   +30.2 ps
1    balance after the tree, late latencies mixed with mid  78.9 ps   up to +42.4 ps          491.3 ps   +30.2 ps
2    balance to the 97th percentile of the leaves           64.2 ps   -16.7 to +6.0 ps        506.5 ps   +30.2 ps
3    seams blocked, target the partitions' mean             91.4 ps   -29.6 to +17.6 ps       523.0 ps   -99.1 ps
4    second balance on extracted wires, target re-taken     64.7 ps   -28.7 to +10.6 ps       564.9 ps   -20.3 ps
5    target fixed a stage, midpoint latencies from views    48.9 ps   -19.6 to +2.5 ps        480.9 ps   +30.2 ps
===  =====================================================  ========  ======================  =========  ==========

In trial 4 the target rose with each round, since the delays on the
partitions' pins raised their mean, and the partitions ended 39 ps apart.
Trial 3 broke flat setup on a scan hop from the output stage to a combiner
register, 1.49 ns long in functional timing, which the layout times as a
five-cycle shift path. The worst path of trial 4 was not read. Trial 5 passes the check: 194 groups, 67 buffers
after the tree and 88 after routing. Its top routed with no marker, setup
+54.7 ps and hold +2.4 ps on the flow's final report.

The all-corner flat run of trial 5 (check-flat-timing, 06:00 to 06:07 on
2026-12-26) gave setup +30.2 ps and hold +3.2 ps at FF, every net annotated.
The bars of 30 ps and 60 ps follow from the port budgets (specification,
section 9). The insertion bar of 500 ps is the team's and was not derived.

5. Clock slew
-------------

The top's sign-off run of trial 5 (06:35 on 2026-12-26) passed every check
but clocks:

::

    FAIL  clocks       14 of 16 items passed, 299 s
            fail slew/func/TT: 61.079 ps (at most 60), u_combiner.g_source[4].data_q[17]$_DFF_P_/CLK; 1 of 3588 pins over

That register hangs on a BUFx12f leaf with eight registers and 173 um of wire
in the north margin (64.7 ps at SS). Holding the tree builder to 55 ps at
the sinks instead rebuilt the whole tree and spread the top's registers over
68.4 ps (skew 88.5 ps over all registers), so that was dropped. After the
balance on extracted wires, a leaf whose registers exceed 58 ps at SS now
gets a second driver of its kind beside its farther half. The one leaf split
so brought that pin to 48.1 ps at SS, and the flat check then gave a skew of
51.5 ps, partitions -19.6 to +2.5 ps from the top's mean and an insertion of
483.5 ps. The next sign-off run (07:08) passed.
