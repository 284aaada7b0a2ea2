.. ============================================================================
.. r02_tail_regfile_pins.rst : register-file pin access in the tail
.. ============================================================================

R02 Register-file pin access in the tail
========================================

1. Failure
----------

The tail placed with positive slack, but detailed routing left 1,519 markers with the
register files turned to face north and 2,268 with them upright in facing pairs. Of
the 2,268, 2,217 were M4 spacing, end-of-line and short markers at the register-file
pin edges, 861 of them between a signal and VDD or VSS. Orientation was therefore not
the cause.

2. Diagnosis
------------

The register file's LEF draws its M4 supply bars from x = 0.048 um, 0.024 um from the
column of M4 signal pins. The technology asks 0.072 um from M4 wider than 0.025 um,
and the bars are 0.096 um wide. 131 of the 210 pins lie within that distance, so any
wire or via on them is a marker. The SRAM's bars are covered by its obstruction, and
it routes clean.

3. Fix
------

Make writes a corrected run-time copy of the register file's LEF into the level's
build folder, with the supply bars starting at the obstruction edge (0.076 um from
the pins). Size, pins and obstructions are unchanged. The sign-off configuration of
the tail and the top names that copy as the macro's LEF. The script that writes it
fails on a LEF with no bar to move (seen on the SRAM's LEF).

4. Result
---------

The table below gives the router's markers before and after.

===================  ======  =====
Figure               Before  After
===================  ======  =====
Router violations    2,268   0
Tail WNS at SS       +58 ps  +18.5 ps (extracted, after repair)
===================  ======  =====
