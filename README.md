# Launeddas-CONV convolution engine

A 16-channel low-latency convolution engine for a professional audio processor, in ASAP7 at
983.04 MHz (10,240 cycles per 96 kHz sample period). Each channel's first 512 taps run in direct
form in four FIR cluster partitions (`conv_cluster`, 128 taps and four 256x128 SRAMs each). Its
tail, up to one second, runs as uniformly partitioned frequency-domain convolution in the tail
partition (`conv_tail`, six 128x64 register files, an AXI4 master to DRAM and the chip's FFT
engine). An overload guard in the tail keeps every result exact or counted as an underrun under
any load of the shared FFT engine and DRAM. The top level (`conv_top`) sums the partials with the
tail sample, shifts and saturates to 24 bits, and gives every result exactly 800 cycles after its
sample. Revision A truncates the shifted sum. Revision B, made as a scripted ECO on revision A's
routed database, rounds half to even.

![Top-level placement: partitions, memories and cells by unit](runs/conv_top.png)

## Status

Release 1.1 is **signed off** at every level: `SIGNOFF PASS` for `conv_cluster` (29 checks),
`conv_tail` (29 checks), `conv_top` (30 checks, its levels check among them) and revision B
(`conv_top_revb`, 31 checks, frozen among them), in the whole runs with `--record` of
2026-12-26 excerpted in `runs/signoff/`. Each run's rebuilt check holds the committed abstracts in
`views/` equal to a fresh build. Every project check passes on the same layouts (`runs/checks.txt`):
scan shift, X after reset, flat timing, the targets across levels and the floorplan check. The
pending list is empty. The release runs of every level passed too (Release 1.1).

The tail of release 1.1 carries the overload guard of the specification, section 4.4. It was
tried as an ECO on the routed tail of release 1.0 in four trials, which added 389 to 1,427 cells
against the late-change limit of 150, so the tail was laid out again from its RTL on release 1.0's
floorplan and pins (record `runs/r09_tail_overload_guard.rst`). Its LEF equals release 1.0's
apart from the generator line, so the top and revision B keep their layouts and take the new tail
in their GDS, views and sign-off.

The table below compares the targets with the measured results. Sign-off figures come from the
whole runs with `--record` of 2026-12-26 (cluster 12:31 on the layout that make rebuilds
identical to release 1.0's; tail 13:19, top 13:32 and revision B 13:48 on the layouts of
commit `c3ab48e`). Own-check figures come from `runs/checks.txt` (runs of 13:16 to 13:48, same layouts), and
layout estimates (marked est.) from the flow's own reports. Commits after the release commit
`74b1e68` change documents, one comment of the RTL (the tail's netlist is unchanged by checksum),
the top overload case's bound, the DRAM model's code and make variables, and no layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 ps setup and 8 ps hold uncertainty | cluster +38.3 ps setup, +13.4 ps hold; tail +11.4 / +7.2 ps; top +66.2 / +2.6 ps; revision B +65.9 / +2.6 ps (both modes, SS/TT/FF) | sign-off slack |
| AHB clock | 2.5 ns, 75 ps | passes at the top | sign-off slack |
| Modes | func and 200 MHz shift | both timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held | sign-off sdc |
| Fixed latency | 800 cycles | 800 min, 800 max | bench figure |
| Head cycles | 512 | 512 | bench figure |
| Tail CMAC rate | at least 90 per 100 cycles | 99 | bench figure |
| Overload | every result exact or counted, under any load | tail unit case `overload`: 1,058 wrong tail samples on release 1.0, none on 1.1; top case `tail_late +overload`: an uncounted wrong result on 1.0, 3,678 results without tail term all counted on 1.1 | r09 |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | top 99.1% lines, 98.0% branches, 28 of 30, 17 of 20; revision B 28 of 30, 17 of 20; cluster 100% / 100%, 26 of 30, 19 of 20; tail 97.9% / 96.7%, 27 of 30, 18 of 20 | sign-off coverage, mutants; r10 |
| SLVT share | at most 25% | 4.9% of 129,273 cells (cluster 4.6%, tail 5.4%, top 5.1%) | own check |
| Outline | about 2.5:1 at 53%, at most 78,000 um2 | 441.018 x 176.040 um, 2.51:1, 77,637 um2; flat block 53.9% at the floorplan, 58.0% final | own checks, sign-off goals |
| Routing layers | M1-M5, M1-M6, M1-M7 | held at each level | sign-off routing |
| Channels between partitions | at most 12 um | 3.96 to 4.01 um seams, 8.1 um top channel | own check |
| Static IR drop | 1.5% per level | cluster 0.30% / 0.45%, tail 0.65% / 0.74%, top 1.29% / 1.04% at the tail's pins (VDD / VSS) | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at every level | sign-off drc, lvs |
| Flat timing across levels | no negative slack | setup +30.2 ps, hold +3.2 ps (FF), every net annotated | own check |
| Clock tree | skew 60 ps, balance 30 ps (specification, section 9) | skew 52.2 ps over all registers, partitions -19.7 to +6.8 ps from the top's mean, insertion 484.2 ps | own check |
| Size | about 122,000 cells, 22 macros | 129,273 cells as placed (est.), 22 macros | flow reports |
| Revision B | at most 150 cells added, 300 moved | 80 added, 71 spares used, 0 moved, 0 router violations | ECO report |
| Overload guard as a late change | at most 150 cells added, 300 moved | missed in four ECO trials (389, 1,427, 1,152 and 993 added; the last moved none and left 4,261 router violations); tail laid out again | r09 |

Closed: every sign-off check at every level and for revision B, with the committed abstracts
equal to a rebuild; the overload guard, with its cases at the tail and the top, its review (rows
G1 to G10 of the design review) and the Murphi load model at loads beyond the condition; the review
of release 1.0's architecture changes (rows A1 to A5, A1 open); the outline at about 2.5:1 and 53%;
the clock tree's balance to the partitions; function on the RTL and on both netlists in all twelve
testbench runs; the 800-cycle slot, head cycles and the tail's CMAC rate; scan shift through all
24 chains; flat timing across the levels; the clock balance's derates read from the constraints;
hand-off views of every level and of revision B.

Open:
- The tail guard could not be made as an ECO within 150 added cells (best trial 389, and 993 for
  the built per-channel guard). A correct guard needs state in every channel, and the cone copy
  of the ECO scripts takes each changed register's whole fan-in cone, since the base keeps only
  register names. The tail was laid out again instead (r09).
- After a loss the guard withholds a channel's tail terms for about 2P+5 hops, up to two seconds
  at P = 187, all counted as underruns. While it holds, forward FFT jobs of that channel may carry
  ring words that no sample wrote (interface specification, section 6).
- No register shows that the tail is idle, so software keeps the old DRAM window for 2 ms after the
  last ENABLE bit falls (design review A1, integration notes section 7).
- A DRAM_BASE write sends sample writes and tail-sample reads that a disabled channel still has
  queued in the tail to the new window, so results of that channel still in flight may carry a
  wrong tail term (interface specification, DRAM_BASE).
- The bench's twelve runs take about 50 s when sign-off builds them, against the aim of under
  40 s. The top-level overload case (about 9 s) therefore runs beside them (`make bench-overload`),
  so it counts in neither the sign-off bench nor its mutants.
- Surviving mutants in the whole runs: cluster 4, 20, 24, 27 and control 106; tail 15, 17, 19 and control 92, 106; top and revision B 1, 16 and control 103, 104, 110. Each is killed by a unit-bench case or
  explained in record r10, except top control 104 (a coefficient access repeated until its
  acknowledge), which is neither killed nor shown equivalent.
- The write queue's 64 x 27 addresses are built from flops, storage of register-file shape.
- The top's drop meets 1.5% with straps on the lines where the check loads each partition's current
  (record r05). The Murphi models run at two channels, not at the tail's 16.
- The unit sizes in the specification, section 1, come from the RTL of commit 6657bf6, before the
  tail's per-job copies and the overload guard.
- The insertion bar of 500 ps is a design target of the engine, not derived (specification, section 9).
- The floorplan places the partitions up to 36 nm off their configured corners, so the seams are
  3.960 to 4.008 um.

## Release 1.1

Release 1.1 is commit `74b1e68`, tagged `v1.1`. It makes the tail's results exact or counted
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

The ECO trials on the routed tail of release 1.0, by the scripts of revision B (`make tail-eco`
repeats trial 4, on the built guard). Trials 1 to 3 were stopped before routing.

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
passed on `74b1e68`. To rebuild the release, clone the repository, check out `v1.1` (commit
`74b1e68`), link or create an empty `build/`, and run `make signoff SIGNOFF_FLAGS=--release`.

Integration takes again the tail's three Liberty views, netlist, SPEF and GDS, and the Liberty
views and GDS of both top revisions. Every LEF is unchanged apart from its generator line
(integration notes, section 10).

## Release 1.0

Release 1.0 is commit `b8264f4`, tagged `v1.0`. Its design was signed off in the whole runs of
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
check out `v1.0` (commit `b8264f4`), link or create an empty `build/`, and run
`make signoff SIGNOFF_FLAGS=--release`. Release 1.1's make rebuilds release 1.0's tail from that
commit by itself, in `build/release-1.0/`.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command (run by `.ci/run`): model tests, lock/design/bench/mutants, the top bench's overload case, flow through placement of the cluster with synthesis of the other levels, early checks of every level, floorplan check, equivalence of the placed cluster |
| `make all-levels` | every level from synthesis to GDS and hand-off views (cluster, tail, then top) |
| `make LEVEL=<level> views` | the hand-off views of one level in `build/<level>/views/` (table below) |
| `make eco` | revision B on the routed top of revision A, to GDS and views in `build/eco/views/`, and its generated [frozen] list |
| `make abstracts` | copies the LEF and Liberty views of every level and revision B from a build into `views/` |
| `make tail-eco` | repeats the trial of the overload guard as an ECO on release 1.0's routed tail; it stops at the limit of 150 added cells |
| `make bench-overload` | the top bench's `tail_late` run with its overload phase (about 9 s, beside the twelve sign-off runs) |
| `make signoff` | everything above from a clean checkout, then the sign-off of every level and the project's own checks; `SIGNOFF_FLAGS=--release` gives the release runs |
| `make LEVEL=<level> picture`, `make LEVEL=conv_top clock-picture` | placement and clock-tree pictures in `runs/` |
| `make model` | the Murphi models of the tail's DRAM ordering (outside CI) |
| `make bench-run` | the twelve runs of the top-level testbench in Verilator |

The hand-off views of each level land in `build/<level>/views/` and those of revision B in
`build/eco/views/`, as listed below. The LEF and Liberty of each are also committed in `views/`.
The top's layout stages read release 1.0's tail views from `build/release-1.0/`, which make
builds from commit `b8264f4`, and its GDS, views and sign-off the current tail's.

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
| `eco/` | ECO stages, revision B's RTL patch and settings, and the settings of the tail guard's ECO trial |
| `views/` | committed LEF and Liberty views of every level and revision B (generated) |
| `checks/` | the project's own checks (scan shift, X after reset, flat timing, cross-level targets, floorplan) |
| `murphi/` | DRAM ordering models |
| `signoff/`, `designs/` | sign-off configurations, pending list and design descriptions |
| `doc/` | specification, interface, integration notes, design review, DRAM ordering |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names a particular tool |
