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

The design is **not signed off**. Every level is synthesized, scanned, placed, routed with no
router violation and streamed to GDS at full size, and the top's timing passes sign-off in both
modes at every corner. The open items are listed below and in `signoff/pending`. The RTL was
frozen at commit `de25c73`. One later RTL change, the AXI4 fields tied at the top (commit
`a6f4092`), names the sign-off report that called for it.

The table below compares the targets with the measured results. Sign-off figures come from the
whole runs excerpted in `runs/signoff/` (each excerpt names its layout and commit), bench figures from the same runs, and layout
estimates (marked est.) from the flow's own reports of the last build (top: setup +63.3 ps, hold
+8.4 ps, 0 router violations).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.01725 ns, 30 ps setup and 8 ps hold uncertainty | cluster +51.1 ps setup, +8.3 ps hold; tail +13.4 / +7.5 ps; top +45.1 / +7.4 ps (42 items, both modes, SS/TT/FF) | sign-off slack |
| AHB clock | 2.5 ns, 75 ps | passes at the top | sign-off slack |
| Modes | func and 200 MHz shift | both timed at every level | sign-off corners, slack |
| Port budgets | west 400, east 450, FFT 500, AXI 550, AHB 1,100 ps | held (sdc check) | sign-off sdc |
| Fixed latency | 800 cycles | 800 min, 800 max | bench FIGURE |
| Head cycles | 512 | 512 | bench FIGURE |
| Tail CMAC rate | at least 90 per 100 cycles | 99 | bench FIGURE |
| SLVT share | at most 25% | 10.6% cluster, 7.1% tail, 6.5% top (est.) | flow reports |
| Die | about 2.5:1, 53% | 456.084 x 169.29 um, 2.69:1 | flow settings |
| Routing layers | M1-M5, M1-M6, M1-M7 | held at each level | sign-off routing |
| Channels between partitions | at most 12 um | 4 um seams, 8.1 um top channel | own check |
| Static IR drop | 1.5% per level | cluster 0.42%, tail 0.58%, top 7.63% at the tail's pins (miss) | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass at cluster and tail; LVS passes at the top, DRC fails there (M4.S.2, M4.W.3) | sign-off drc, lvs |
| Size | about 122,000 cells, 22 macros | 123,243 cells as placed (est.), 22 macros | flow reports |
| Revision B | at most 150 cells added, 300 moved | 81 added, 66 spares used, 0 moved, 0 router violations, saturate stage +699 -> +68 ps (est.) | ECO report |

Closed: function on the RTL in eleven of the twelve testbench runs, timing of every level at every
corner and mode, port budgets, routing at every level, DRC and LVS of the partitions, LVS of the top, the 800-cycle slot, head
cycles and the tail's CMAC rate, the Murphi models of the tail's DRAM ordering, the review
findings R1 to R13 and S1 to S4.

Open:
- The `limits` run fails on the RTL, so bench, gate simulation, coverage and mutants fail at every
  level: a COEF write cut by `rst_n` can end OKAY up to 12 ns after the fall where the interface
  asks for ERROR, and a 300-cycle AXI write stall loses 16 input samples (the tail holds about 12
  sample beats). Both are RTL misses, listed, not fixed.
- The AHB slave's data-phase hold reads the hclk reset synchronizer's output, which the crossing
  check refuses; a first fix broke the first write after `hresetn` and was taken back.
- The top's static drop: 7.63% at the tail's supply pins on the last layout, 1.79% at the east
  cluster's on an earlier one, against 1.5%; the cause is not settled (run record r05).
- Flat timing across the levels misses hold by 4.1 ps at SS and 14.9 ps at FF, in a session that
  left 1,929 nets without parasitics (`checks/flat_timing.tcl`).
- The cluster's own mutation draw caught 25 of 30 against a bar of 26 before the `limits` run.
- The top's DRC: 36 M4.S.2 and 2,042 M4.W.3 markers on its merged GDS, most near the tail's
  north-east corner; not looked into.
- The 4 spare flops beside the output stage, and with them revision B's two new registers, are on no
  scan chain; the 24 chains shift through the other 21,650 flops.
- The die is 2.69:1 rather than about 2.5:1, because the clusters need 100 um for their pin
  channels (run record r01).
- Revision B's whole sign-off passes frozen, slack, equivalence and RTL, and shares the top's open
  items (`runs/signoff/conv_top_revb.txt`).
- The Murphi models' open points: the tail's input ring and its full sample-beat and job queues.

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
