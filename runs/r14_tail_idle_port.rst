.. ============================================================================
.. r14_tail_idle_port.rst : the tail's idle register beside its port
.. ============================================================================

R14 The tail's idle register beside its port
============================================

1. Question
-----------

After the idle ECO of record r12, the tail's worst setup path was the new
port's own, +1.0 ps at sign-off (-6.9 ps in the ECO's own estimate). The spare
flop of ``tail_idle`` had been taken next to its data input, so the spare
INVx1 behind its QN drove about 145 um of wire to the port on the south edge.
The port's budget is 35% of the period (356 ps), while the register's data
input had 427 ps to spare.

2. Path before
--------------

The ECO's timing of the port path, slow corner::

  tail_idle$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   138.1   438.7
  spare_gate_275/Y (INVx1_ASAP7_75t_L)        136.4   577.3   slew 276.2, 20.9 fF
  tail_idle (out)                              30.3   607.5
  slack                                                -6.9

The register stood at (205.1, 18.9) um and the port at x = 349.7 um.

3. Attempts
-----------

A spare BUFx2 halfway along the wire, as a repeater, made it worse: the
inverter's delay fell to 90.4 ps, but the buffer added 65.1 ps and the slack
went to -17.1 ps (ECO estimate). The spares are x1 and x2 cells, so splitting
the wire cannot pay for the added stage. That attempt was dropped.

The register now takes the spare flop nearest the place where the new port
will go (``new_port_centre`` in ``eco/metal.tcl``), and the output inverter the
spare nearest that flop. The long wire is then on the data input.

4. Figures
----------

The table below compares the tail before and after. Sign-off figures come from
the whole runs with ``--record`` of 2026-12-27 (before 02:08, after 06:16).

==================================== ================ ================
Figure                               Before           After
==================================== ================ ================
Register place (um)                  205.1, 18.9      337.1, 10.0
Port path, ECO estimate (ps)         -6.9             +95.1
Port path, sign-off SS (ps)          +1.0             +134.7
Idle data path, ECO estimate (ps)    +427.4           +328.7
Tail worst setup, sign-off SS (ps)   +1.0             +9.7
Tail worst hold, sign-off FF (ps)    +6.9             +6.9
Spares used                          43 gates, 1 flop 43 gates, 1 flop
Nets rerouted                        126              127
Worst register to whole group (um)   19.3             25.7
==================================== ================ ================

The tail's worst setup path is now the input ``m_axi_rdata[69]``, as in the
base. The spare flop taken now stands in a group nearer the south edge, so
that group no longer holds every kind, and the farthest register from a whole
group is 25.7 um, within the bar of 37.8 um. The top's layouts change only in
the routing of the idle ECO's nets, and its except lists are unchanged. No
cell was added, moved or resized at any level.
