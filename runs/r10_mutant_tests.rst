.. ============================================================================
.. r10_mutant_tests.rst : tests for the surviving mutants
.. ============================================================================

R10 Tests for the surviving mutants
===================================

1. Survivors
------------

The whole sign-off runs of release 1.0 left fourteen mutants alive: cluster 4,
20, 24 and 27 and control 106, tail 15, 17 and 19 and control 92 and 106, top
15 and control 103, 104 and 108, and revision B's control 111. Sign-off draws
its mutants on the top-level testbench, whose twelve runs are held under
40 s, so the longer cases went into the unit benches of the cluster and the
tail. Each kill was shown by applying the one mutation by hand to a copy of
rtl/ and running the unit bench on it. The copies and their logs are build
products and were not kept.

2. Results
----------

The table below gives each survivor, the case that kills it or the reason none
can, and the first failing line on the mutated copy. Every case passes on the
unchanged RTL.

=============  ====================================  =====================================================
Mutant         Case                                  First failing line, or reason
=============  ====================================  =====================================================
cluster 4      cluster bench, reset clear checked    C0 cfg_clearing low in the first cycle with rst_n
               in every cycle                        high
cluster 20     cluster bench, clear beside 12        C0 passes of 12 queued channels ran with gaps
               queued passes                         during a history clear (352 cycles, expected 384)
cluster 27     same case                             same line
cluster 106    cluster bench, write during passes    C1 reads tap 72 of channel 5 as -6270409,
               and read back                         expected 5838172
top 103        cluster bench, two samples into an    C0 partial of ch 13 cnt 0 still missing 551 cycles
               idle chain                            after its sample
cluster 24     none: equivalent                      a pending history write of the channel always
                                                     holds write_valid, which do_clear already waits on
top 104        none: not killed, not proved          repeats a coefficient bank access until cfg_ack;
                                                     only a pass's start moves, by up to 2 cycles
tail 92        tail bench, reenable                  channel 0 sample 267: tout ffe594cb000000,
                                                     expected 0
top 108        tail bench, reenable_each             channel 6 sample 316: tout 0009a63ec00000,
                                                     expected 0
tail 15        tail bench, reenable_each and 17      channel 0 sample 512: tout 0, expected
               others                                ffffe99e400000
revision B     tail bench, partitions_change,        channel 0 sample 512: tout 00001b57000000,
111            base_change                           expected 0000182f400000
tail 106       none: equivalent                      input_offset is read only in FORWARD, and every
                                                     path there loads the same value in WAIT_INPUT
tail 19        none: not observable                  tout_data differs only while tout_valid is low
top 15         none: not observable                  job writes take 7 address entries rather than 8,
                                                     and samples keep 56 or more
tail 17        none: not observable                  only the order of reads between IDs changes, which
                                                     the interface leaves free
=============  ====================================  =====================================================

The whole runs of release 1.1 draw the top's mutants of the tail anew, since
the tail's RTL changed: top 16 is the former top 15 and top 110 the former
top 108. The new top 1 holds channel 14's tables in their enable reset
(``enable_rise[14]`` stuck at 1, rtl/conv_tail_input.sv:162). The tail unit
case reenable_each kills it::

  ERROR cycle 262191: channel 14 sample 512: tout 00000000000000, expected ffffcf30000000

The whole runs of release 1.4 draw the tail's mutants anew, since the tail's
RTL changed. Tail 20 inverts bit 0 of the read stamp
(``now + EXPIRY_CYCLES``, rtl/conv_tail_tout.sv), which moves a read's expiry
one edge earlier or later by the parity of ``now``. The top-level testbench
sends no R beat at the expiry edge. The tail unit case tail_expiry_edge takes
the beats of four reads exactly at the last edge that sends a tail sample and
one edge later, with stamps of both parities, and fails on the mutant and on
expiry limits of 784 and 786::

  ERROR cycle 47700: sample 640: no tout for the R beat taken 786 edges after its tin
  ERROR cycle 47700: sample 643: tout for the expired read, R beat taken 787 edges after its tin

The top's control mutant 111 of release 1.4 (110 before) names the value
that an enable rise gives ``u_input.poisoned`` (rtl/conv_tail_input.sv:170)
stuck at 0. That value is 0 already, so read literally the mutant leaves the
RTL unchanged. Read as the enable rise no longer clearing the poison, it
survives the tail bench's cases. The tail case reenable_poisoned poisons a
channel by an FFT response held 45,000 cycles, disables and enables it, and
checks its first five blocks exactly. On that reading it fails::

  ERROR cycle 204920: 2048 samples got no tout

3. Mutant 104
-------------

Top control mutant 104 holds ``u_cluster2.u_sched.coef_issued`` at 0
(rtl/conv_cluster_sched.sv:200, the lane's reset stuck at 0 in its logic). The
acknowledge still comes in the same cycle and the bank data are the same, but
a write then makes a second read and a second write, the latter one cycle
after cfg_ack, where its store holds back a pass. The specification, section
3.5, now gives the bank cycles of every coefficient operation counted from
cfg_ack and bounds cfg_req to cfg_ack by 5 + 2,048/LANES cycles (517 at four
lanes, 688 at three). The cluster unit bench checks both on every operation of
every cluster, and in a step that writes a tap beside C0's passes and one that
requests a write as 16 passes start. It passes on the RTL at both lane counts
and fails on a scratch copy with the mutation applied to every cluster::

  ERROR cycle 21: C1 CFG_WRITE coefficient bank cycles from cfg_ack: read at -2 write at -1 read at 0
  ERROR cycle 12304: C0 coefficient bank write at cfg_ack + 1, after its CFG_WRITE ended

The acknowledge bound was seen to fail on another scratch copy whose cfg_ack
came one cycle late::

  ERROR cycle 233963: C0 CFG_WRITE acknowledged 518 cycles after cfg_req, limit 517

The case adds under a second to each lane count's run. The whole sign-off runs
still list mutant 104, since they run the top-level testbench alone.

4. Open
-------

The arguments for cluster 24 and tail 106 are
by hand, not proofs, and those for tail 17 and top 15 rest on argument and on
runs at a few read latencies. The whole sign-off runs still report every
survivor that only a unit bench kills, since sign-off runs the top-level
testbench alone.
