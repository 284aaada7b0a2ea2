.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

Runs
====

1. Table
--------

The table below lists the runs that decided something, in the order they were
made. Timing is the worst setup slack (WNS, TNS) at the slow corner and the
worst hold slack at the fast corner. Figures marked "est." are the layout
tool's own estimates, and the others come from the sign-off command. Area is
the placed standard-cell area without fill.

======  ============  ===========  ========  =========  ========  =========  ======  ==========  ===============
Run     Level         Stage        WNS (ps)  TNS (ps)   Hold      Overflow   DRC     Area (um2)  Record
======  ============  ===========  ========  =========  ========  =========  ======  ==========  ===============
1       conv_cluster  route        n/a       n/a        n/a       690 edges  n/a     n/a         r01 (90 um)
2       conv_cluster  route        +66 est.  0          +10 est.  27 edges   0       n/a         r01 (100 um)
3       conv_tail     route        +58 est.  0          +9 est.   2 edges    2,268   n/a         r02
4       conv_tail     cts          -12 est.  -61        -37 est.  n/a        n/a     n/a         r03
5       conv_tail     final        +18 est.  0          +8 est.   5 edges    0       n/a         r02, r03
6       conv_cluster  sign-off     +16.8     0          +9.6      n/a        0       2,716       first cluster run
7       conv_tail     sign-off     -160.5    -213       +7.8      n/a        0       5,893       signoff/conv_tail.txt (scan ports)
8       conv_cluster  sign-off     +51.1     0          +8.3      n/a        0       2,679       signoff/conv_cluster.txt
9       conv_tail     sign-off     +13.4     0          +7.5      n/a        0       5,908       signoff/conv_tail.txt
10      conv_top      final        +75.5     0          +7.5      3,053 (1)  0       n/a         flow rebuild, est.
11      conv_top      sign-off     passes    0          passes    n/a        n/a     n/a         r05 (drop 1.79%)
12      conv_top      final        +39.2     0          +5.0      n/a        0       n/a         r05, est.
13      conv_top      sign-off     passes    0          passes    n/a        see     n/a         signoff/conv_top.txt
14      conv_cluster  final        -45.0     -246       +8.2      n/a        0       n/a         r06 (SRAMs on the edge), est.
15      conv_cluster  final        +29.6     0          +13.5     n/a        0       n/a         r06 (SRAMs lifted), est.
16      conv_cluster  sign-off     +38.3     0          +13.4     n/a        0       2,656       first PASS, earlier bench
17      conv_tail     sign-off     +13.7     0          +8.6      n/a        0       6,871       OPEN on mutants (23 of 30)
18      conv_top      final        +74.3     0          +7.9      n/a        0       n/a         flow rebuild, est.
19      conv_top      sign-off     +82.7     0          +3.9      n/a        0       2,482       OPEN on levels
20      revision B    sign-off     +82.6     0          +4.0      n/a        0       2,489       first revision B run (OPEN, levels)
21      conv_tail     sign-off     +13.4     0          +9.0      n/a        0       6,906       signoff/conv_tail.txt (PASS)
22      conv_cluster  sign-off     +38.3     0          +13.4     n/a        0       2,656       signoff/conv_cluster.txt (PASS)
23      conv_top      sign-off     +59.4     0          +6.0      n/a        0       2,530       signoff/conv_top.txt (PASS)
24      revision B    sign-off     +60.8     0          +6.0      n/a        0       n/a         signoff/conv_top_revb.txt (PASS)
25      conv_tail     final        +18.8     0          +7.3      n/a        0       n/a         r07 (360.018 x 45.9), est.
26      conv_top      final        +66.0     0          +8.3      n/a        4       n/a         r07 (441.018 x 176.04), est.
27      conv_top      final        +76.6     0          +2.4      n/a        0       n/a         r08 trial 1, est.
28      conv_top      final        +77.1     0          +5.0      n/a        0       n/a         r08 trial 2, est.
29      conv_top      final        +9.7      0          +2.5      n/a        0       n/a         r08 trial 3, est.
30      conv_top      final        +38.3     0          +2.6      n/a        0       n/a         r08 trial 4, est.
31      conv_top      route        n/a       n/a        n/a       n/a        1,012   n/a         r07 (tail pins crowded)
32      conv_top      final        +54.7     0          +2.4      n/a        0       n/a         r07, r08 trial 5, est.
33      conv_cluster  sign-off     +38.3     0          +13.4     n/a        0       2,656       signoff/conv_cluster.txt (PASS)
34      conv_tail     sign-off     +18.0     0          +7.5      n/a        0       6,904       signoff/conv_tail.txt (PASS)
35      conv_top      sign-off     n/a       n/a        n/a       n/a        0       n/a         FAIL on clocks only (r08, section 5)
36      conv_top      final        +54.7     0          +2.4      n/a        0       n/a         leaf split after the balance, est.
37      conv_top      sign-off     +49.9     0          +2.6      n/a        0       2,415       signoff/conv_top.txt (PASS)
38      revision B    sign-off     +49.6     0          +2.6      n/a        0       2,421       signoff/conv_top_revb.txt (PASS)
39      all four      release      as 33-38  0          as 33-38  n/a        0       as 33-38    release 1.0, make signoff (PASS)
40      conv_tail     ECO edit     n/a       n/a        n/a       n/a        n/a     n/a         r09 trial 1, 389 cells added
41      conv_tail     ECO edit     n/a       n/a        n/a       n/a        n/a     n/a         r09 trial 2, 1,427 cells added
42      conv_tail     ECO edit     n/a       n/a        n/a       n/a        n/a     n/a         r09 trial 3, 1,152 cells added
43      conv_tail     final        +39.2     0          +7.7      n/a        0       n/a         r09, laid out again, est.
44      conv_tail     sign-off     +49.8     0          +7.2      n/a        0       6,999       r09, physical and timing checks only
45      all levels    own checks   n/a       n/a        -1.6      n/a        n/a     n/a         r09, flat hold at FF
46      conv_tail     final        +8.9      0          +8.3      n/a        0       n/a         r09, input hold lead, est.
47      conv_tail     sign-off     +11.7     0          +8.2      n/a        0       6,979       FAIL on rebuilt only (no committed views yet)
48      conv_tail     final        +28.9     0          +6.6      n/a        0       n/a         r09, 5-bit ring check, est.
49      conv_cluster  sign-off     +38.3     0          +13.4     n/a        0       2,656       signoff/conv_cluster.txt (PASS)
50      conv_tail     sign-off     +22.8     0          +6.6      n/a        0       6,945       PASS, then the clock tree check failed (r09)
51      conv_tail     cts          n/a       n/a        n/a       n/a        n/a     n/a         r09, three leaf-cluster trials
52      conv_tail     ECO edit     n/a       n/a        n/a       n/a        4,261   n/a         r09 trial 4, 993 cells added
53      conv_tail     final        +9.0      0          +6.6      n/a        0       n/a         r09, leaves of 32 sinks, est.
54      conv_tail     sign-off     +11.4     0          +7.2      n/a        0       6,991       signoff/conv_tail.txt (PASS)
55      conv_top      sign-off     +66.2     0          +2.6      n/a        0       2,415       signoff/conv_top.txt (PASS)
56      revision B    sign-off     +65.9     0          +2.6      n/a        0       2,421       signoff/conv_top_revb.txt (PASS)
57      all four      release      as 49-56  0          as 49-56  n/a        0       as 49-56    signoff/release/ (make signoff, PASS)
58      conv_cluster  place        n/a       n/a        n/a       n/a        n/a     n/a         r11, equivalence of the placed cluster failed (chain hop)
59      conv_top      final        +42.9     0          -8.3      n/a        0       n/a         r11, spare groups in every grid cell with a register, est.
60      conv_top      sign-off     passes    0          -1.3      n/a        n/a     n/a         r11, slack and electrical only (one slew pin 0.3292 ns)
61      conv_cluster  sign-off     +51.2     0          +11.2     n/a        0       2,805       signoff/conv_cluster.txt (PASS, base)
62      conv_tail     sign-off     +8.6      0          +6.9      n/a        0       7,028       signoff/base/conv_tail.txt (PASS, base)
63      conv_top      sign-off     +75.2     0          +0.9      n/a        0       2,667       signoff/base/conv_top.txt (PASS, base)
64      revision B    sign-off     +72.0     0          +2.2      n/a        0       2,672       signoff/base/conv_top_revb.txt (PASS, base)
65      all levels    own checks   +24.0     0          -0.8      n/a        n/a     n/a         r11, flat hold at SS, clock skew 127.5 ps
66      conv_top      final        +63.6     0          +12.1     n/a        0       n/a         r11, leaves of at most 40 um, est.
67      conv_tail     ECO edit     n/a       n/a        n/a       n/a        0       n/a         r12, 43 spare gates and a flop, 0 added
68      conv_tail     sign-off     n/a       n/a        n/a       n/a        0       n/a         r12, FAIL on frozen pin_order (port before scan_in[0])
69      conv_tail     sign-off     n/a       n/a        n/a       n/a        0       n/a         r12, FAIL on constrained (tail_idle unconstrained)
70      conv_tail     sign-off     +1.0      0          +6.9      n/a        0       7,028       signoff/conv_tail.txt (PASS, release 1.2)
71      conv_top      sign-off     +55.0     0          +7.9      n/a        0       2,673       signoff/conv_top.txt (PASS, release 1.2)
72      revision B    sign-off     +55.2     0          +7.9      n/a        0       2,678       signoff/conv_top_revb.txt (PASS, release 1.2)
73      all four      release      as above  0          as above  n/a        0       as above    signoff/release-1.2/ (make signoff, PASS)
74      conv_top      final        -228.2    -7,430     +12.3     18,089     n/a     n/a         r13, combiner sources in the stages' regions, est.
75      conv_top      final        -123.6    -5,686     n/a       n/a        n/a     n/a         r13, late groups joined to earlier nets, est.
76      conv_top      final        +41.6     0          +12.1     n/a        n/a     n/a         r13, tree buffers taken out, top max 537.1 ps, est.
77      conv_top      final        +58.3     0          +12.2     n/a        n/a     n/a         r13, clock buffers in regions, max 559.8 ps, est.
78      conv_top      final        +63.4     0          +12.1     n/a        n/a     n/a         r13, gates and leaves one level up, max 526.1 ps, est.
79      conv_top      final        +80.9     0          +12.2     n/a        n/a     n/a         r13, largest error shrinks, max 510.9 ps, est.
80      conv_top      final        +59.6     0          +12.2     n/a        0       n/a         r13, larger leaves, max 490.0 ps, est.
81      all levels    own checks   +24.0     0          +6.9      n/a        n/a     n/a         r13, flat run, clock skew 51.0 ps, insertion 493.2 ps
82      conv_top      sign-off     +59.4     0          +10.7     n/a        0       2,660       r13, FAIL on levels only (partitions' GDS new)
83      all four      release      n/a       n/a        n/a       n/a        n/a     n/a         clean clone of 41206ff: --release --record refused; 7 DEFs equal
84      conv_cluster  sign-off     +51.2     0          +11.2     n/a        0       2,805       signoff/conv_cluster.txt (PASS, release 1.2)
85      conv_tail     sign-off     +1.0      0          +6.9      n/a        0       7,028       signoff/conv_tail.txt (PASS, release 1.2)
86      conv_top      sign-off     +59.4     0          +10.7     n/a        0       2,660       signoff/conv_top.txt (PASS, release 1.2)
87      revision B    sign-off     +61.8     0          +10.7     n/a        0       2,665       signoff/conv_top_revb.txt (PASS, release 1.2)
88      all four      release      as above  0          as above  n/a        0       as above    signoff/release-1.2/ (make signoff on c85f2b0, PASS)
89      conv_tail     ECO          -17.1     n/a        +6.9      n/a        n/a     n/a         r14, spare buffer as a repeater on the port wire, est.
90      conv_tail     ECO          +6.3      0          +6.9      n/a        0       n/a         r14, idle register beside the port (port +95.1), est.
91      conv_tail     sign-off     +9.7      0          +6.9      n/a        0       7,028       r14 (PASS, port +134.7)
92      conv_top      sign-off     +59.6     0          +10.7     n/a        0       2,660       r14 (PASS)
93      revision B    sign-off     +61.9     0          +10.7     n/a        0       2,665       r14 (PASS)
94      all levels    own checks   +24.0     0          +6.9      n/a        n/a     n/a         r14, same figures as run 81; tail spare distance 25.7 um
95      all four      release      as above  0          as above  n/a        0       as above    signoff/release-1.2/ (make signoff on a1c43a7 from empty, PASS)
96      conv_cluster  final        +38.4     0          +9.0      n/a        0       n/a         r16, memory gates behind a buffer: memories 7-18 ps after the mean, est.
97      conv_tail     final        +7.9      0          +6.5      n/a        0       n/a         r16, register files 60-115 ps late, est.
98      conv_top      route        n/a       n/a        n/a       15 edges   4,589   n/a         r16, pins moved by place_pins; route stopped
99      conv_top      sign-off     passes    0          passes    n/a        0       2,581       r16, FAIL: clock slew, port skew; own skew 126.3 ps
100     conv_cluster  sign-off     +37.1     0          +8.9      n/a        0       2,677       r16 (PASS, 13.03 mW)
101     conv_tail     sign-off     +5.9      0          +7.5      n/a        0       7,071       r16 (PASS, 19.05 mW)
102     conv_top      sign-off     +62.5     0          +10.5     n/a        0       2,561       r16 (PASS, engine 75.50 mW)
103     revision B    sign-off     +62.5     0          +10.5     n/a        0       2,567       r16 (PASS, 75.50 mW)
104     all levels    own checks   +30.5     0          +7.7      n/a        n/a     n/a         r16, clock skew 50.7 ps, insertion 480.3 ps
105     all four      release      as above  0          as above  n/a        0       as above    signoff/release-1.3/ (make signoff on e3d2549 from empty, PASS)
106     conv_tail     final        +31.4     0          +2.6      n/a        0       n/a         r17, new RTL, est.
107     conv_tail     sign-off     +30.4     0          +4.3      n/a        0       7,090       r17, FAIL: rebuilt only (views copied after the start)
108     conv_top      final        +93.8     0          +12.5     n/a        0       n/a         r17, spare check FAIL (71.3 um), est.
109     conv_top      glob. route  n/a       n/a        n/a       156%       n/a     n/a         r17, seams without rows; GRT-0116
110     conv_top      route        -344      -6,045     n/a       n/a        3,726   n/a         r17, two groups per seam before repair, est.
111     conv_top      final        -350.5    -351       +12.2     n/a        0       n/a         r17, groups after legalization, est.
112     conv_top      sign-off     passes    0          passes    n/a        0       n/a         r17, groups after routing; FAIL: crossings, slew
113     conv_top      final        -14.2     n/a        -5.7      n/a        0       n/a         r17, request one edge later, est.; sign-off slew 0.370 ns
114     conv_top      final        -14.7     n/a        -6.1      n/a        0       n/a         r17, gate upsized, est.; sign-off hold -1.6 ps, slew 0.326 ns
115     conv_top      final        -10.7     n/a        +9.4      n/a        0       n/a         r17, budgets read again, est.; sign-off slack passes
116     conv_top      final        -10.0     n/a        +7.5      n/a        0       n/a         r17, gate moved, est.; slew 0.350 ns on two pins
117     conv_top      final        -10.2     n/a        +10.2     n/a        0       n/a         r17, net split, est.; slack, slew, clocks pass
118     conv_top      final        -11.4     n/a        +2.0      n/a        0       n/a         r17, trial without the gate upsizing, est.; hold -2.4 ps
119     conv_top      sign-off     +57.3     0          +3.5      n/a        0       2,712       r17, run 117; FAIL: levels (older partition runs)
120     conv_cluster  sign-off     +37.1     0          +8.9      n/a        0       2,677       r17 (PASS, 12.91 mW)
121     conv_tail     sign-off     +30.4     0          +4.3      n/a        0       7,090       r17 (PASS, 19.38 mW)
122     conv_top      sign-off     +57.3     0          +3.5      n/a        0       2,712       r17 (PASS, engine 75.41 mW)
123     revision B    sign-off     +57.3     0          +3.5      n/a        0       2,718       r17, r18 (PASS, 75.41 mW)
124     all levels    own checks   +30.5     0          +8.3      n/a        n/a     n/a         r17, clock skew 117.7 ps (open), idle_status window (open)
125     conv_top      final        -13.2     n/a        -8.3      n/a        0       n/a         r19, slew repair in each pass, est.; own skew 128.1 ps
126     conv_top      final        -14.9     n/a        +2.2      n/a        0       n/a         r19, and the advance guard, est.; own skew 53.8 ps; sign-off slack +55.3 / +7.3
127     conv_top      sign-off     +55.3     0          +7.3      n/a        0       2,706       r19, run 126; FAIL: levels (partition GDS rewritten)
128     all four      release      n/a       n/a        n/a       n/a        n/a     n/a         r19, --release --record refused by sign-off; own checks pass but IR share
129     conv_cluster  sign-off     +37.1     0          +8.9      n/a        0       2,677       r19, release run on 75b6160 (PASS, 12.91 mW)
130     conv_tail     sign-off     +30.4     0          +4.3      n/a        0       7,090       r19, release run on 75b6160 (PASS, 19.38 mW)
131     conv_top      sign-off     +55.3     0          +7.3      n/a        0       2,706       r19, release run on 75b6160 (PASS, 75.38 mW)
132     revision B    sign-off     +55.3     0          +8.4      n/a        0       2,712       r19, release run on 75b6160 (PASS, 75.38 mW)
133     all levels    own checks   +30.5     0          +8.3      n/a        n/a     n/a         r19, release run; clock skew 53.8 ps, insertion 488.4 ps, five idle runs pass
======  ============  ===========  ========  =========  ========  =========  ======  ==========  ===============

(1) Tracks over the capacity derated by 20% for global routing; every edge had free raw
tracks, and detailed routing ended with no violation.

2. Records
----------

Each record below gives the failure or question, its cause, the fix and the
figures before and after.

=====================================  ===============================================
Record                                 Subject
=====================================  ===============================================
``r01_cluster_channel.rst``            cluster pin channel width
``r02_tail_regfile_pins.rst``          register-file pin access in the tail
``r03_tail_hold.rst``                  hold buffers of the tail
``r04_tail_cmac_rate.rst``             CMAC rate of the tail
``r05_top_grid.rst``                   static drop of the top's supply grid
``r06_cluster_south_channel.rst``      routing channel under the cluster's SRAMs
``r07_top_outline.rst``                top outline at about 2.5:1
``r08_top_clock_balance.rst``          balance of the top's clock tree
``r09_tail_overload_guard.rst``        the tail's overload guard and its layout
``r10_mutant_tests.rst``               tests for the surviving mutants
``r11_spare_groups.rst``               spare cell groups in every level
``r12_tail_idle_eco.rst``              the tail-idle status as a metal-only ECO
``r13_top_clock_advance.rst``          late branches of the top's clock tree
``r14_tail_idle_port.rst``              the tail's idle register beside its port
``r15_power_breakdown.rst``            where the power of release 1.2 goes
``r16_memory_clock_gates.rst``         memory clock gates of release 1.3
``r17_port_faults_layout.rst``         four port faults and the layout of release 1.4
``r18_revb_scan_shift.rst``            scan shift of revision B
``r19_top_clock_slew_balance.rst``     clock slew repair inside the top's balance
=====================================  ===============================================
