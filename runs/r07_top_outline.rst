.. ============================================================================
.. r07_top_outline.rst : top outline at about 2.5:1
.. ============================================================================

R07 Top outline at about 2.5:1
==============================

1. Question
-----------

The top stood at 456.084 x 169.290 um, 2.69:1, against the specification's
outline of about 2.5:1 at 53% starting utilization. The locked limits added a
die area goal of at most 78,000 um2. The clusters' 100 um width is set by
their pin channels (record r01) and was kept, so the width had to come from
the 34 um east column and return as height.

2. Floorplan
------------

The east column's logic (result queue, combiner, bus slave, registers) moved
into a two-dimensional region north-east of the cluster row, beside a tail
cut from 412.020 to about 360 um and raised from 39.150 to 45.900 um. A strip
of 18.954 um stays east of the clusters for the result pins and the 149 south
pins of the bus and scan. The die became 441.018 x 176.040 um, 2.51:1 and
77,637 um2, and the flat block starts at 53.9% of its core.

The first route of that floorplan (tail 360.018 um wide, built from a working
copy of the tail RTL) ended with 4 router markers, all of one kind:

::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_tail
        bbox = (370.0980, 131.8920) - (370.1560, 132.1800) on Layer M6

The tail's east edge stood 0.094 um west of an M7 strap of the top, and the
top's M6 strap ends beside it broke the spacing rule. A tail of 358.722 um
ends 1.4 um clear of that strap, as the old tail did, and routed clean.

3. Crowded north pins
---------------------

With the final tail RTL the tail's own flow put its 545 north pins into 40 um
groups above their logic, up to 164 pins in 40 um (0.25 um apart, two M5
tracks, the flow's minimum). The top's pins spread along the whole north edge,
so every net turned along the 3.24 um north margin. Detailed routing of the
top ended with 1,012 markers, 91% of them at y = 170 to 176 um on M2 and M4
(517 end-of-line keep-out, 220 end-of-line spacing, 174 shorts).

The tail's north pins now stand 13 M5 tracks (0.624 um) apart, which spreads
them over the whole edge, 22 to 33 pins in every 20 um. The top then routed
with no marker.

4. Figures
----------

The table below compares the outlines on the flow's own reports (est.) and
the floorplan check.

=============================  ==================  ==================  ==================
Figure                         456.084 x 169.290   441.018 x 176.040   441.018 x 176.040
                               (before)            tail pins at 2      tail pins at 13
=============================  ==================  ==================  ==================
Aspect ratio                   2.69:1              2.51:1              2.51:1
Die area (um2)                 77,210              77,637              77,637
Flat block at the floorplan    53.5%               53.9%               53.9%
Top setup, final (est.)        +74.3 ps            n/a (route failed)  +54.7 ps
Top hold, final (est.)         +7.9 ps             n/a                 +2.4 ps
Router markers                 0                   1,012               0
=============================  ==================  ==================  ==================

The floorplan check now holds the top to 2.4 to 2.6:1 and the flat block to
52 to 54% at the floorplan. Given the revision B DEF of the old outline, it
reported ``aspect ratio 2.69, plan 2.4 to 2.6``. Routing and placement inside
the outline were not checked against a chip's cells beside it.
