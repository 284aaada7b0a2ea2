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

The table compares the targets with the results of the layouts of release 1.4 (commit `75b6160`),
from its release run of 2026-12-28 (16:13 to 17:37), which ran the release sign-off of every level
and revision B and then the project's own checks on the same layouts. Estimates (est.) come from the
flow's reports. Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 / 8 ps setup / hold uncertainty | setup / hold: cluster +37.1 / +8.9 ps, tail +30.4 / +4.3 ps, top +55.3 / +7.3 ps, revision B +55.3 / +8.4 ps (both modes, SS/TT/FF) | sign-off slack |
| AHB clock, modes | 2.5 ns, 75 ps; func and 200 MHz shift | both modes timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held | sign-off sdc |
| Power, TT, sign-off workload | engine at most 132.4 mW, no level above release 1.2 | engine 75.38 mW (1.3: 75.50), cluster 12.91 (13.03), tail 19.38 (19.05) | sign-off power |
| Latency, head, tail rate | 800 cycles, 512 cycles, 90 per 100 cycles | 800 min and max, 512, 99 | bench figures |
| Overload, idle status | every result exact or counted; idle within 37 edges | overload case and all five idle runs pass | r09, r12, r17 |
| Coverage and mutants | 90% lines and branches, mutants 85% of 30, 70% of 20 | top 99.2% / 98.0%, 28 / 17; cluster 100% / 100%, 26 / 19; tail 98.0% / 96.8%, 26 / 18 | sign-off coverage, mutants; r10 |
| SLVT share | at most 25% | 5.8% of 131,757 cells | own check |
| Outline, layers | about 2.5:1 at 53%, at most 78,000 um2; M1-M5, M1-M6, M1-M7 | 441.018 x 176.040 um, 77,637 um2, 53.3% at the floorplan; layers held | own checks, sign-off |
| Channels | at most 12 um | 3.96 to 4.01 um seams, 8.1 um top channel | own check |
| Static IR drop (VDD / VSS) | 1.5% per level | cluster 0.23% / 0.26%, tail 0.31% / 0.27%, top 0.49% / 0.40% | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at every level | sign-off drc, lvs |
| Flat timing | no negative slack | setup +30.5 ps, hold +8.3 ps (FF) | own check |
| Clock tree | skew 60, balance 30, insertion 500 ps | skew 53.8 ps, partition means +1.3 to +17.7 ps from the top's, insertion 488.4 ps; read clocks 2.9 to 5.4 ps ahead of write clocks | own check, r19 |
| Spare cells | specification, section 8.5, within 37.8 um | 30, 51 and 56 groups plus the island; worst 16.3, 19.4, 18.8 um | own check, r17 |
| Size | about 122,000 cells, 22 macros | 131,757 cells as placed (est.), 22 macros | own check |
| Revision B | at most 150 cells added, 300 moved | 77 added, 75 spares used, 51 removed, 0 moved | ECO report |
| Scan | every chain shifts | 24 chains in revisions A and B: 697 (x16), 2,221 / 2,220 (x3), 1,177 / 1,175 / 1,174, 115; 23,674 scan flops | own check, r18 |

## Status

Release 1.4 is commit `75b6160`. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a clean
clone with an empty `build/`, exited 0 on 2026-12-28 (16:13 to 17:37) with SIGNOFF PASS at all four
levels and every own check passing, so the release is signed off as a whole. Its layouts are the
tail and the top laid out again for four port faults (record r17), the top with the clock slew
repair inside its routed balance (record r19), the cluster as in release 1.3, and revision B made
again by its scripts (77 cells added, 75 of them spares, 51 removed, 0 moved). CI (`.ci/run` on a
fresh clone with an empty HOME) passed on `75b6160` (15:33 to 15:51) and on `02fb625` (20:47 to
21:08). The later commits change records and documents only.

Closed: every sign-off check at every level and for revision B, the power target, the clock tree
(skew 53.8 ps, insertion 488.4 ps), the five idle runs, the spare groups, the overload guard, scan
shift through all 24 chains of both revisions (697 flops in each of chains 0 to 15, 2,221, 2,220,
2,220 and 2,220 in 16 to 19, 1,177, 1,175 and 1,174 in 20 to 22, 115 in 23), flat timing and the
hand-off views, with the committed abstracts equal to a rebuild.

Open (reasons in [Convolution Engine Releases](doc/releases.rst), sections 4.5 and 5.4, and in `runs/`):
- The power saving rests on the kit's memory views, which charge every clock edge in full.
- After a loss the overload guard withholds a channel's tail terms for about 2P+5 hops.
- A DRAM_BASE or PARTITIONS write before tail_idle reads 1 may give a wrong tail term.
- The bench's twelve runs take about 50 s, against the aim of under 40 s.
- Surviving mutants, each killed by a unit-bench case or explained in record r10.
- The write queue's addresses are flops, the Murphi models run at two channels, the 500 ps
  insertion bar is not derived, and the seams are 3.960 to 4.008 um.
- A routed clock balance that does not settle within 14 passes only prints a line; the clock
  tree check and sign-off then show the result.
- The balance's moves that bring late groups forward still overload a clock gate's net once
  before the slew repair sees it (the C1 source's gate became an ICGx5 in pass 1 of the shipped
  layout); they do not estimate the slew of the net that they load.
- `runs/signoff.csv` keeps the figures of the earlier release 1.4 runs. The release run found the
  new top and revision B figures within the record's bounds, and they were not recorded.
- The spare groups that the top's route stage adds mend registers that the legalizer pushed into
  a seam, not the crowding at the seam's mouth.

The metal-only ECO of release 1.2's idle status, which the current layouts do not use, is kept
in `eco/retired/`; it runs at commit `a1c43a7`.

The project's sign-off is the installed `signoff` command, and only `SIGNOFF PASS` is signed off.
The project also needs the synthesis, place-and-route, four-state simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest, and
`rumur` for the Murphi models.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command (run by `.ci/run`): model tests, unit benches, lock/design/bench/mutants, the top bench's overload case and idle runs, flow through placement of the cluster with synthesis of the tail and top, early checks of every level, floorplan check, equivalence of the placed cluster |
| `make all-levels` | every level from synthesis to GDS and hand-off views (cluster, tail, then top) |
| `make LEVEL=<level> views` | the hand-off views of one level in `build/<level>/views/` |
| `make eco` | revision B on the routed top of revision A, to GDS and views in `build/eco/views/`, and its generated [frozen] list |
| `make abstracts` | copies the LEF and Liberty views of every level and revision B from a build into `views/` |
| `make bench-idle` | the five idle runs of the top bench (about 10 s) |
| `make power-breakdown` | power by unit and cell class from the last whole sign-off runs (`tools/power_breakdown.py`) |
| `make check-spares` | the spare plan's check on every level's final layout |
| `make check-scan`, `make check-scan-cut` | scan shift through every chain of the three levels and revision B; the same shift on revision B's netlist with one chain link cut, which must fail |
| `make bench-overload` | the top bench's `tail_late` run with its overload phase (about 9 s, beside the twelve sign-off runs) |
| `make signoff` | everything above from a clean checkout, then the sign-off of every level and the project's own checks; `SIGNOFF_FLAGS=--release` gives the release runs |
| `make LEVEL=<level> picture`, `make LEVEL=conv_top clock-picture` | placement and clock-tree pictures in `runs/` |
| `make model` | the Murphi models of the tail's DRAM ordering (outside CI) |
| `make bench-run` | the twelve runs of the top-level testbench in Verilator |

To rebuild a release, clone the repository, check out its commit (release 1.4 is `75b6160`),
link or create an empty `build/`, and run `make signoff SIGNOFF_FLAGS=--release`. The history of
every release is in [Convolution Engine Releases](doc/releases.rst).

`build/` holds every generated file and is never committed. Hand-off views land in
`build/<level>/views/` and `build/eco/views/`, and their LEF and Liberty are also committed in
`views/`.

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
