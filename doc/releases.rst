.. ============================================================================
.. releases.rst : release history of the convolution engine
.. ============================================================================

#################################
Convolution Engine Releases
#################################

The convolution engine is a 16-channel low-latency convolution engine in ASAP7
at 983.04 MHz. The first 512 taps of each channel run in direct form in four
FIR cluster partitions (conv_cluster, 128 taps and four 256x128 SRAMs each).
The tail, up to one second, runs as uniformly partitioned frequency-domain
convolution in the tail partition (conv_tail, six 128x64 register files, an
AXI4 master to DRAM and the chip's FFT engine). The top level (conv_top) sums
the partials with the tail sample, shifts and saturates to 24 bits, and gives
every result exactly 800 cycles after its sample. Revision A truncates the
shifted sum. Revision B (conv_top_revb) rounds half to even and is made as a
scripted ECO on revision A's routed database.

Each release is a commit of the repository. Its release run is
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of that commit with
an empty ``build/``, which lays out every level and revision B, runs the
release sign-off of all four levels and then the project's own checks. The
releases are listed below.

+---------+---------+----------------------------+------------------------------------+---------+
| Release | Commit  | Release run                | Main change                        | Section |
+=========+=========+============================+====================================+=========+
| 1.0     | b8264f4 | 2026-12-26, exit 0         | design and revision B signed off   | 1       |
+---------+---------+----------------------------+------------------------------------+---------+
| 1.1     | 74b1e68 | 2026-12-26, 14:08 to 15:25 | overload guard in the tail         | 2       |
+---------+---------+----------------------------+------------------------------------+---------+
| 1.2     | a1c43a7 | 2026-12-27, 07:52 to 09:52 | spare cells in every level,        | 3       |
|         |         |                            | STATUS.tail_idle as a metal-only   |         |
|         |         |                            | ECO                                |         |
+---------+---------+----------------------------+------------------------------------+---------+
| 1.3     | e3d2549 | 2026-12-27, 14:04 to 15:31 | memory clock gates (power 147.09   | 4       |
|         |         |                            | to 75.50 mW), idle status in the   |         |
|         |         |                            | RTL                                |         |
+---------+---------+----------------------------+------------------------------------+---------+
| 1.4     | 75b6160 | 2026-12-28, 16:13 to 17:37 | four port faults mended, clock     | 5       |
|         |         |                            | slew repair inside the top's       |         |
|         |         |                            | balance                            |         |
+---------+---------+----------------------------+------------------------------------+---------+

================
1. Release 1.0
================

Release 1.0 is commit ``b8264f4``. Its design was signed off in the whole runs
of 05:58 to 07:41 on 2026-12-26, on the RTL of commit ``16b9aa7`` with revision
B as the patch in ``eco/`` and the flow of commit ``31f1b8e``. Later commits
change documents and tidy the route, floorplan and clock-balance scripts, the
tail unit bench and a Murphi model without changing a result. A rebuild of
every level and revision B with them gave DEFs identical by checksum, the tail
unit bench passed all 19 runs and the Murphi models found no error.

1.1 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of ``b8264f4``
with an empty ``build/`` on 2026-12-26 and exited 0. It laid out every level
and revision B, ran the release sign-off of all four and then the project's
own checks. Log excerpts are in ``runs/signoff/release/`` as of commit
``d5fc012``. The release sign-off gave the verdicts below.

+---------------+---------------------------------------------+------------------+---------+
| Level         | Verdict (release)                           | Setup / hold     | Written |
+===============+=============================================+==================+=========+
| conv_cluster  | SIGNOFF PASS, 28 checks                     | +38.3 / +13.4 ps | 08:04   |
+---------------+---------------------------------------------+------------------+---------+
| conv_tail     | SIGNOFF PASS, 28 checks                     | +18.0 / +7.5 ps  | 08:15   |
+---------------+---------------------------------------------+------------------+---------+
| conv_top      | SIGNOFF PASS, 29 checks, levels among them  | +49.9 / +2.6 ps  | 08:28   |
+---------------+---------------------------------------------+------------------+---------+
| conv_top_revb | SIGNOFF PASS, 30 checks, frozen among them  | +49.6 / +2.6 ps  | 08:42   |
+---------------+---------------------------------------------+------------------+---------+

Each release run compared its figures with ``runs/signoff.csv`` and found them
within the record's bounds. The figures are the same as those of the whole
runs, since the clean layouts are identical to the signed-off ones (DEF
checksums of all four compared). The own checks of the same run passed: scan
shift, X after reset, flat timing (setup +30.2 ps, hold +3.2 ps), targets
(clock-tree skew 51.5 ps) and floorplan (2.51:1, 53.9%).

To rebuild release 1.0, clone the repository, check out commit ``b8264f4``,
link or create an empty ``build/`` and run
``make signoff SIGNOFF_FLAGS=--release``.

1.2 Deviations and open items
-----------------------------

The lock check was not applicable in the release run, because the clone stands
outside the workspace that holds the locked limits. The whole runs in the
workspace passed it. What was open at this release is listed in the README of
its commit.

================
2. Release 1.1
================

Release 1.1 is commit ``74b1e68``. It makes the tail's results exact or
counted under every load, as the interface specification, section 3.4,
promises. The chip's FFT engine and DRAM are shared with other blocks, so a
neighbour can break the tail's load condition, and release 1.0 then put out
wrong tail terms that nothing flagged.

2.1 Changes
-----------

The release made the changes below.

* The tail has an overload guard (specification, section 4.4). A sample beat
  dropped at a full sample-beat queue, a job refused by the full job queue and
  forward reads that return after the channel has reached hop j+4 each count
  as a loss of that channel. The channel's ready block is then cleared and its
  ready marks are ignored until a sample of block h+2P+4, so every result is
  exact or counted in UNDERRUN_COUNT and STATUS.underrun, for any order and
  rate of samples. The design was reviewed before it was built. The first,
  global design was replaced after the review and the Murphi model showed that
  it could hold forever or let a wrong block through at unequal channel rates
  (design review, rows G1 to G10).
* The tail was laid out again on release 1.0's floorplan and pins, after three
  ECO trials missed the limit of 150 added cells (section 2.3). Its data inputs
  are repaired for hold against a launch 30 ps before its mean clock, because
  the top drives some of them straight from its ports.
* The abstracts are committed in ``views/`` and held equal to a rebuild by
  every whole run.
* Release 1.0's tail is rebuilt from its commit in ``build/release-1.0/`` for
  the top's layout and the ECO trials.
* The clock balance reads its derates from the constraints.
* The design review holds rows A1 to A5 for release 1.0's architecture
  changes.
* Cluster and tail unit cases were added for the surviving mutants (record
  r10).

2.2 Overload cases
------------------

The overload cases gave the results below before and after the change.

+--------------------------------+------------------------------+--------------------------------+
| Case                           | Release 1.0 (commit b8264f4) | Release 1.1                    |
+================================+==============================+================================+
| tail unit overload (2          | FAIL: 1,058 wrong tail       | PASS: no wrong tail sample,    |
| channels, P = 3, write stall,  | samples, none counted        | tail samples back from block   |
| held FFT job)                  |                              | h+2P+4                         |
+--------------------------------+------------------------------+--------------------------------+
| top tail_late +overload (4     | FAIL: a result that matches  | PASS: 3,678 results without    |
| channels, P = 2, slow DRAM and | neither model value, not     | their tail term,               |
| FFT, write stall)              | counted                      | UNDERRUN_COUNT 3,678           |
+--------------------------------+------------------------------+--------------------------------+

Until the tag of release 1.1 the top case required tail terms again from 2P+35
blocks after the job queue caught up, the bound of the first, global design.
Since then it requires them from 2P+8 blocks, the specification's h+2P+5 with
3 blocks of slack. That run (``make bench-overload``, 2026-12-26 15:50, with
the twelve sign-off runs passing beside it) passed in 8.5 s. Tail terms were
required from block 24, and the last result of channel 0 without one was in
block 18.

2.3 ECO trials and the new tail layout
--------------------------------------

The ECO trials ran on the routed tail of release 1.0 by the scripts of revision
B. Trials 1 to 3 were stopped before routing, and ``make tail-eco`` of release
1.1 repeats trial 4 on the built guard. The trials gave the figures below.

+-------+--------------------------------+-----------+--------+----------+------------+
| Trial | Guard                          | Changed   | Cells  | Moved    | Router     |
|       |                                | registers | added  |          | violations |
+=======+================================+===========+========+==========+============+
| 1     | hold for 32(P+3) jobs of all   | 31        | 389    | not      | not        |
|       | channels (later found unsound) |           |        | reached  | reached    |
+-------+--------------------------------+-----------+--------+----------+------------+
| 2     | per channel, 9-bit release and | 273       | 1,427  | not      | not        |
|       | 5-bit oldest read              |           |        | reached  | reached    |
+-------+--------------------------------+-----------+--------+----------+------------+
| 3     | per channel, 5-bit coarse      | 129       | 1,152  | not      | not        |
|       | release, check at the last     |           |        | reached  | reached    |
|       | read                           |           |        |          |            |
+-------+--------------------------------+-----------+--------+----------+------------+
| 4     | per channel, release in the    | 193       | 993    | 0        | 4,261      |
|       | ready table (built)            |           |        |          |            |
+-------+--------------------------------+-----------+--------+----------+------------+

The tail laid out again has setup +11.4 ps and hold +7.2 ps at sign-off
(release 1.0: +18.0 and +7.5 ps), 6,991.2 um2 of placed cells (6,904.2), a mean
register latency of 251.3 ps (233.8) and the same 777 pins. Its tree's leaves
hold at most 32 sinks, which kept the top's skew over all registers at 52.2 ps
(record r09).

2.4 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of ``74b1e68``
with an empty ``build/`` on 2026-12-26 from 14:08 and exited 0 at 15:25. It
built release 1.0's tail from its commit, laid out every level and revision B,
ran the release sign-off of all four and then the project's own checks, the
top bench's overload case among them. Log excerpts are in
``runs/signoff/release/``. The release sign-off gave the verdicts below.

+---------------+---------------------------------------------+------------------+---------+
| Level         | Verdict (release)                           | Setup / hold     | Written |
+===============+=============================================+==================+=========+
| conv_cluster  | SIGNOFF PASS, 29 checks                     | +38.3 / +13.4 ps | 14:31   |
+---------------+---------------------------------------------+------------------+---------+
| conv_tail     | SIGNOFF PASS, 29 checks                     | +11.4 / +7.2 ps  | 14:41   |
+---------------+---------------------------------------------+------------------+---------+
| conv_top      | SIGNOFF PASS, 30 checks, levels among them  | +66.2 / +2.6 ps  | 14:55   |
+---------------+---------------------------------------------+------------------+---------+
| conv_top_revb | SIGNOFF PASS, 31 checks, frozen among them  | +65.9 / +2.6 ps  | 15:10   |
+---------------+---------------------------------------------+------------------+---------+

Each release run passed its record check against ``runs/signoff.csv`` and its
rebuilt check against ``views/``, and the clean layouts equal the signed-off
ones by DEF checksum. The own checks gave the figures then held in
``runs/checks.txt`` again (flat timing +30.2 / +3.2 ps, clock skew 52.2 ps),
and the overload case passed in 15.6 s. CI (``.ci/run`` on a fresh clone with
an empty HOME) passed on ``74b1e68``.

To rebuild release 1.1, clone the repository, check out commit ``74b1e68``,
link or create an empty ``build/`` and run
``make signoff SIGNOFF_FLAGS=--release``. Its make builds release 1.0's tail
from commit ``b8264f4`` by itself.

2.5 Deviations
--------------

The lock check was not applicable in the release run, because the clone stands
outside the workspace that holds the locked limits. The whole runs in the
workspace passed it.

2.6 Integration
---------------

Integration takes again the tail's three Liberty views, netlist, SPEF and GDS,
and the Liberty views and GDS of both top revisions. Every LEF is unchanged
apart from its generator line (integration notes, section 10).

================
3. Release 1.2
================

Release 1.2 is commit ``a1c43a7``. It gives every level spare cells, so that a
fault found after tapeout can be mended in metal alone, and shows this with a
real change. The tail-idle status that design review A1 asked for was added to
the routed tail and both tops with metal and vias only.

3.1 Changes
-----------

The release made the changes below, each for the reason given.

* Every level has spare groups (specification, section 8.5). Every 21.6 x 16.2
  um grid cell that holds a register gets 11 gates (LVT inverters, a buffer,
  NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, AO22, XOR2), a scan flop on the
  clock root and a scan chain, and a tie cell. The top keeps revision B's
  island. ``make check-spares`` holds the count by kind, the share and the
  37.8 um distance bar, and fails on release 1.1's layouts (record r11).
* The base is laid out from its own sources. The tail's pins come from a
  committed pin script generated from release 1.1's floorplan, which keeps
  their order by edge, because the pin placer on the new netlist had moved 716
  of 777. The top is laid out on the current tail views, and make builds no
  other release. The tail's 30 ps input hold lead moved from the flow into its
  constraints, so its views and sign-off carry what its layout was closed
  against.
* Revision B was laid again by its scripts on the new revision A, with 71
  cells added, 81 spares used, 4 buffers, 46 removed, 0 moved and 0 router
  violations.
* The top's routed repair aims at 12 ps of hold and keeps 12% of slew in hand,
  and its leaves span at most 40 um. The first base layouts had missed
  sign-off's hold by 1.3 ps and its slew limit on one pin, and then flat
  timing's hold by 0.8 ps (record r11).
* The top's clock tree is balanced on routed wires in both directions (record
  r13). Groups that come more than 10 ps late are brought forward by taking
  tree buffers out above them, by joining a clock gate or leaf to the net one
  level up, or by a larger leaf buffer. Clock buffers join the region of their
  loads, and the delay balance leaves groups less than 18 ps early alone. The
  earlier candidate ``66f10cf`` spread its registers over 120.5 ps with 571.2
  ps of insertion, because the combiner's gated branches on the strip above
  the tail came up to 100 ps late on routed wires. The release's spread is
  51.0 ps and its insertion 493.2 ps. The clusters and the tail are unchanged.
* STATUS.tail_idle was added (specification, section 4.6, and interface
  specification, sections 4.2 to 4.4, 7 and 8). It takes one tail register
  with no reset over the stores that lead to a DRAM access, a new tail port
  tail_idle and STATUS bit 3 in the top. Software clears ENABLE, reads ENABLE
  back and polls STATUS until tail_idle reads 1 before it reuses the old DRAM
  window or changes DRAM_BASE or PARTITIONS. This replaces the 2 ms rule. The
  specification was reviewed before the change was built (design review, rows
  I1 to I11), and its cases were written first, from the specification.
* The change is made as a metal-only ECO (``eco/metal.tcl`` with
  ``eco/idle_tail.tcl`` and ``eco/idle_top.tcl``, records r12 and r14). Each
  gate takes the nearest free spare of its kind. The register takes the spare
  flop nearest the new port and its name, so that the long wire lies on its
  data input, and only the changed nets are routed again. The RTL of the
  change is ``eco/tail_idle.patch``, which make applies to a copy of ``rtl/``,
  and each ECO netlist proves equal to it in sign-off's equiv and rtl checks.
* Top control mutant 104 is killed by a new cluster unit case that holds the
  coefficient bank cycles and the cfg_req to cfg_ack bound of the
  specification, section 3.5 (record r10).

3.2 Spare cells
---------------

The spare plan gave the figures below per level, from the spare check on the
base layouts.

+--------------+-------------------+-----------------+------------+----------------+
| Level        | Groups            | Spare cells     | Share of   | Worst register |
|              |                   | with ties       | the cells  | distance       |
+==============+===================+=================+============+================+
| conv_cluster | 29                | 377             | 2.07%      | 17.6 um        |
+--------------+-------------------+-----------------+------------+----------------+
| conv_tail    | 50                | 650             | 1.44%      | 19.0 um        |
+--------------+-------------------+-----------------+------------+----------------+
| conv_top     | 55 and the island | 808 (island 93) | 4.83%      | 18.6 um        |
+--------------+-------------------+-----------------+------------+----------------+

In the tail with the idle status, the group whose flop became the idle
register no longer holds every kind, so the check counts 49 groups and 649
spares there. The farthest register lies 25.7 um from a whole group
(``runs/checks.txt``), within the bar of 37.8 um.

3.3 Metal-only ECO
------------------

The metal-only ECO gave the figures below per level, from the ECO reports and
sign-off's frozen check.

+---------------+------------+----------------+----------+------------+------------------------------+
| Level         | Spares     | Cells added,   | Nets     | Router     | Frozen against its base      |
|               | used       | removed,       | rerouted | violations |                              |
|               |            | moved, resized |          |            |                              |
+===============+============+================+==========+============+==============================+
| conv_tail     | 43 gates   | 0, 0, 0, 0,    | 127      | 0          | PASS (base layers,           |
|               | and a flop | one port added |          |            | placement, clock tree, pins  |
|               |            |                |          |            | and pin order but the new    |
|               |            |                |          |            | port)                        |
+---------------+------------+----------------+----------+------------+------------------------------+
| conv_top      | 9 gates    | 0, 0, 0, 0     | 32       | 0          | PASS (ports, base layers,    |
|               |            |                |          |            | placement, clock tree, pins, |
|               |            |                |          |            | pin order, outline)          |
+---------------+------------+----------------+----------+------------+------------------------------+
| conv_top_revb | 9 gates    | 0, 0, 0, 0     | 32       | 0          | PASS against revision B's    |
|               |            |                |          |            | base (the same items)        |
+---------------+------------+----------------+----------+------------+------------------------------+

3.4 Idle cases
--------------

The idle cases of ``make bench-idle`` (record r12) gave the results below
before and after the change.

+-----------------+------------------------------------------------+-----------------+
| Run             | Release 1.1's RTL (the base)                   | With the change |
+=================+================================================+=================+
| idle_window     | FAIL: tail_idle read 0 49 edges after the last | PASS            |
|                 | activity, bound 37                             |                 |
+-----------------+------------------------------------------------+-----------------+
| idle_overload   | FAIL: tail_idle read 0 45 edges after the last | PASS            |
|                 | activity                                       |                 |
+-----------------+------------------------------------------------+-----------------+
| idle_status     | FAIL: STATUS reads 0 after reset, expected 8   | PASS            |
+-----------------+------------------------------------------------+-----------------+
| idle_reset      | FAIL: STATUS reads 0 after reset from a random | PASS            |
|                 | state, expected 8                              |                 |
+-----------------+------------------------------------------------+-----------------+
| idle_base_write | FAIL: tail_idle read 0 56 edges after the last | PASS            |
|                 | activity                                       |                 |
+-----------------+------------------------------------------------+-----------------+

With the poll of STATUS left out, the DRAM model flags the old window's use
after its release and the scoreboard flags the wrong result that nothing
counts, so the runs also hold the sequence itself.

3.5 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``a1c43a7`` with an empty ``build/`` on 2026-12-27 from 07:52 and exited 0 at
09:52. It laid out every level, revision B and the idle layouts from the
committed sources (07:52 to 08:13), with all seven DEFs equal by checksum to
those of the whole runs of section 3.6. It then ran the release sign-off of
all four levels (08:13 to 09:20) and the project's own checks (09:20 to
09:52). Excerpts are in ``runs/signoff/release-1.2/`` and ``runs/checks.txt``.
The release sign-off gave the verdicts below.

+---------------+--------------------------------+------------------+----------------------+
| Level         | Verdict (release)              | Setup / hold     | Lock, record and     |
|               |                                |                  | rebuilt checks       |
+===============+================================+==================+======================+
| conv_cluster  | SIGNOFF PASS, 30 checks        | +51.2 / +11.2 ps | pass, pass (18       |
|               |                                |                  | figures), pass       |
+---------------+--------------------------------+------------------+----------------------+
| conv_tail     | SIGNOFF PASS, 31 checks,       | +9.7 / +6.9 ps   | pass, pass (18),     |
|               | frozen among them              |                  | pass                 |
+---------------+--------------------------------+------------------+----------------------+
| conv_top      | SIGNOFF PASS, 32 checks,       | +59.6 / +10.7 ps | pass, pass (19),     |
|               | levels and frozen among them   |                  | pass                 |
+---------------+--------------------------------+------------------+----------------------+
| conv_top_revb | SIGNOFF PASS, 32 checks,       | +61.9 / +10.7 ps | pass, pass (19),     |
|               | levels and frozen among them   |                  | pass                 |
+---------------+--------------------------------+------------------+----------------------+

The own checks of the same run all passed (``runs/checks.txt``). They were
scan shift through every chain with every spare flop, X after reset, flat
timing, the targets with the clock tree's skew, balance and insertion and the
drop share, floorplan, spares, the overload case and the five idle runs. The
bench checks' twelve runs took 47 to 54 s there, with the local CI run beside
the first two.

CI (``.ci/run`` on a fresh clone with an empty HOME) passed on ``a1c43a7``
(07:52 to 08:22), on ``11fc089`` (09:56 to 10:25) and on ``671639f``. An
earlier CI try of ``671639f`` failed in the benches' C++ builds on a full disk,
so ``.ci/run`` now stops first, with a plain message, where less than 4 GB is
free.

To rebuild release 1.2, clone the repository, check out commit ``a1c43a7``,
link or create an empty ``build/`` and run
``make signoff SIGNOFF_FLAGS=--release``.

3.6 Whole runs and earlier candidates
-------------------------------------

The whole runs with ``--record`` of 2026-12-27, which the release run compares
against, also pass at every level, as listed below. They are excerpted in
``runs/signoff/``.

+---------------+------------------+---------+
| Level         | Verdict          | Time    |
+===============+==================+=========+
| conv_cluster  | pass, 29 checks  | 01:53   |
+---------------+------------------+---------+
| conv_tail     | pass, 30 checks  | 06:16   |
+---------------+------------------+---------+
| conv_top      | pass, 31 checks  | 06:37   |
+---------------+------------------+---------+
| conv_top_revb | pass, 31 checks  | 06:59   |
+---------------+------------------+---------+

The tail and both tops of these runs are the base of release 1.2 with the idle
status added as a metal-only ECO, and the cluster is the base itself. In these
layouts the tail's idle register sits next to its port (record r14).

Earlier candidates passed their release runs too, as listed below. Both differ
from this release only in the tail's idle register and, for ``66f10cf``, the
tops' clock tree and repair. The top's balance on routed wires of record r13
meets the skew and insertion bars that ``66f10cf`` missed.

+---------+----------------+--------------------------------+--------------------------------+
| Commit  | Release run    | Differs from a1c43a7 in        | Outcome                        |
+=========+================+================================+================================+
| 66f10cf | 2026-12-26     | the tail's idle register, the  | passed its release run, missed |
|         |                | tops' clock tree and repair    | the clock tree's skew and      |
|         |                |                                | insertion bars                 |
+---------+----------------+--------------------------------+--------------------------------+
| c85f2b0 | 2026-12-27,    | the tail's idle register, next | passed its release run         |
|         | 03:06 to 04:31 | to its data input (tail +1.0   |                                |
|         |                | ps)                            |                                |
+---------+----------------+--------------------------------+--------------------------------+

3.7 Targets and measured results
--------------------------------

The targets of the specification are compared below with the results of
release 1.2. Sign-off figures come from the release run, and they equal those
of the whole runs. Own-check figures come from ``runs/checks.txt`` (the
release run's own checks, 09:20 to 09:52), and layout estimates (marked est.)
from the flow's own reports. Figures that rest on the SRAM's or register
file's typical-only view (their paths' timing, power and drop) are estimates.

+--------------------+----------------------------+--------------------------------------------------+------------------+
| Target             | Specification              | Measured                                         | Source           |
+====================+============================+==================================================+==================+
| Core clock at SS,  | 1.01725 ns, 30 ps setup    | cluster +51.2 ps setup, +11.2 ps hold, tail +9.7 | sign-off slack   |
| 0.63 V, 100 C, 5%  | and 8 ps hold uncertainty  | / +6.9 ps (the new port's path +134.7 ps), top   |                  |
| OCV                |                            | +59.6 / +10.7 ps, revision B +61.9 / +10.7 ps    |                  |
|                    |                            | (both modes, SS/TT/FF)                           |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| AHB clock          | 2.5 ns, 75 ps              | passes at the top                                | sign-off slack   |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Modes              | func and 200 MHz shift     | both timed at every level                        | sign-off         |
|                    |                            |                                                  | corners, slack   |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Port budgets       | west 400, east 450, FFT    | held                                             | sign-off sdc     |
|                    | 500, AXI 550, AHB 1,100 ps |                                                  |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Fixed latency      | 800 cycles                 | 800 min, 800 max                                 | bench figure     |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Head cycles        | 512                        | 512                                              | bench figure     |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Tail CMAC rate     | at least 90 per 100 cycles | 99                                               | bench figure     |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Overload           | every result exact or      | tail unit case overload and top case tail_late   | r09, make        |
|                    | counted, under any load    | +overload pass (record r09)                      | bench-overload   |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Tail idle status   | STATUS.tail_idle reads 1   | the five idle runs fail on release 1.1's RTL and | r12, make        |
|                    | only with no tail DRAM     | pass with the change                             | bench-idle       |
|                    | work, within 37 edges      |                                                  |                  |
|                    | after it (specification,   |                                                  |                  |
|                    | section 4.6)               |                                                  |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Coverage and       | 90% lines and branches,    | top 99.1% lines, 98.0% branches, 28 of 30, 17 of | sign-off         |
| mutants            | 85% of 30, 70% of 20       | 20, revision B 28 of 30, 17 of 20, cluster 100%  | coverage,        |
|                    |                            | / 100%, 26 of 30, 19 of 20, tail 97.9% / 96.7%,  | mutants, r10     |
|                    |                            | 27 of 30, 18 of 20                               |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| SLVT share         | at most 25%                | 9.3% of 134,935 cells (cluster 11.4%, tail 7.3%, | own check        |
|                    |                            | top 5.1%)                                        |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Outline            | about 2.5:1 at 53%, at     | 441.018 x 176.040 um, 2.51:1, 77,637 um2, flat   | own checks,      |
|                    | most 78,000 um2            | block 53.2% at the floorplan                     | sign-off goals   |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Routing layers     | M1-M5, M1-M6, M1-M7        | held at each level                               | sign-off routing |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Channels between   | at most 12 um              | 3.96 to 4.01 um seams, 8.1 um top channel        | own check        |
| partitions         |                            |                                                  |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Static IR drop     | 1.5% per level             | cluster 0.32% / 0.33%, tail 0.65% / 0.74%, top   | sign-off ir      |
|                    |                            | 1.29% / 1.04% at the tail's pins (VDD / VSS)     |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| DRC and LVS        | no class beyond a stock    | pass at every level                              | sign-off drc,    |
|                    | block's                    |                                                  | lvs              |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Flat timing across | no negative slack          | setup +24.0 ps, hold +6.9 ps (FF), every net     | own check, r13   |
| levels             |                            | annotated                                        |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Clock tree         | skew 60 ps, balance 30 ps, | skew 51.0 ps over all registers (top 38.3 ps,    | own check, r13   |
|                    | insertion 500 ps           | partitions 22.1 to 35.5 ps), partitions' means   |                  |
|                    | (specification, section 9) | -2.5 to +15.0 ps from the top's, insertion 493.2 |                  |
|                    |                            | ps                                               |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Spare cells        | groups of the              | cluster 29 groups (2.1% of cells), tail 50       | own check, r11,  |
|                    | specification, section     | (1.4%), top 55 and revision B's island (4.8%),   | r14              |
|                    | 8.5, every register within | worst distance 17.6, 19.0 and 18.6 um in the     |                  |
|                    | 37.8 um of one             | base, 25.7 um in the tail with the idle status   |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Size               | about 122,000 cells, 22    | 134,935 cells as placed (est.), 22 macros        | flow reports     |
|                    | macros                     |                                                  |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Revision B         | at most 150 cells added,   | 71 cells added, 81 spares used, 4 buffers, 46    | ECO report       |
|                    | 300 moved                  | removed, 0 moved, 0 router violations            |                  |
+--------------------+----------------------------+--------------------------------------------------+------------------+
| Idle status as a   | no cell added, removed,    | tail 44 spares used, top and revision B 9 each,  | ECO reports,     |
| metal-only change  | moved or resized, fill     | 0 added, moved or resized, frozen base layers    | sign-off frozen, |
|                    | unchanged                  | pass                                             | r12              |
+--------------------+----------------------------+--------------------------------------------------+------------------+

3.8 Closed items
----------------

The items below are closed in release 1.2.

* Every sign-off check at every level and for revision B, with the committed
  abstracts equal to a rebuild.
* The clock tree's skew, balance and insertion bars (record r13).
* The spare groups of every level.
* The idle status with its cases, its review (rows I1 to I11 of the design
  review, and A1 closed by the idle runs) and its metal-only ECO on the tail
  and both tops.
* The tail's input hold lead in its constraints.
* A cluster unit case that holds the coefficient access cycles and kills top
  control mutant 104.
* The overload guard.
* The outline at about 2.5:1 and 53%.
* Function on the RTL and on both netlists in all twelve testbench runs.
* Scan shift through all 24 chains with every spare flop on a chain.
* Flat timing across the levels.
* Hand-off views of every level and of revision B.

3.9 Open items
--------------

The items below are open in release 1.2.

* The base of the top as laid out now (balanced on routed wires, record r13)
  was signed off only with the idle status on it. The whole runs of the base
  alone ran on its first layout, before the two changes of its clock tree (top
  +75.2 / +0.9 ps, revision B passing too), and are excerpted in
  ``runs/signoff/base/``.
* After a loss the overload guard withholds a channel's tail terms for about
  2P+5 hops, up to two seconds at P = 187, all counted as underruns (interface
  specification, section 6).
* A DRAM_BASE or PARTITIONS write before a step-3 read of tail_idle has
  returned 1 may still give a wrong tail term. The interface specification,
  section 8, gives the outcome, and software must follow the sequence of
  section 4.4. The fabric must answer writes only once they are visible
  (integration notes, section 3), which the project cannot test.
* The bench's twelve runs took 47 to 54 s in the sign-off bench checks of
  2026-12-27 (the release run's four and CI's), against the aim of under 40 s.
  Run one after the other on the same machine, the bench took 46.8 s against
  57.2 s before its clock-edge functions were made static and its stream
  server stopped polling. The stimulus at the ports is the same, by a hash of
  every port at both clocks' edges in all eighteen runs, and no mutant kill
  was lost at any level. The overload case and the five idle runs run beside
  the twelve (``make bench-overload``, ``make bench-idle``), so they count in
  neither the sign-off bench nor its mutants.
* Mutants survive the whole runs at every level, as listed below. Each is
  killed by a unit-bench case or explained in record r10. The whole runs list
  them because sign-off runs the top bench alone.
* The write queue's 64 x 27 addresses are built from flops, storage of
  register-file shape.
* The top's drop meets 1.5% with straps on the lines where the check loads
  each partition's current (record r05).
* The Murphi models run at two channels, not at the tail's 16.
* The insertion bar of 500 ps is a design target of the engine, not derived
  (specification, section 9).
* The floorplan places the partitions up to 36 nm off their configured
  corners, so the seams are 3.960 to 4.008 um.
* ``rtl/`` holds the base. The idle status is the patch
  ``eco/tail_idle.patch``, which make applies to a copy, as the ECO rule of the
  requirements asks.

The mutants that survive the whole runs are listed below.

+---------------+--------------------+--------------------------------+
| Level         | Surviving mutants  | Control mutants                |
+===============+====================+================================+
| conv_cluster  | 4, 20, 24, 27      | 106                            |
+---------------+--------------------+--------------------------------+
| conv_tail     | 15, 17, 19         | 92, 106                        |
+---------------+--------------------+--------------------------------+
| conv_top      | 1, 16              | 103, 104 (killed by the new    |
|               |                    | cluster unit case), 110        |
+---------------+--------------------+--------------------------------+

3.10 Integration
----------------

Integration takes again every view of every level, since the base was laid
out again: LEF, Liberty, netlist, SPEF, GDS and SDC of the cluster, the tail
and both tops. The tail's LEF gains the output pin tail_idle on M5 at the
south edge (x = 349.692 um), and its SDC constrains it like the other tail
outputs. Software follows the new sequence of the interface specification,
section 4.4, and the integration notes, section 7.

The hand-off views of each level land in ``build/<level>/views/`` and those of
revision B in ``build/eco/views/``, with the files below. The release's tail
and tops are those of ``make idle``, whose views land beside their layouts,
and the base's views in ``build/<level>/views/`` are the start of that ECO.

+--------------------------------+--------------------------+------------------------+
| View                           | File                     | Target                 |
+================================+==========================+========================+
| Routed database                | <name>.odb               | make LEVEL=<level>     |
|                                |                          | views, make eco        |
+--------------------------------+--------------------------+------------------------+
| GDS                            | <name>.gds               | same                   |
+--------------------------------+--------------------------+------------------------+
| LEF abstract                   | <name>.lef               | same                   |
+--------------------------------+--------------------------+------------------------+
| Liberty at SS, TT and FF, with | <name>_slow.lib,         | same                   |
| the clock pins' insertion      | _typical.lib, _fast.lib  |                        |
| delay                          |                          |                        |
+--------------------------------+--------------------------+------------------------+
| Gate netlist                   | <name>.v                 | same                   |
+--------------------------------+--------------------------+------------------------+
| SPEF for each corner (one      | <name>_slow.spef,        | same                   |
| extraction, because the kit    | _typical.spef,           |                        |
| has one set of RC rules)       | _fast.spef               |                        |
+--------------------------------+--------------------------+------------------------+
| SDC for each mode              | <name>_func.sdc,         | same                   |
|                                | <name>_shift.sdc         |                        |
+--------------------------------+--------------------------+------------------------+
| Mean register latency behind   | <name>_latency.tcl       | same                   |
| each clock pin                 |                          |                        |
+--------------------------------+--------------------------+------------------------+

================
4. Release 1.3
================

Release 1.3 recovers power on the same workload, with the same limits and
constraints. The engine's sign-off figure falls from 147.09 mW to 75.50 mW,
48.7% below release 1.2 and within the target of 132.4 mW, and no level draws
more than before. The base is laid out anew with the idle status of release
1.2 in its RTL.

4.1 Changes
-----------

The release made the changes below, each for the reason given.

* Record r15 splits release 1.2's power by unit and cell class with the
  project's ``tools/power_breakdown.py``. Half of the 147.09 mW was the
  memories' clock pins, which the kit's views charge 1.345 pJ on every edge
  whatever the enable, while the workload enables the memories in 0.7% to
  12.6% of the cycles.
* Each memory wrapper clocks its macro through its own conv_clock_gate,
  enabled by the access (specification, section 12.2, record r16). The
  layout sizes the gates up, places them beside the pins and taps them so
  that the memories keep their planned clock arrival. A register file's read
  gate is one size larger, so that its read clock leads its write clock. The
  plan was reviewed before the release's layouts (design review, rows P1 to
  P5).
* The idle status of release 1.2 is part of ``rtl/``. ``eco/tail_idle.patch``,
  the metal-only stage and its frozen lists leave the build, and release 1.2
  keeps them at its commit. Revision B is the scripted ECO on the new
  revision A, with 75 cells added, 87 spares used, 36 removed and 0 moved.
* Pin scripts generated from release 1.2's layouts place the pins of the
  cluster, the tail and the top, since the pin placer on the new netlists had
  moved 178 of the top's ports and the cluster's pins. The top's ports and
  their places are those of release 1.2.
* The top's clock balance on routed wires takes a tree buffer out only where
  its driver then drives at most eight loads, and a smaller driver becomes a
  BUFx12f. Before that, one layout left a BUFx4 with a BUFx12f's loads at
  198 ps and the top's registers spread over 126.3 ps. The next layout spread
  them over 49.5 ps, and record r16 says what of that was not measured.
* The unit benches of the cluster and the tail check every memory clock edge
  against its enable, and ``make check`` runs the three unit benches.
* ``runs/signoff.csv`` keeps each level's power parts, which the
  configurations give as goals, so that the record check holds them too.
  Each level's power has a goal of at most its release 1.2 figure, and the
  top's a goal of at most 132.4 mW.

4.2 Power
---------

The sign-off figures of release 1.2 (record r15) and of the whole runs of
release 1.3 (section 4.3) are compared below, in mW at TT.

============ ======== ======== ======== ========= ======= ===== ==========
Level        1.2      1.3      internal switching leakage clock macro
                               (1.3)    (1.3)     (1.3)   (1.3) (1.3)
============ ======== ======== ======== ========= ======= ===== ==========
conv_cluster 22.879   13.027   3.438    1.058     0.531   1.094 9.578
conv_tail    50.956   19.047   8.631    2.371     0.846   3.446 8.361
conv_top     147.088  75.496   3.181    1.136     0.025   1.890 71.154
============ ======== ======== ======== ========= ======= ===== ==========

Of the saving of 71.59 mW, 69.59 mW is the memories' clock pins (11.137 to
1.578 mW in each cluster, 32.510 to 1.160 mW in the tail), 1.43 mW the
partitions' clock trees, which lost the buffers that release 1.2 had in front
of the memories, and 0.27 mW the top's own cells. The 28 gates draw 0.035 mW.
The candidates that were not taken are listed in the specification, section
12.3.

4.3 Whole runs
--------------

The whole runs with ``--record`` of 2026-12-27 on the release's layouts gave
the verdicts below. The power parts were then recorded by runs of the power,
goals and record checks alone.

+---------------+------------------+---------------+------------------+
| Level         | Verdict          | Time          | Setup / hold     |
+===============+==================+===============+==================+
| conv_cluster  | pass, 29 checks  | 12:45 - 12:59 | +37.1 / +8.9 ps  |
+---------------+------------------+---------------+------------------+
| conv_tail     | pass, 29 checks  | 12:59 - 13:14 | +5.9 / +7.5 ps   |
+---------------+------------------+---------------+------------------+
| conv_top      | pass, 30 checks  | 13:14 - 13:34 | +62.5 / +10.5 ps |
+---------------+------------------+---------------+------------------+
| conv_top_revb | pass, 31 checks  | 13:34 - 13:57 | +62.5 / +10.5 ps |
+---------------+------------------+---------------+------------------+

The mutants that survive are those of release 1.2 at every level (top 1, 16,
103, 104 and 110, cluster 4, 20, 24, 27 and 106, tail 15, 17, 19, 92 and 106),
with the cases of record r10, and the change adds none.

4.4 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``e3d2549`` with an empty ``build/`` on 2026-12-27 from 14:04 and exited 0 at
15:31. It laid out every level and revision B from the committed sources
(14:04 to 14:14), with all four DEFs equal by checksum to those of the whole
runs of section 4.3. It then ran the release sign-off of all four levels
(14:14 to 15:13) and the project's own checks (15:13 to 15:31). Excerpts are
in ``runs/signoff/release-1.3/`` and ``runs/checks.txt``. The release
sign-off gave the verdicts below.

+---------------+--------------------------------+------------------+----------------------+
| Level         | Verdict (release)              | Setup / hold     | Lock, record and     |
|               |                                |                  | rebuilt checks       |
+===============+================================+==================+======================+
| conv_cluster  | SIGNOFF PASS, 30 checks        | +37.1 / +8.9 ps  | pass, pass (26       |
|               |                                |                  | figures), pass       |
+---------------+--------------------------------+------------------+----------------------+
| conv_tail     | SIGNOFF PASS, 30 checks        | +5.9 / +7.5 ps   | pass, pass (26),     |
|               |                                |                  | pass                 |
+---------------+--------------------------------+------------------+----------------------+
| conv_top      | SIGNOFF PASS, 31 checks,       | +62.5 / +10.5 ps | pass, pass (28),     |
|               | levels among them              |                  | pass                 |
+---------------+--------------------------------+------------------+----------------------+
| conv_top_revb | SIGNOFF PASS, 32 checks,       | +62.5 / +10.5 ps | pass, pass (28),     |
|               | levels and frozen among them   |                  | pass                 |
+---------------+--------------------------------+------------------+----------------------+

The power figures equal those of the whole runs (cluster 13.027, tail 19.047,
top 75.496 and revision B 75.497 mW), and every power goal passed. The own
checks of the same run all passed: scan shift through every chain with every
spare flop, X after reset, flat timing (setup +30.5 ps, hold +7.7 ps at FF),
the targets with the clock tree's skew (50.7 ps), balance, insertion (480.3
ps) and read-clock lead, the drop share, floorplan, spares, the overload case
and the five idle runs. The bench checks' twelve runs took 47 to 55 s.

CI (``.ci/run`` on a fresh clone with an empty HOME) passed on ``ba501aa``
(13:43 to 14:11), which has every design and flow input of ``e3d2549``.

To rebuild release 1.3, clone the repository, check out commit ``e3d2549``,
link or create an empty ``build/`` and run
``make signoff SIGNOFF_FLAGS=--release``.

4.5 Open items
--------------

The items below stay open in release 1.3.

* The power saving rests on the kit's memory views, which charge a full
  clock-pin energy on every edge, enabled or not. A compiled memory that draws
  less with its enable low saves less behind its gate (integration notes,
  section 11).
* The candidates of the specification, section 12.3, were not taken. The
  tail's write-queue addresses (1,742 hold-mux flops, 2.04 mW) are now its
  largest logic item.
* The unit benches keep scan_en low, so no simulation checks that the memory
  clocks run in every shift cycle. Sign-off times the gates in shift mode
  with their test enable held high.
* The items of section 3.9 that concern the design stand: the overload
  guard's 2P+5 hops, DRAM_BASE or PARTITIONS writes before tail_idle reads 1,
  the bench's time over 40 s, the surviving mutants of record r10, the write
  queue in flops, the Murphi models at two channels, the insertion bar that is
  not derived, and the seams of 3.960 to 4.008 um. The items of the metal-only
  idle change and of the base signed off only with it are closed, since the
  status is part of the RTL and the base is the release.


==============
5. Release 1.4
==============

Release 1.4 mends four faults at the ports of conv_top and lays the tail and
the top out again, with revision B made again on the new revision A. The
release is commit ``75b6160``.

5.1 Changes
-----------

The release made the changes below, each for the reason given (records r17
and r19).

* A write cut by hresetn before the end of its first data cycle landed with
  the data of a master in reset. The crossing's hclk half now raises its
  request one hclk edge after it takes the held address and data, so its
  reset, which falls one edge after hresetn, clears the access first. A
  register transfer takes one hclk cycle more. A first mend that fed the
  reset synchronizer's output into the bus logic failed sign-off's crossings
  check.
* The tail presented write data before its address and ran up to 10
  addresses ahead of the data. A beat is now read only for an address that
  is presented, and a count of issued writes without a beat in the W slice
  limits them to 8.
* A tail-sample read answered late, or across a disable and enable, gave its
  term to a later sample with the same tag. A read now expires 785 edges
  after it is queued, and a result-queue entry takes one tail sample.
* Revision B turned sums just below -2^23 x 2^s into +8,388,607. Its
  rounding carry is now qualified by the negative overflow.
* Revision B's final netlist is shifted through all 24 chains in make signoff,
  and check-scan-cut shows the check failing on a cut chain (record r18).
* The top's route stage gives a group of spare cells to every register that
  the legalizer moved beyond 30 um of a group, reads the port budgets again
  after the clock balance, and extracts every net for its repair.
* Each clock balance pass on the top's routed wires starts with the clock
  slew repair, which makes a clock gate or tree buffer larger, or splits its
  net, where its loads see more than 250 ps. The balance's advance moves put
  no loads on a net that the repair changed. The first layout of the release
  repaired slew after the balance, and its skew over all clk registers was
  117.7 ps against the 60 ps of the specification, section 9 (record r19).
* The top bench's idle_status run starts each STATUS read 3 edges into its
  burst, so its window check holds with the longer register transfer.
* The documents were corrected where they were false or silent on the ring
  ordering, stalls, resets, register fields, event edges and the first AHB
  transfer after rst_n at a fast hclk.
* The metal-only ECO of release 1.2 is kept in ``eco/retired/``, outside the
  build and CI. It runs at commit ``a1c43a7``.

5.2 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of ``75b6160``
with an empty ``build/`` on 2026-12-28 (16:13 to 17:37) and exited 0. It
laid out every level and revision B, ran the release sign-off of all four and
then the project's own checks. Every DEF that it built equals the one of the layout
runs of record r19 by checksum. Log excerpts are in ``runs/signoff/``, and
the release sign-off gave the verdicts below.

+---------------+-----------------------------+-------------------+----------+---------+
| Level         | Verdict (release)           | Setup / hold      | Power    | Written |
+===============+=============================+===================+==========+=========+
| conv_cluster  | SIGNOFF PASS, 30 checks     | +37.1 / +8.9 ps   | 12.91 mW | 16:36   |
+---------------+-----------------------------+-------------------+----------+---------+
| conv_tail     | SIGNOFF PASS, 30 checks     | +30.4 / +4.3 ps   | 19.38 mW | 16:48   |
+---------------+-----------------------------+-------------------+----------+---------+
| conv_top      | SIGNOFF PASS, 31 checks,    | +55.3 / +7.3 ps   | 75.38 mW | 17:05   |
|               | levels among them           |                   |          |         |
+---------------+-----------------------------+-------------------+----------+---------+
| conv_top_revb | SIGNOFF PASS, 32 checks,    | +55.3 / +8.4 ps   | 75.38 mW | 17:20   |
|               | frozen among them           |                   |          |         |
+---------------+-----------------------------+-------------------+----------+---------+

The mutants that survive are top 1, 16, 103, 104 and 111, cluster 4, 20, 24,
27 and 106, and tail 15, 17, 19, 20, 92 and 106, the same as in the earlier
runs of the release, each with a unit-bench case or explained in record r10.
The engine draws 75.38 mW, within the target of 132.4 mW.

5.3 Own checks
--------------

The own checks of the release run passed on the same layouts. Scan shift
passed through every chain of the cluster, the tail and both revisions of the
top, with 23,674 scan flops at the top. X after reset, flat timing (setup
+30.5 ps at SS, hold +8.3 ps at FF), the clock tree (skew 53.8 ps over all
clk registers, insertion 488.4 ps, partitions +1.3 to +17.7 ps after the
top's mean), the floorplan, the spares (worst 16.3, 19.4 and 18.8 um), the
SLVT share (5.8% of 131,757 cells), the overload case and the five idle runs
passed. check-scan-cut, outside make signoff, failed as it must on release
1.4's revision B (record r18).

5.4 Open items
--------------

The items below stay open in release 1.4.

* The spare groups that the top's route stage adds mend registers that the
  legalizer pushed into a seam beyond spare reach, not the crowding at the
  seam's mouth that pushed them there.
* A routed clock balance that has not settled after 14 passes only prints a
  line, and the route stage goes on. Only the clock tree check and sign-off
  then show the result. The nets whose slew the repair changed include the
  inputs of upsized drivers, which refuse advance moves more often than
  needed.
* The balance's moves that bring late groups forward do not estimate the
  slew of the net that they load, so they can still overload a clock gate's
  net once before the slew repair sees it. In the shipped layout the C1
  source's gate became an ICGx5 in pass 1, and later passes balanced its
  branch.
* ``runs/signoff.csv`` keeps the figures of the earlier release 1.4 runs. The
  release run found the new top and revision B figures within the record's
  bounds, and they were not recorded.
* The items of section 4.5 stand.
