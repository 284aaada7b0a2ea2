# Launeddas-CONV convolution engine

A 16-channel low-latency convolution engine for a professional audio processor, in ASAP7 at
983.04 MHz (10,240 cycles per 96 kHz sample period). The first 512 taps of each channel run in
direct form in four FIR cluster partitions (`conv_cluster`), and the tail of up to one second runs
in the frequency domain in the tail partition (`conv_tail`), with DRAM and the chip's FFT engine.
The top level (`conv_top`) sums the partials with the tail sample, shifts and saturates to 24
bits, and gives every result exactly 800 cycles after its sample. Revision A truncates the shifted
sum. Revision B (`conv_top_revb`), a scripted ECO on revision A's routed database, rounds half to
even.

![Top-level placement: partitions, memories and cells by unit](runs/conv_top.png)

## Targets and results

The table compares the targets with the results of release 1.2. Sign-off figures come from its
release run, own-check figures from `runs/checks.txt`, and estimates (est.) from the flow's reports.
Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 / 8 ps setup / hold uncertainty | setup / hold: cluster +51.2 / +11.2 ps, tail +9.7 / +6.9 ps (port path +134.7 ps), top +59.6 / +10.7 ps, revision B +61.9 / +10.7 ps (both modes, SS/TT/FF) | sign-off slack |
| AHB clock | 2.5 ns, 75 ps | passes at the top | sign-off slack |
| Modes | func and 200 MHz shift | both timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held | sign-off sdc |
| Fixed latency | 800 cycles | 800 min, 800 max | bench figure |
| Head cycles | 512 | 512 | bench figure |
| Tail CMAC rate | at least 90 per 100 cycles | 99 | bench figure |
| Overload | every result exact or counted | tail case `overload`, top case `tail_late +overload` pass | r09, make bench-overload |
| Tail idle status | reads 1 only with no tail DRAM work, within 37 edges | five idle runs fail on release 1.1's RTL, pass with the change | r12, make bench-idle |
| Coverage and mutants | 90% lines and branches, mutants 85% of 30, 70% of 20 | lines / branches, mutants of 30 / 20: top 99.1% / 98.0%, 28 / 17; revision B 28 / 17; cluster 100% / 100%, 26 / 19; tail 97.9% / 96.7%, 27 / 18 | sign-off coverage, mutants; r10 |
| SLVT share | at most 25% | 9.3% of 134,935 cells (cluster 11.4%, tail 7.3%, top 5.1%) | own check |
| Outline | about 2.5:1 at 53%, at most 78,000 um2 | 441.018 x 176.040 um, 2.51:1, 77,637 um2; 53.2% at the floorplan | own checks, sign-off goals |
| Routing layers | M1-M5, M1-M6, M1-M7 | held at each level | sign-off routing |
| Channels between partitions | at most 12 um | 3.96 to 4.01 um seams, 8.1 um top channel | own check |
| Static IR drop (VDD / VSS) | 1.5% per level | cluster 0.32% / 0.33%, tail 0.65% / 0.74%, top 1.29% / 1.04% at the tail's pins | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at every level | sign-off drc, lvs |
| Flat timing across levels | no negative slack | setup +24.0 ps, hold +6.9 ps (FF) | own check, r13 |
| Clock tree | skew 60, balance 30, insertion 500 ps | skew 51.0 ps (top 38.3, partitions 22.1 to 35.5 ps), means -2.5 to +15.0 ps from the top's, insertion 493.2 ps | own check, r13 |
| Spare cells | specification, section 8.5, within 37.8 um | cluster 29 groups (2.1%), tail 50 (1.4%), top 55 and the island (4.8%); worst 17.6, 19.0, 18.6 um in the base, 25.7 um in the tail with idle | own check, r11, r14 |
| Size | about 122,000 cells, 22 macros | 134,935 cells as placed (est.), 22 macros | flow reports |
| Revision B | at most 150 cells added, 300 moved | 71 added, 81 spares used, 4 buffers, 46 removed, 0 moved, 0 router violations | ECO report |
| Idle status as a metal-only change | no cell added, removed, moved or resized | tail 44 spares, tops 9 each; 0 added, moved or resized; frozen base layers pass | ECO reports, sign-off frozen, r12 |

## Status

Release 1.2 is commit `a1c43a7`. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a
clean clone with an empty build folder (2026-12-27, 07:52 to 09:52), gave `SIGNOFF PASS` at all
four levels with the lock, record and rebuilt checks passing, and every own check of the project
passed after it. CI (`.ci/run`) passed on `a1c43a7`.

Closed: every sign-off check at every level and for revision B, with the committed abstracts equal
to a rebuild, the clock tree's bars (record r13), the spare groups, the idle status with its cases,
review and metal-only ECO, the overload guard, the outline, function on the RTL and both netlists
in all twelve testbench runs, scan shift through all 24 chains, flat timing and the hand-off views.

Open (the full list with reasons is in [Convolution Engine Releases](doc/releases.rst), section
3.9, and the records in `runs/`):
- The top's base as laid out now was signed off only with the idle status on it.
- After a loss the overload guard withholds a channel's tail terms for about 2P+5 hops.
- A DRAM_BASE or PARTITIONS write before tail_idle reads 1 may give a wrong tail term.
- The bench's twelve runs took 47 to 54 s, against the aim of under 40 s.
- Surviving mutants, each killed by a unit-bench case or explained in record r10.
- The write queue's addresses are flops, the top's drop relies on straps, the Murphi models run at
  two channels, the 500 ps insertion bar is not derived, and the seams are 3.960 to 4.008 um.
- The idle status is the patch `eco/tail_idle.patch` on the base in `rtl/`.

The project's sign-off is the installed `signoff` command, and only `SIGNOFF PASS` is signed off.
The project also needs the synthesis, place-and-route, four-state simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest, and
`rumur` for the Murphi models.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command (run by `.ci/run`): model tests, lock/design/bench/mutants, the top bench's overload case and idle runs, flow through placement of the cluster with synthesis of the tail and top with the idle status, early checks of every level, floorplan check, equivalence of the placed cluster |
| `make all-levels` | every level from synthesis to GDS and hand-off views (cluster, tail, then top) |
| `make LEVEL=<level> views` | the hand-off views of one level in `build/<level>/views/` |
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

To rebuild release 1.2, clone the repository, check out commit `a1c43a7`, link or create an empty
`build/`, and run `make signoff SIGNOFF_FLAGS=--release`. Releases 1.0 and 1.1 are rebuilt in the
same way, and their history is in [Convolution Engine Releases](doc/releases.rst).

`build/` holds every generated file and is never committed. Hand-off views land in
`build/<level>/views/` and `build/eco/views/`, and those of the release's tail and tops beside the
layouts of `make idle`. Their LEF and Liberty are also committed in `views/`.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | SystemVerilog, one module per file, and memory models |
| `tb/`, `tests/`, `model/` | testbenches, unit benches, vectors in `tests/cases/`, reference model |
| `constraints/`, `flow/`, `eco/` | SDC, one Tcl script per layout stage, ECO stages and patches |
| `views/`, `checks/`, `murphi/` | committed abstracts, own checks, DRAM ordering models |
| `signoff/`, `designs/` | sign-off configurations, design descriptions |
| `doc/` | specification, interface, integration, review, DRAM ordering, releases |
| `runs/` | run table, run records, sign-off excerpts, pictures |
| `tools/` | everything that names a particular tool |
