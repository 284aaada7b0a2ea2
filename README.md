# Launeddas-CONV convolution engine

A 16-channel low-latency convolution engine for a professional audio processor, in ASAP7 at
983.04 MHz (10,240 cycles per 96 kHz sample period). Each channel's first 512 taps run in direct
form in four FIR cluster partitions (`conv_cluster`, 128 taps and four 256x128 SRAMs each). Its
tail, up to one second, runs as uniformly partitioned frequency-domain convolution in the tail
partition (`conv_tail`, six 128x64 register files, an AXI4 master to DRAM and the chip's FFT
engine). The top level (`conv_top`) sums the partials with the tail sample, shifts and saturates
to 24 bits, and gives every result exactly 800 cycles after its sample. Revision A truncates the
shifted sum. Revision B, made as a scripted ECO on revision A's routed database, rounds half to even.

![Top-level placement: partitions, memories and cells by unit](runs/conv_top.png)

## Status

Every level is **signed off** on the new outline: `SIGNOFF PASS` for `conv_cluster` (28 checks),
`conv_tail` (28 checks), `conv_top` (29 checks, its levels check among them) and revision B
(`conv_top_revb`, 30 checks, frozen among them), in the whole runs of 2026-12-26 excerpted in `runs/signoff/`.
Every project check passes on the same layouts: scan shift, X after reset, flat timing, the
targets across levels (clock tree, utilization, SLVT share, channels, drop shares) and the
floorplan check. The pending list is empty. The release runs of every level passed too (Release 1.0).

The top is 441.018 x 176.040 um (2.51:1). The tail is 358.722 um wide and 45.9 um tall, and
the top's result path, bus slave and registers sit in a region north-east of the cluster row
(specification, section 8; record `runs/r07_top_outline.rst`). The top's clock tree is balanced
to each partition's mean register latency by delay buffers after the tree and again on extracted
wires (`flow/clock_balance.tcl`, record `runs/r08_top_clock_balance.rst`).

The RTL was frozen at commit `de25c73`. Later RTL changes each name their reason: the AXI4 fields
tied at the top (`a6f4092`), the tail's 64-entry write address queue and the AHB slave's
data-phase hold from the registered reset (`06a8743`), the tail taking P only between jobs
(`7e3a61c`), and a tail job's own copy of P and of the DRAM window with the window held in the
AXI address slices (`16b9aa7`, for the failing bench run `tail_scaling` and tail unit case
`base_change_stall`). Interface rules made precise since the freeze are listed in the interface
specification: an AHB write cut by `rst_n` may end OKAY up to the seventh hclk edge after the fall
if it has landed whole, `ahb_hreadyout` is high from the third hclk edge of `hresetn` at
power-up, the fabric may stall AW and W for up to 8,000 cycles, and a running tail job keeps the
P and DRAM window it started with.

The table below compares the targets with the measured results. Sign-off figures come from the whole runs of 2026-12-26 in `runs/signoff/` (cluster 05:58, on
its layout of 23:19 on 2026-12-25 that the current flow reproduces; tail 06:12, on its layout of
05:50; top 07:08 and revision B 07:25, on the top laid out at 07:02 from commit `31f1b8e`; bench
of commit `16b9aa7`). Own-check figures come from `runs/checks.txt` (runs of 07:25 to 07:52 on the
same layouts), and layout estimates (marked est.) from the flow's own reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 ps setup and 8 ps hold uncertainty | cluster +38.3 ps setup, +13.4 ps hold; tail +18.0 / +7.5 ps; top +49.9 / +2.6 ps; revision B +49.6 / +2.6 ps (both modes, SS/TT/FF) | sign-off slack |
| AHB clock | 2.5 ns, 75 ps | passes at the top | sign-off slack |
| Modes | func and 200 MHz shift | both timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held | sign-off sdc |
| Fixed latency | 800 cycles | 800 min, 800 max | bench figure |
| Head cycles | 512 | 512 | bench figure |
| Tail CMAC rate | at least 90 per 100 cycles | 99 | bench figure |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | top 99.8% lines, 98.9% branches, 29 of 30, 17 of 20; cluster 26 of 30, 19 of 20; tail 27 of 30, 18 of 20 | sign-off coverage, mutants |
| SLVT share | at most 25% | 5.6% of 128,564 cells (cluster 4.6%, tail 7.3%, top 5.1%) | own check |
| Outline | about 2.5:1 at 53%, at most 78,000 um2 | 441.018 x 176.040 um, 2.51:1, 77,637 um2; flat block 53.9% at the floorplan, 57.9% final | own checks, sign-off goals |
| Routing layers | M1-M5, M1-M6, M1-M7 | held at each level | sign-off routing |
| Channels between partitions | at most 12 um | 3.96 to 4.01 um seams, 8.1 um top channel | own check |
| Static IR drop | 1.5% per level | cluster 0.30% / 0.45%, tail 0.65% / 0.74%, top 1.29% / 1.04% at the tail's pins (VDD / VSS) | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at every level | sign-off drc, lvs |
| Flat timing across levels | no negative slack | setup +30.2 ps, hold +3.2 ps (FF), every net annotated | own check |
| Clock tree | skew 60 ps, balance 30 ps (specification, section 9) | skew 51.5 ps over all registers, partitions -19.6 to +2.5 ps from the top's mean, insertion 483.5 ps | own check |
| Size | about 122,000 cells, 22 macros | 128,564 cells as placed (est.), 22 macros | flow reports |
| Revision B | at most 150 cells added, 300 moved | 80 added, 71 spares used, 0 moved, 0 router violations | ECO report |

Closed: every sign-off check at every level and for revision B; the outline at about 2.5:1 and
53%; the clock tree's balance to the partitions (bars derived in the specification, section 9);
function on the RTL and on both netlists in all twelve testbench runs; the 800-cycle slot, head
cycles and the tail's CMAC rate; a job's own copy of P and of the DRAM window, with the AXI
payload held while it waits (bench run `tail_scaling`, tail unit cases `partitions_change`,
`base_change` and `base_change_stall`); scan shift through all 24 chains; flat timing across the
levels; the Murphi models of the tail's DRAM ordering, with the job queue and input ring bounded
under the load condition; hand-off views of every level and of revision B.

Open:
- The bench's twelve runs take longer than the aim of under 40 s when sign-off builds them on a
  loaded machine: 47 to 55 s in the runs of 2026-12-26 (about 43 s by `make bench-run` with
  layouts running beside it). No run on an idle machine was timed.
- The tail has no guard for its job queue or its input-sample ring. Outside the load condition of
  the specification, section 4.4 (at 16 channels every job within 162,840 cycles) the results of
  the channels concerned are wrong without an underrun. The Murphi load model shows the bound at 6
  channels; the step to 16 is reasoned, not run, and no test shows that the tail's jobs stay within
  the bound or covers a lag beyond three hops.
- A DRAM_BASE write sends sample writes and tail-sample reads that a disabled channel still has
  queued in the tail to the new window, so results of that channel still in flight may carry a
  wrong tail term (interface specification, DRAM_BASE). Holding the window with each queued entry
  would take about 1,100 flops.
- The write queue's 64 x 27 addresses are built from flops (5,483 cells, 14% of the tail), storage
  of register-file shape; a register file would need a look-ahead read.
- Surviving mutants, each listed with its line in the excerpts: cluster 4, 20, 24, 27 and control
  106; tail 15, 17, 19 and control 92, 106; top 15 and control 103, 104, 108. Cluster 20 and 27
  and tail 15, 17 and 19 were read earlier and change nothing that a specified case can see; the
  others were not analysed.
- The top's drop meets 1.5% with straps on the lines where the check loads each partition's current
  (record r05). A partition with other pins would need its own look.
- The unit sizes in the specification, section 1, come from the RTL of commit 6657bf6, before the
  tail's per-job copies and window slices (about 90 flops more).
- Flat hold at FF is +3.2 ps. The insertion bar of 500 ps is the team's and is not derived.
- The floorplan places the partitions up to 36 nm off their configured corners, so the seams are
  3.960 to 4.008 um.

## Release 1.0

Release 1.0 is commit `b8264f4`, tagged `v1.0`. Its design is the one signed off above: RTL of
commit `16b9aa7` with revision B as the patch in `eco/`, and the flow of commit `31f1b8e`. Later
commits change documents, and tidy the route, floorplan and clock-balance scripts, the tail unit
bench and a Murphi model without changing a result: a rebuild of every level and revision B with
them gave DEFs identical by checksum, the tail unit bench passed all 19 runs and the Murphi models
found no error.

`make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of `b8264f4` with an empty `build/`
on 2026-12-26 and exited 0. It laid out every level and revision B, ran the release sign-off of
all four and then the project's own checks (log excerpts in `runs/signoff/release/`):

| Level | Verdict (release) | Setup / hold | Written |
|---|---|---|---|
| `conv_cluster` | SIGNOFF PASS, 28 checks | +38.3 / +13.4 ps | 08:04 |
| `conv_tail` | SIGNOFF PASS, 28 checks | +18.0 / +7.5 ps | 08:15 |
| `conv_top` | SIGNOFF PASS, 29 checks, levels among them | +49.9 / +2.6 ps | 08:28 |
| `conv_top_revb` | SIGNOFF PASS, 30 checks, frozen among them | +49.6 / +2.6 ps | 08:42 |

Each release run compared its figures with `runs/signoff.csv` and found them within the record's
bounds; the figures are the same as those of the whole runs in the table above, since the clean
layouts are identical to the signed-off ones (DEF checksums of all four compared). The own checks of the same run passed: scan shift,
X after reset, flat timing (setup +30.2 ps, hold +3.2 ps), targets (clock-tree skew 51.5 ps) and
floorplan (2.51:1, 53.9%). The lock check was not applicable there, because the clone stands
outside the workspace that holds the locked limits; the whole runs in the workspace passed it.
What is open at the release is the list under Status. To rebuild the release, clone the
repository, check out `v1.0`, link or create an empty `build/`, and run
`make signoff SIGNOFF_FLAGS=--release`.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command (run by `.ci/run`): model tests, lock/design/bench/mutants, flow through placement of the cluster with synthesis of the other levels, early checks of every level, floorplan check, equivalence of the placed cluster |
| `make all-levels` | every level from synthesis to GDS and hand-off views (cluster, tail, then top) |
| `make LEVEL=<level> views` | the hand-off views of one level in `build/<level>/views/` (table below) |
| `make eco` | revision B on the routed top of revision A, to GDS and views in `build/eco/views/`, and its generated [frozen] list |
| `make signoff` | everything above from a clean checkout, then the sign-off of every level and the project's own checks; `SIGNOFF_FLAGS=--release` gives the release runs |
| `make LEVEL=<level> picture`, `make LEVEL=conv_top clock-picture` | placement and clock-tree pictures in `runs/` |
| `make model` | the Murphi models of the tail's DRAM ordering (outside CI) |
| `make bench-run` | the top-level testbench in Verilator |

The hand-off views of each level land in `build/<level>/views/` and those of revision B in
`build/eco/views/`, as listed below. The partitions' LEF and Liberty in their own folders are the
abstracts that the top reads.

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
| `eco/` | revision B: RTL patch and ECO stages |
| `checks/` | the project's own checks (scan shift, X after reset, flat timing, cross-level targets, floorplan) |
| `murphi/` | DRAM ordering models |
| `signoff/`, `designs/` | sign-off configurations, pending list and design descriptions |
| `doc/` | specification, interface, integration notes, design review, DRAM ordering |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names a particular tool |
