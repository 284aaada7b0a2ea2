.. ============================================================================
.. r12_tail_idle_eco.rst : the tail-idle status as a metal-only ECO
.. ============================================================================

R12 The tail-idle status as a metal-only ECO
============================================

1. Question
-----------

Design review A1 found no register that shows the tail idle, so software that
reuses the old DRAM window after the last ENABLE bit falls could have it
written over. STATUS bit 3 now reads tail_idle (specification, section 4.6;
interface specification, section 4.4). The change was asked for after the base
of release 1.2 was signed off, so it is made on the base's routed databases
with metal and vias alone: only spare cells are connected, no cell is added,
removed, moved or resized, and fill stays. The RTL of the change is
``eco/tail_idle.patch``, which make applies to a copy of ``rtl/``.

2. Cases first
--------------

Five top bench runs were written from the specification before the RTL
(make bench-idle). On the base RTL, which is release 1.1's, each failed::

  idle_window:     STATUS.tail_idle read 0 at edge 86571, 49 edges after the last R or B handshake or acceptance (edge 86522), with the AXI4 and FFT ports quiet since edge 86523 (bound 37 edges)
  idle_overload:   STATUS.tail_idle read 0 at edge 109579, 45 edges after the last R or B handshake or acceptance (edge 109534), with the AXI4 and FFT ports quiet since edge 109535 (bound 37 edges)
  idle_status:     STATUS after reset: register 0018 reads 00000000, expected 00000008
  idle_reset:      STATUS after reset from a random state: register 0018 reads 00000000, expected 00000008
  idle_base_write: STATUS.tail_idle read 0 at edge 47503, 56 edges after the last R or B handshake or acceptance (edge 47447), with the AXI4 and FFT ports quiet since edge 47448 (bound 37 edges)

Each new check was seen failing on a bad input. With the poll of STATUS left
out, the DRAM model flags the old window's use after its release::

  AXI write request at 3a85000000 in the DRAM window at 3a84000000, released by software at edge 82556
  AXI read at 3a87500020 (ID 4) still open when software released the DRAM window at 3a84000000

With the poll left out and the old window left open, the scoreboard flags the
wrong result that nothing counts (``result at edge 83235 channel 1 sample 518:
got 800000, expected fce885``). With STATUS bit 3 tied to 1 all five runs fail,
and with the sequencer's or the sample register's term taken out of the idle
register, idle_status catches it.

With the change (``make bench-idle`` on the patched copy, 2026-12-26) all
five pass: idle_window 3.3 s, idle_overload 2.5 s, idle_status 1.4 s,
idle_reset 0.9 s and idle_base_write 1.6 s. The twelve sign-off runs pass on
both RTLs, the bench being told of the bit by ``+tail_idle`` (STATUS resets to
0x8 with it).

3. The change on spares
-----------------------

``eco/metal.tcl`` loads the base, takes for each gate of the change the free
spare of its kind nearest its inputs, wires it, routes the changed nets again
and refuses any added, moved or resized cell. The change itself is a short
script per level (``eco/idle_tail.tcl``, ``eco/idle_top.tcl``). In the tail
the OR of 51 terms is built from the registers' QN nets as a tree of NAND3
and NOR3 gates, taken three at a time along x, after 12 XOR2 gates for the
pointer comparisons. The register takes a spare flop, already on a clock leaf
and a scan chain, and its name; an inverter drives the new port on the south
edge. The top ORs the STATUS select with the port into the data input of
``register_read_data[3]``.

4. Runs
-------

The first sign-off of the changed tail failed twice. The new port had gone on
the first free track beside ``cfg_dram_base[9]``, between it and
``scan_in[0]``, and the frozen check found that pin's neighbour changed::

  fail pin_order: 1 changes: scan_in[0] (was bottom edge after cfg_dram_base[9], is bottom edge after tail_idle)

A new port now goes behind its edge's last pin. Then the constrained check
found the port without an output delay; the tail's constraints add
``tail_idle`` to its data outputs where the port exists (``get_ports -quiet``),
which leaves the base's timing unchanged (its DEF was rebuilt identical).

The ECO's figures (ECO reports and the whole sign-off runs with ``--record``):

============== =============== ============ ======== ========== ====== ========= ============= ==============
Level          Spares used     Added, rem., Nets     Router     Ports  Change's  Sign-off      Base
                               moved, res.  rerouted violations added  slack     setup / hold  setup / hold
                                                                       (ps, est)
============== =============== ============ ======== ========== ====== ========= ============= ==============
conv_tail      43 gates, 1     0, 0, 0, 0   126      0          1      +427      +1.0 / +6.9   +8.6 / +6.9
               flop
conv_top       9 gates         0, 0, 0, 0   32       0          0      +205      +55.0 / +7.9  +63.6 / +12.1
                                                                                               (flow est.)
conv_top_revb  9 gates         0, 0, 0, 0   32       0          0      +205      +55.2 / +7.9  n/a
============== =============== ============ ======== ========== ====== ========= ============= ==============

The tail's worst setup slack is now the change's own output path, +1.0 ps
from the idle register's QN to the port ``tail_idle`` against the tail's output
budget (35% of the period): a spare INVx1 drives the wire from the register to
the port behind the south edge's last pin. Its internal paths keep +9.1 ps
(base +8.6 ps). Each changed level's frozen check passed against its base
(base layers, placement, clock tree, pins, pin order and outline), and its
equiv and rtl checks proved the ECO netlist equal to the RTL with the patch.
The project's own equivalence check had proved the changed tail's netlist
equal to the patched RTL before sign-off (eqcheck, 43 s).

Not checked: the tail's new flop holds no reset and its value before the
first clock edge of a reset is not simulated on the netlist beyond the twelve
sign-off runs and the five idle runs on the RTL.

Record r14 later took the idle register's spare flop next to the port, which
moved the long wire onto its data input and raised the port path to +134.7 ps.
