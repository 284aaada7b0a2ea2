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

STATUS_TABLE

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
