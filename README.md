# Launeddas-CONV convolution engine

A 16-channel low-latency convolution engine for a professional audio processor, in ASAP7 at
983.04 MHz (10,240 cycles per 96 kHz sample period). Each channel's first 512 taps run in direct
form in four FIR cluster partitions (`conv_cluster`, 128 taps and four 256x128 SRAMs each). Its
tail, up to one second, runs as uniformly partitioned frequency-domain convolution in the tail
partition (`conv_tail`, six 128x64 register files, an AXI4 master to DRAM and the chip's FFT
engine). An overload guard in the tail keeps every result exact or counted as an underrun under
any load of the shared FFT engine and DRAM, and STATUS.tail_idle tells software when the tail has
no more DRAM traffic. The top level (`conv_top`) sums the partials with the tail sample, shifts
and saturates to 24 bits, and gives every result exactly 800 cycles after its sample. Revision A
truncates the shifted sum. Revision B, made as a scripted ECO on revision A's routed database,
rounds half to even. Every level carries groups of spare cells, and the idle status was added to
the routed tail and both tops with metal and vias alone.

![Top-level placement: partitions, memories and cells by unit](runs/conv_top.png)

## Status

Release 1.2 is commit `a1c43a7`. `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it,
with an empty build folder, ran on 2026-12-27 from 07:52 and exited 0 at 09:52. It laid out every
level, revision B and the idle status from the committed sources by 08:13, with all seven DEFs
equal by checksum to those of the whole runs below, and then gave `SIGNOFF PASS` with the release
bars for all four levels: `conv_cluster` (30 checks), `conv_tail` (31, frozen against its base
among them), `conv_top` (32, levels and frozen among them) and revision B (`conv_top_revb`, 32,
frozen among them), each with the lock, record and rebuilt checks passing. The project's own
checks that followed all passed: scan shift through every chain with every spare flop, X after
reset, flat timing, the targets with the clock tree's skew, balance and insertion and the drop
share, floorplan, spares, the overload case and the five idle runs. Excerpts are in
`runs/signoff/release-1.2/` and `runs/checks.txt`.

The whole runs with `--record` of 2026-12-27, which the release run compares against, also pass at
every level: `conv_cluster` (29 checks, 01:53), `conv_tail` (30 checks, 06:16), `conv_top` (31
checks, 06:37) and revision B (31 checks, 06:59), excerpted in `runs/signoff/`. The tail and both
tops are the base of release 1.2 with the idle status added as a metal-only ECO, and the cluster is
the base itself. In these layouts the tail's idle register sits next to its port (record r14). The
earlier candidate `c85f2b0`, whose idle register sat next to its data input (tail +1.0 ps), had
passed its own release run from 03:06 to 04:31, and `66f10cf` before it had missed the clock
tree's skew and insertion bars, which the top's balance on routed wires of record r13 meets.

The table below compares the targets with the measured results. Sign-off figures come from the
release run, which equal those of the whole runs. Own-check figures come from `runs/checks.txt`
(the release run's own checks, 09:20 to 09:52), and layout estimates (marked est.) from the flow's
own reports. CI (`.ci/run` on a fresh clone with an empty HOME) passed on `a1c43a7` (07:52 to
08:22), on `11fc089` (09:56 to 10:25) and on `671639f`. An earlier CI try of `671639f` failed in
the benches' C++ builds on a full disk, so `.ci/run` now stops first, with a plain message, where
less than 4 GB is free.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 ps setup and 8 ps hold uncertainty | cluster +51.2 ps setup, +11.2 ps hold; tail +9.7 / +6.9 ps (the new port's path +134.7 ps); top +59.6 / +10.7 ps; revision B +61.9 / +10.7 ps (both modes, SS/TT/FF) | sign-off slack |
| AHB clock | 2.5 ns, 75 ps | passes at the top | sign-off slack |
| Modes | func and 200 MHz shift | both timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held | sign-off sdc |
| Fixed latency | 800 cycles | 800 min, 800 max | bench figure |
| Head cycles | 512 | 512 | bench figure |
| Tail CMAC rate | at least 90 per 100 cycles | 99 | bench figure |
| Overload | every result exact or counted, under any load | tail unit case `overload` and top case `tail_late +overload` pass (record r09) | r09, make bench-overload |
| Tail idle status | STATUS.tail_idle reads 1 only with no tail DRAM work, within 37 edges after it (specification, section 4.6) | the five idle runs fail on release 1.1's RTL and pass with the change | r12, make bench-idle |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | top 99.1% lines, 98.0% branches, 28 of 30, 17 of 20; revision B 28 of 30, 17 of 20; cluster 100% / 100%, 26 of 30, 19 of 20; tail 97.9% / 96.7%, 27 of 30, 18 of 20 | sign-off coverage, mutants; r10 |
| SLVT share | at most 25% | 9.3% of 134,935 cells (cluster 11.4%, tail 7.3%, top 5.1%) | own check |
| Outline | about 2.5:1 at 53%, at most 78,000 um2 | 441.018 x 176.040 um, 2.51:1, 77,637 um2; flat block 53.2% at the floorplan | own checks, sign-off goals |
| Routing layers | M1-M5, M1-M6, M1-M7 | held at each level | sign-off routing |
| Channels between partitions | at most 12 um | 3.96 to 4.01 um seams, 8.1 um top channel | own check |
| Static IR drop | 1.5% per level | cluster 0.32% / 0.33%, tail 0.65% / 0.74%, top 1.29% / 1.04% at the tail's pins (VDD / VSS) | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at every level | sign-off drc, lvs |
| Flat timing across levels | no negative slack | setup +24.0 ps, hold +6.9 ps (FF), every net annotated | own check, r13 |
| Clock tree | skew 60 ps, balance 30 ps, insertion 500 ps (specification, section 9) | skew 51.0 ps over all registers (top 38.3 ps, partitions 22.1 to 35.5 ps), partitions' means -2.5 to +15.0 ps from the top's, insertion 493.2 ps | own check, r13 |
| Spare cells | groups of the specification, section 8.5, every register within 37.8 um of one | cluster 29 groups (2.1% of cells), tail 50 (1.4%), top 55 and revision B's island (4.8%); worst distance 17.6, 19.0 and 18.6 um in the base, 25.7 um in the tail with the idle status | own check, r11, r14 |
| Size | about 122,000 cells, 22 macros | 134,935 cells as placed (est.), 22 macros | flow reports |
| Revision B | at most 150 cells added, 300 moved | 71 cells added, 81 spares used, 4 buffers, 46 removed, 0 moved, 0 router violations | ECO report |
| Idle status as a metal-only change | no cell added, removed, moved or resized, fill unchanged | tail 44 spares used, top and revision B 9 each; 0 added, moved or resized; frozen base layers pass | ECO reports, sign-off frozen, r12 |

Closed: every sign-off check at every level and for revision B, with the committed abstracts
equal to a rebuild; the clock tree's skew, balance and insertion bars (record r13); the spare
groups of every level; the idle status with its cases, its review (rows I1 to I11 of the design
review, and A1 closed by the idle runs) and its metal-only ECO on the tail and both tops; the
tail's input hold lead in its constraints; a cluster unit case that holds the coefficient access
cycles and kills top control mutant 104; the overload guard; the outline at about 2.5:1 and 53%;
function on the RTL and on both netlists in all twelve testbench runs; scan shift through all 24
chains with every spare flop on a chain; flat timing across the levels; hand-off views of every
level and of revision B.

Open:
- The base of the top as laid out now (balanced on routed wires, record r13) was signed off only
  with the idle status on it; the whole runs of the base alone ran on its first layout, before the
  two changes of its clock tree (top +75.2 / +0.9 ps, revision B passing too), and are excerpted
  in `runs/signoff/base/`.
- After a loss the overload guard withholds a channel's tail terms for about 2P+5 hops, up to two
  seconds at P = 187, all counted as underruns (interface specification, section 6).
- A DRAM_BASE or PARTITIONS write before a step-3 read of tail_idle has returned 1 may still give a
  wrong tail term; the interface specification, section 8, gives the outcome, and software must
  follow the sequence of section 4.4. The fabric must answer writes only once they are visible
  (integration notes, section 3), which the project cannot test.
- The bench's twelve runs took 47 to 54 s in the sign-off bench checks of 2026-12-27 (the release
  run's four and CI's), against the aim of under 40 s. Run one after the other on the same
  machine, the bench took 46.8 s against 57.2 s before its clock-edge functions were made static
  and its stream server stopped polling. The stimulus at the ports is the same, by a hash of every
  port at both clocks' edges in all eighteen runs, and no mutant kill was lost at any level. The
  overload case and the five idle runs run beside the twelve (`make bench-overload`, `make
  bench-idle`), so they count in neither the sign-off bench nor its mutants.
- Surviving mutants in the whole runs: cluster 4, 20, 24, 27 and control 106; tail 15, 17, 19 and control 92, 106; top 1, 16 and control 103, 104, 110 (104 is killed by the new cluster unit case). Each is killed by a unit-bench case or
  explained in record r10; the whole runs list them because sign-off runs the top bench alone.
- The write queue's 64 x 27 addresses are built from flops, storage of register-file shape.
- The top's drop meets 1.5% with straps on the lines where the check loads each partition's current
  (record r05). The Murphi models run at two channels, not at the tail's 16.
- The insertion bar of 500 ps is a design target of the engine, not derived (specification, section 9).
- The floorplan places the partitions up to 36 nm off their configured corners, so the seams are
  3.960 to 4.008 um.
- rtl/ holds the base; the idle status is the patch `eco/tail_idle.patch`, which make applies to a
  copy, as the ECO rule of the requirements asks.

## Release 1.2

Release 1.2 gives every level spare cells, so
that a fault found after tapeout can be mended in metal alone, and shows that with a real change: the tail-idle status that
design review A1 asked for, added to the routed tail and both tops with metal and vias only.

What changed, and why:
- Spare groups in every level (specification, section 8.5): 11 gates (LVT inverters, a buffer,
  NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, AO22, XOR2), a scan flop on the clock root and a
  scan chain, and a tie cell, in every 21.6 x 16.2 um grid cell that holds a register. The top keeps
  revision B's island. `make check-spares` holds the count by kind, the share and the 37.8 um
  distance bar, and fails on release 1.1's layouts (record r11).
- The base is laid out from its own sources. The tail's pins come from a committed pin script
  generated from release 1.1's floorplan, which keeps their order by edge; the pin placer on the new
  netlist had moved 716 of 777. The top is laid out on the current tail views, and make builds no
  other release. The tail's 30 ps input hold lead moved from the flow into its constraints, so its
  views and sign-off carry what its layout was closed against.
- Revision B laid again by its scripts on the new revision A: 71 cells added, 81 spares used, 4 buffers, 46 removed, 0 moved, 0 router violations.
- The top's routed repair aims at 12 ps of hold and keeps 12% of slew in hand, and its leaves span
  at most 40 um, after the first base layouts missed sign-off's hold by 1.3 ps and its slew limit on
  one pin, and then flat timing's hold by 0.8 ps (record r11).
- The top's clock tree is balanced on routed wires in both directions (record r13). Groups that
  come more than 10 ps late are brought forward by taking tree buffers out above them, by joining
  a clock gate or leaf to the net one level up, or by a larger leaf buffer; clock buffers join the
  region of their loads; the delay balance leaves groups less than 18 ps early alone. The earlier
  candidate `66f10cf` spread its registers over 120.5 ps with 571.2 ps of insertion, because the
  combiner's gated branches on the strip above the tail came up to 100 ps late on routed wires;
  this commit's spread is 51.0 ps and insertion 493.2 ps. The clusters and the tail are unchanged.
- STATUS.tail_idle (specification, section 4.6; interface specification, sections 4.2 to 4.4, 7 and
  8): one tail register with no reset over the stores that lead to a DRAM access, a new tail port
  `tail_idle`, and STATUS bit 3 in the top. Software clears ENABLE, reads ENABLE back and polls
  STATUS until tail_idle reads 1 before it reuses the old DRAM window or changes DRAM_BASE or
  PARTITIONS; this replaces the 2 ms rule. The specification was reviewed before the change was
  built (rows I1 to I11); its cases were written first, from the specification.
- The change as a metal-only ECO (`eco/metal.tcl` with `eco/idle_tail.tcl` and
  `eco/idle_top.tcl`, records r12 and r14): each gate takes the nearest free spare of its kind,
  the register takes the spare flop nearest the new port and its name, so that the long wire
  lies on its data input, and only the changed nets are routed again. The RTL of the change
  is `eco/tail_idle.patch`, applied by make to a copy of `rtl/`, and each ECO netlist proves equal
  to it in sign-off's equiv and rtl checks.
- Top control mutant 104 is killed by a new cluster unit case that holds the coefficient bank
  cycles and the cfg_req to cfg_ack bound of the specification, section 3.5 (record r10).

The spare plan's figures per level (spare check on the base layouts). In the tail with the idle
status, the group whose flop became the idle register no longer holds every kind, so the check
counts 49 groups and 649 spares there, and the farthest register lies 25.7 um from a whole group
(`runs/checks.txt`), within the bar of 37.8 um.

| Level | Groups | Spare cells with ties | Share of the cells | Worst register distance |
|---|---|---|---|---|
| `conv_cluster` | 29 | 377 | 2.07% | 17.6 um |
| `conv_tail` | 50 | 650 | 1.44% | 19.0 um |
| `conv_top` | 55 and the island | 808 (island 93) | 4.83% | 18.6 um |

The metal-only ECO's figures per level (ECO reports and sign-off's frozen check):

| Level | Spares used | Cells added, removed, moved, resized | Nets rerouted | Router violations | Frozen against its base |
|---|---|---|---|---|---|
| `conv_tail` | 43 gates and a flop | 0, 0, 0, 0; one port added | 127 | 0 | PASS (base layers, placement, clock tree, pins and pin order but the new port) |
| `conv_top` | 9 gates | 0, 0, 0, 0 | 32 | 0 | PASS (ports, base layers, placement, clock tree, pins, pin order, outline) |
| `conv_top_revb` | 9 gates | 0, 0, 0, 0 | 32 | 0 | PASS against revision B's base (the same items) |

The idle cases, before and after (make bench-idle; record r12):

| Run | Release 1.1's RTL (the base) | With the change |
|---|---|---|
| `idle_window` | FAIL: tail_idle read 0 49 edges after the last activity, bound 37 | PASS |
| `idle_overload` | FAIL: tail_idle read 0 45 edges after the last activity | PASS |
| `idle_status` | FAIL: STATUS reads 0 after reset, expected 8 | PASS |
| `idle_reset` | FAIL: STATUS reads 0 after reset from a random state, expected 8 | PASS |
| `idle_base_write` | FAIL: tail_idle read 0 56 edges after the last activity | PASS |

With the poll of STATUS left out, the DRAM model flags the old window's use after its release,
and the scoreboard the wrong result that nothing counts, so the runs also hold the sequence itself.

`make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of commit `a1c43a7` with an empty
`build/` on 2026-12-27 from 07:52 and exited 0 at 09:52. It laid out every level, revision B and
the idle layouts (07:52 to 08:13), ran the release sign-off of all four levels (08:13 to 09:20) and
then the project's own checks (excerpts in `runs/signoff/release-1.2/`):

| Level | Verdict (release) | Setup / hold | Lock, record and rebuilt checks |
|---|---|---|---|
| `conv_cluster` | SIGNOFF PASS, 30 checks | +51.2 / +11.2 ps | pass, pass (18 figures), pass |
| `conv_tail` | SIGNOFF PASS, 31 checks, frozen among them | +9.7 / +6.9 ps | pass, pass (18), pass |
| `conv_top` | SIGNOFF PASS, 32 checks, levels and frozen among them | +59.6 / +10.7 ps | pass, pass (19), pass |
| `conv_top_revb` | SIGNOFF PASS, 32 checks, levels and frozen among them | +61.9 / +10.7 ps | pass, pass (19), pass |

The own checks of the same run all passed (`runs/checks.txt`). The bench checks' twelve runs took
47 to 54 s there, with the local CI run beside the first two. Earlier candidates passed their
release runs too: `c85f2b0` (tail +1.0 ps, the idle register next to its data input) on
2026-12-27, and `66f10cf` on 2026-12-26, which missed the clock tree's skew and insertion bars;
both differ from this release only in the tail's idle register and, for `66f10cf`, the tops'
clock tree and repair. To rebuild the release, clone the repository, check out commit `a1c43a7`,
link or create an empty `build/`, and run `make signoff SIGNOFF_FLAGS=--release`.

Integration takes again every view of every level, since the base was laid out again: LEF,
Liberty, netlist, SPEF, GDS and SDC of the cluster, the tail and both tops. The tail's LEF gains
the output pin `tail_idle` on M5 at the south edge (x = 349.692 um), and its SDC constrains it
like the other tail outputs. Software follows the new sequence of the interface specification,
section 4.4, and the integration notes, section 7.

## Release 1.1

Release 1.1 is commit `74b1e68`. It makes the tail's results exact or counted
under every load, as the interface specification, section 3.4, promises. The chip's FFT engine and
DRAM are shared with other blocks, so a neighbour can break the tail's load condition, and release
1.0 then put out wrong tail terms that nothing flagged.

What changed, and why:
- The tail's overload guard (specification, section 4.4): a sample beat dropped at a full
  sample-beat queue, a job refused by the full job queue and forward reads that return after the
  channel has reached hop j+4 each count as a loss of that channel. The channel's ready block is
  cleared and its ready marks are ignored until a sample of block h+2P+4, so every result is exact
  or counted in UNDERRUN_COUNT and STATUS.underrun, for any order and rate of samples. Its design
  was reviewed before it was built, and the first, global design was replaced after the review and
  the Murphi model showed that it could hold forever or let a wrong block through at unequal channel
  rates (design review G1 to G10).
- The tail laid out again on release 1.0's floorplan and pins, after three ECO trials missed the
  limit of 150 added cells (table below). Its data inputs are repaired for hold against a launch
  30 ps before its mean clock, since the top drives some of them straight from its ports.
- The committed abstracts in `views/`, held equal to a rebuild by every whole run; release 1.0's
  tail rebuilt from its commit in `build/release-1.0/` for the top's layout and the ECO trials;
  the clock balance's derates read from the constraints; review rows A1 to A5 of release 1.0's
  architecture changes; cluster and tail unit cases for the surviving mutants (record r10).

The overload cases, before and after:

| Case | Release 1.0 (commit `b8264f4`) | Release 1.1 |
|---|---|---|
| tail unit `overload` (2 channels, P = 3, write stall, held FFT job) | FAIL: 1,058 wrong tail samples, none counted | PASS: no wrong tail sample, tail samples back from block h+2P+4 |
| top `tail_late +overload` (4 channels, P = 2, slow DRAM and FFT, write stall) | FAIL: a result that matches neither model value, not counted | PASS: 3,678 results without their tail term, UNDERRUN_COUNT 3,678 |

Until the tag the top case required tail terms again from 2P+35 blocks after the job queue caught
up, the bound of the first, global design. Since then it requires them from 2P+8 blocks, the
specification's h+2P+5 with 3 blocks of slack. That run (make bench-overload, 2026-12-26 15:50,
with the twelve sign-off runs passing beside it) passed in 8.5 s: tail terms were required from
block 24, and the last result of channel 0 without one was in block 18.

The ECO trials on the routed tail of release 1.0, by the scripts of revision B (release 1.1's
`make tail-eco` repeats trial 4, on the built guard). Trials 1 to 3 were stopped before routing.

| Trial | Guard | Changed registers | Cells added | Moved | Router violations |
|---|---|---|---|---|---|
| 1 | hold for 32(P+3) jobs of all channels (later found unsound) | 31 | 389 | not reached | not reached |
| 2 | per channel, 9-bit release and 5-bit oldest read | 273 | 1,427 | not reached | not reached |
| 3 | per channel, 5-bit coarse release, check at the last read | 129 | 1,152 | not reached | not reached |
| 4 | per channel, release in the ready table (built) | 193 | 993 | 0 | 4,261 |

The tail laid out again has setup +11.4 ps and hold +7.2 ps at sign-off (release 1.0: +18.0 and
+7.5 ps), 6,991.2 um2 of placed cells (6,904.2), a mean register latency of 251.3 ps (233.8) and the
same 777 pins. Its tree's leaves hold at most 32 sinks, which kept the top's skew over all registers
at 52.2 ps (record r09).

`make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of `74b1e68` with an empty `build/`
on 2026-12-26 from 14:08 and exited 0 at 15:25. It built release 1.0's tail from its commit, laid
out every level and revision B, ran the release sign-off of all four and then the project's own
checks, the top bench's overload case among them (log excerpts in `runs/signoff/release/`):

| Level | Verdict (release) | Setup / hold | Written |
|---|---|---|---|
| `conv_cluster` | SIGNOFF PASS, 29 checks | +38.3 / +13.4 ps | 14:31 |
| `conv_tail` | SIGNOFF PASS, 29 checks | +11.4 / +7.2 ps | 14:41 |
| `conv_top` | SIGNOFF PASS, 30 checks, levels among them | +66.2 / +2.6 ps | 14:55 |
| `conv_top_revb` | SIGNOFF PASS, 31 checks, frozen among them | +65.9 / +2.6 ps | 15:10 |

Each release run passed its record check against `runs/signoff.csv` and its rebuilt check against
`views/`, and the clean layouts equal the signed-off ones by DEF checksum. The own checks gave the
figures of `runs/checks.txt` again (flat timing +30.2 / +3.2 ps, clock skew 52.2 ps), and the
overload case passed in 15.6 s. The lock check was not
applicable there, because the clone stands outside the workspace that holds the locked limits;
the whole runs in the workspace passed it. CI (`.ci/run` on a fresh clone with an empty HOME)
passed on `74b1e68`. To rebuild the release, clone the repository, check out commit `74b1e68`,
link or create an empty `build/`, and run `make signoff SIGNOFF_FLAGS=--release`; its make
builds release 1.0's tail from commit `b8264f4` by itself.

Integration takes again the tail's three Liberty views, netlist, SPEF and GDS, and the Liberty
views and GDS of both top revisions. Every LEF is unchanged apart from its generator line
(integration notes, section 10).

## Release 1.0

Release 1.0 is commit `b8264f4`. Its design was signed off in the whole runs of
05:58 to 07:41 on 2026-12-26: RTL of commit `16b9aa7` with revision B as the patch in `eco/`, and
the flow of commit `31f1b8e`. Later
commits change documents, and tidy the route, floorplan and clock-balance scripts, the tail unit
bench and a Murphi model without changing a result: a rebuild of every level and revision B with
them gave DEFs identical by checksum, the tail unit bench passed all 19 runs and the Murphi models
found no error.

`make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of `b8264f4` with an empty `build/`
on 2026-12-26 and exited 0. It laid out every level and revision B, ran the release sign-off of
all four and then the project's own checks (log excerpts in `runs/signoff/release/` as of commit
`d5fc012`):

| Level | Verdict (release) | Setup / hold | Written |
|---|---|---|---|
| `conv_cluster` | SIGNOFF PASS, 28 checks | +38.3 / +13.4 ps | 08:04 |
| `conv_tail` | SIGNOFF PASS, 28 checks | +18.0 / +7.5 ps | 08:15 |
| `conv_top` | SIGNOFF PASS, 29 checks, levels among them | +49.9 / +2.6 ps | 08:28 |
| `conv_top_revb` | SIGNOFF PASS, 30 checks, frozen among them | +49.6 / +2.6 ps | 08:42 |

Each release run compared its figures with `runs/signoff.csv` and found them within the record's
bounds; the figures are the same as those of its whole runs, since the clean layouts are
identical to the signed-off ones (DEF checksums of all four compared). The own checks of the same run passed: scan shift,
X after reset, flat timing (setup +30.2 ps, hold +3.2 ps), targets (clock-tree skew 51.5 ps) and
floorplan (2.51:1, 53.9%). The lock check was not applicable there, because the clone stands
outside the workspace that holds the locked limits; the whole runs in the workspace passed it.
What was open at that release is listed in its own README. To rebuild it, clone the repository,
check out commit `b8264f4`, link or create an empty `build/`, and run
`make signoff SIGNOFF_FLAGS=--release`.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command (run by `.ci/run`): model tests, lock/design/bench/mutants, the top bench's overload case and idle runs, flow through placement of the cluster with synthesis of the tail and top with the idle status, early checks of every level, floorplan check, equivalence of the placed cluster |
| `make all-levels` | every level from synthesis to GDS and hand-off views (cluster, tail, then top) |
| `make LEVEL=<level> views` | the hand-off views of one level in `build/<level>/views/` (table below) |
| `make eco` | revision B on the routed top of revision A, to GDS and views in `build/eco/views/`, and its generated [frozen] list |
| `make abstracts` | copies the LEF and Liberty views of the release's levels (base cluster, tail and both tops with the idle status) from a build into `views/` |
| `make idle` | the idle status as a metal-only ECO on the tail, the top and revision B, with GDS, views and generated [frozen] lists in `build/idle-tail/`, `build/idle-top/` and `build/idle-revb-top/` |
| `make bench-idle` | the five idle runs of the top bench on the RTL with the change (about 10 s) |
| `make check-spares` | the spare plan's check on every level's final layout |
| `make bench-overload` | the top bench's `tail_late` run with its overload phase (about 9 s, beside the twelve sign-off runs) |
| `make signoff` | everything above from a clean checkout, then the sign-off of every level and the project's own checks; `SIGNOFF_FLAGS=--release` gives the release runs |
| `make LEVEL=<level> picture`, `make LEVEL=conv_top clock-picture` | placement and clock-tree pictures in `runs/` |
| `make model` | the Murphi models of the tail's DRAM ordering (outside CI) |
| `make bench-run` | the twelve runs of the top-level testbench in Verilator |

The hand-off views of each level land in `build/<level>/views/` and those of revision B in
`build/eco/views/`, as listed below. The LEF and Liberty of each are also committed in `views/`.
The release's tail and tops are those of `make idle`, whose views land beside their layouts; the
base's in `build/<level>/views/` are the start of that ECO.

| View | File | Target |
|---|---|---|
| Routed database | `<name>.odb` | `make LEVEL=<level> views`, `make eco` |
| GDS | `<name>.gds` | same |
| LEF abstract | `<name>.lef` | same |
| Liberty at SS, TT and FF, with the clock pins' insertion delay | `<name>_slow.lib`, `_typical.lib`, `_fast.lib` | same |
| Gate netlist | `<name>.v` | same |
| SPEF for each corner (one extraction: the kit has one set of RC rules) | `<name>_slow.spef`, `_typical.spef`, `_fast.spef` | same |
| SDC for each mode | `<name>_func.sdc`, `<name>_shift.sdc` | same |
| Mean register latency behind each clock pin | `<name>_latency.tcl` | same |

Figures that rest on the SRAM's or register file's typical-only view (their paths' timing, power
and drop) are estimates.

`build/` holds every generated file and is never committed. The tools that the project needs are the
sign-off command `signoff` (the project's sign-off), the synthesis, place-and-route, four-state
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3
with numpy and pytest, and `rumur` for the Murphi models.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | overwrite models of the SRAM and the register file |
| `tb/`, `tests/` | top-level testbench; unit benches of the cluster, tail and top; vectors in `tests/cases/` |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `constraints/` | SDC of each level in functional and scan shift mode |
| `flow/` | one Tcl script per layout stage, with the settings of each level |
| `eco/` | ECO stages, revision B's RTL patch and settings, the idle status's RTL patch, metal-only edit and settings |
| `views/` | committed LEF and Liberty views of every level and revision B (generated) |
| `checks/` | the project's own checks (scan shift, X after reset, flat timing, cross-level targets, floorplan, spares) |
| `murphi/` | DRAM ordering models |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, design review, DRAM ordering |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names a particular tool |
