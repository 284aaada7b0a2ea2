.. ============================================================================
.. r19_top_clock_slew_balance.rst : clock slew repair inside the top's balance
.. ============================================================================

R19 Clock slew repair inside the top's routed balance
=====================================================

1. Failure
----------

The layouts of commit 9749271 (record r17) met every sign-off check, but the
project's clock tree check read 117.7 ps of skew over all clk registers
against the 60 ps of specification section 9, with insertion 498.9 ps. The
top's own registers spread from 381.2 to 498.9 ps at SS.

2. Cause
--------

The route stage ran nine balance passes on extracted wires and then repaired
clock slew. The advance moves of the balance had taken out tree buffers below
the clock gate of u_combiner.g_source[1], so that gate drove its leaves over
some 222 um. The slew repair after the passes made the gate an ICGx5 and split
its net. Its branch then came about 75 ps before the top's mean, and no
balance pass followed to delay it.

3. Change
---------

Each balance pass on routed wires (flow/route.tcl) now starts with the slew
repair: leaves over the clock slew limit are split, and a tree buffer whose
input is over the buffer slew limit gets a larger driver, or half of its
net's loads a new one. The balance then measures the tree as it is sized.
The passes end with one in which neither the repair nor the balance changes
the tree, where that pass may bring groups forward or none after it may, at
most 14 passes.

A first run with only that change (trial t31) did not settle. The advance
moves took the repair's split buffer on the gate's net out again in the next
pass, the repair split the net again, and so on through pass 7:

==========================  =========  ===========  ===========  ==========
Run                         Skew (ps)  Insertion    Group means  Passes
                                       (ps)         (ps)
==========================  =========  ===========  ===========  ==========
r17 layout (9749271)        117.7      498.9        451.8-506.4  9 + repair
t31: repair in each pass    128.1      565.6        452.2-575.6  9
t31b: and the guard below   53.8       488.4        451.8-491.0  10
==========================  =========  ===========  ===========  ==========

The figures of the first two columns come from the clock tree check on flat
timing (checks/clock_tree.py on func_slow_clock.tsv); the group means are
those of the route stage's last balance round.

So the route stage keeps the names of the nets that the slew repair changed,
and the advance moves of flow/clock_balance.tcl put no loads on them: a tree
buffer whose input net is one of them is not taken out, and no pin joins one
of them from below. In t31b the gate was made an ICGx5 in pass 1 and its net
kept its buffers, so no net needed a split. The balance added 49 delay
buffers (38 in pass 1) and took buffers out in passes 0, 2, 4 and 6.

Nothing else changed: the RTL, the constraints and the settings apart from
two comments are those of release 1.4. The cluster and tail layouts rebuilt
with the new flow are equal to the signed-off ones (final.def sha256).

4. Result
---------

On the t31b layout, which is the top of release 1.4 from commit c8091a4:

* Clock tree check: PASS, skew 53.8 ps, insertion 488.4 ps, partitions +1.3
  to +17.7 ps after the top's mean; at FF skew 55.9 ps.
* Flat timing: func setup +30.5 ps (SS), hold +8.3 ps (FF); shift passes.
* signoff --only slack,electrical: setup +55.3 ps, hold +7.3 ps, electrical
  13 of 13.
* Revision B made again by make eco: 77 cells added, 75 of them spares, 51
  removed, 0 moved; the frozen list is unchanged.

5. Sign-off
-----------

The top's whole run with ``--record`` on this layout passed every check but
levels, which failed since the partitions' GDS files had been written again
by the rebuild of their layouts::

  fail conv_cluster: no run of its own has judged this GDS; see 'signoff help levels'

A first release run with ``SIGNOFF_FLAGS="--release --record"`` built every
level and revision B (DEFs equal to these layouts) and then stopped at each
sign-off, since sign-off records figures only in runs of their own::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its own checks passed apart from the IR share, which found no sign-off
reports. The release run with ``SIGNOFF_FLAGS=--release`` is rows 129 to 133 of
the run table.
