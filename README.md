# Launeddas-CONV convolution engine

A 16-channel low-latency convolution engine for a professional audio processor, in ASAP7 at
983.04 MHz (10,240 cycles per 96 kHz sample period). Each channel's first 512 taps run in direct
form in four FIR cluster partitions (`conv_cluster`, 128 taps and four 256x128 SRAMs each). Its
tail, up to one second, runs as uniformly partitioned frequency-domain convolution in the tail
partition (`conv_tail`, six 128x64 register files, an AXI4 master to DRAM and the chip's FFT
engine). The top level (`conv_top`) sums the partials with the tail sample, shifts and saturates
to 24 bits, and gives every result exactly 800 cycles after its sample. Revision A truncates the
shifted sum. Revision B, made as a scripted ECO on revision A's routed database, rounds half to even.

![Top-level layout](runs/conv_top.png)

## Status

Every level is **signed off**: `SIGNOFF PASS` for `conv_cluster` (28 checks), `conv_tail` (28
checks) and `conv_top` (29 checks, its levels check among them), and `SIGNOFF PASS` for revision B
(`conv_top_revb`, 30 checks, frozen among them; setup +60.8 ps, hold +6.0 ps). Every level is
synthesized, scanned, placed, routed with no router violation and streamed to GDS at full size. The
pending list is empty. The open items below are the project's own checks and weaknesses that
sign-off does not judge.

The RTL was frozen at commit `de25c73`. Later RTL changes each name their reason: the AXI4 fields
tied at the top (`a6f4092`, a sign-off report), and the tail's 64-entry write address queue and the
AHB slave's data-phase hold from the registered reset (`06a8743`, the `limits` run and sign-off's
crossings check), and the tail taking P only between jobs (`7e3a61c`, a hang after a PARTITIONS
write during the last job of a disabled channel, now a bench case in `restart_silence`). Two
interface rules were made precise at the same time, because no registered response can meet them
against an asynchronous reset: an AHB write cut by `rst_n` may end OKAY up to the seventh hclk edge
after the fall if it has landed whole, and at power-up `ahb_hreadyout` is high from the third hclk
edge of `hresetn` rather than the second.

The table below compares the targets with the measured results. Sign-off figures come from the
whole runs of 2026-12-26 excerpted in `runs/signoff/` (cluster laid out at 23:19 on 2026-12-25 from
commit `0f78599`, tail and top at 02:26 and 02:29 from commit `7e3a61c`, bench of commit
`6e61ccb`), bench figures from the same runs, own-check figures from `runs/checks.txt`, and layout
estimates (marked est.) from the flow's own reports of the same builds.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 ps setup and 8 ps hold uncertainty | cluster +38.3 ps setup, +13.4 ps hold; tail +13.4 / +9.0 ps; top +59.4 / +6.0 ps (both modes, SS/TT/FF) | sign-off slack |
| AHB clock | 2.5 ns, 75 ps | passes at the top | sign-off slack |
| Modes | func and 200 MHz shift | both timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held (sdc check) | sign-off sdc |
| Fixed latency | 800 cycles | 800 min, 800 max | bench FIGURE |
| Head cycles | 512 | 512 | bench FIGURE |
| Tail CMAC rate | at least 90 per 100 cycles | 99 | bench FIGURE |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | top 99.8% / 98.9%, 29 of 30, 17 of 20; cluster 26 of 30, 19 of 20; tail 27 of 30, 18 of 20 | sign-off coverage, mutants |
| SLVT share | at most 25% | 5.4% of 129,561 cells (cluster 4.6%, tail 7.5%, top 3.5%) | own check |
| Die | about 2.5:1, 53% | 456.084 x 169.29 um, 2.69:1, 58.3% with the partitions flat | flow settings, own check |
| Routing layers | M1-M5, M1-M6, M1-M7 | held at each level | sign-off routing |
| Channels between partitions | at most 12 um | 4 um seams, 8.1 um top channel | own check |
| Static IR drop | 1.5% per level | cluster 0.30% / 0.45%, tail 0.58%, top 1.30% at the tail's pins | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at every level | sign-off drc, lvs |
| Flat timing across levels | no negative slack | setup +30.2 ps, hold +6.5 ps (FF), every net annotated | own check |
| Clock tree | skew and balance bars of the team (60 ps, 30 ps) | skew 88.7 ps over all registers, clusters +34 to +42 ps from the top's (miss) | own check |
| Size | about 122,000 cells, 22 macros | 129,561 cells as placed (est.), 22 macros | flow reports |
| Revision B | at most 150 cells added, 300 moved | 85 added, 73 spares used, 0 moved, 0 router violations, saturate stage +729.8 -> +53.7 ps (est.) | ECO report |

Closed: every sign-off check at every level and for revision B; function on the RTL and on both
netlists in all twelve testbench runs; the 800-cycle slot, head cycles and the tail's CMAC rate;
scan shift through all 24 chains with the spare flops on them; flat timing across the levels; the
Murphi models of the tail's DRAM ordering; the review findings R1 to R13 and S1 to S4.

Open:
- The bench's twelve runs take 24.7 s in Verilator as `make bench-run` builds them, but sign-off's
  own build of the same bench took 40 s (CI) and 41 s (tail run), against the aim of under 40 s.
- The own clock-tree check: on the final top, skew over all registers is 88.7 ps and the clusters'
  registers sit 34 to 42 ps after the top's, against the team's bars of 60 ps and 30 ps
  (`runs/checks.txt`). Sign-off's clocks check, with port skew at the partitions, passes.
- The top's drop meets 1.5% with straps on the lines where the check loads each partition's current
  (record r05). A partition with other pins would need its own look.
- The die is 2.69:1 rather than about 2.5:1, because the clusters need 100 um for their pin
  channels (run record r01).
- Surviving mutants that no specified case exposes: cluster 20 and 27 change only the timing of
  passes during a clear; tail 15 writes the reset value of a table entry that every enable rise
  clears again, 17 changes read arbitration only, 19 changes tout data while tout is not valid.
- The Murphi models' open points: the tail's unguarded input ring and its full job queue. The
  sample-beat queue is bounded by the write-stall rule of the integration notes (8,000 cycles).
- DRAM_BASE written while a tail job of a disabled channel still runs moves that job's remaining
  writes to the new window (allowed by the interface, not tested).
- The tail holds P for all of its logic while a job runs, not only for the job. A channel enabled
  after a PARTITIONS write, while the old configuration's last job still runs for longer than the
  new activation's first 256 samples, would take its first block's ring slot from the old P. Holding
  P inside the sequencer alone is the better depth, but its P x 513 register must then be taken
  with P in the same cycle; that change was not made or tested, and the case has no bench test.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command (run by `.ci/run`): model tests, lock/design/bench/mutants, flow through placement of the cluster with synthesis of the other levels, early checks of every level, floorplan check, equivalence of the placed cluster |
| `make all-levels` | every level from synthesis to GDS and hand-off views (cluster, tail, then top) |
| `make LEVEL=<level> views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of one level in `build/<level>/views/` |
| `make eco` | revision B on the routed top of revision A, to GDS |
| `make signoff` | everything above from a clean checkout, then the sign-off of every level and the project's own checks |
| `make model` | the Murphi models of the tail's DRAM ordering (outside CI) |
| `make bench-run` | the top-level testbench in Verilator |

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
