.. ============================================================================
.. dram_ordering.rst : model checking of the tail's DRAM ordering
.. ============================================================================

#############################
Tail DRAM Ordering Models
#############################

=========
1. Design
=========

The tail partition keeps four of its own regions in DRAM: the input-sample
ring (INPUT, AXI ID 1), the frequency-domain delay line (DELAY, ID 2), the
accumulated spectrum buffer (SPECTRUM, ID 3) and the tail-sample buffer
(TAIL, ID 4). It also reads the filter spectra (FILTER, ID 0), which only
software writes. Each region uses its own ID for reads and writes. Writes are
single beats that pass through the tail's write queue. Reads are bursts whose
space in the destination buffer (X prefetch, H prefetch or the pending tout
queue) is reserved before the AR is sent. The tail reads back data that it
wrote itself, so it keeps the ordering rules of the specification, section
4.5. The central one is the read-after-response rule: a read of data that the
tail wrote is sent only after that write's B response.

Two Murphi models check these rules before the tail's AXI logic is final. The
message model (murphi/tail_axi_messages.m) follows single AXI4 messages between
the tail's tables and the fabric. The pipeline model (murphi/tail_pipeline.m)
follows the tail's job sequencer and tout path clock by clock, reading and
writing the same tables that the message model exercises. Both run at the
smallest size at which requests on one address meet, and both are checked by
``make -f murphi/model.mk model``, which runs outside CI.

================
2. Message model
================

2.1 Scope
---------

The message model covers two written regions, DELAY and TAIL, and the read-only
FILTER region. Every AXI channel is a separate message. The tail queues single
writes, presents AW, presents W once its own AW has been presented (not waiting
for AWREADY), and counts B responses by ID. It reserves X ring slots before a
DELAY burst of one or two beats, one H slot before a FILTER beat and one tout
entry before a TAIL beat, and routes every R beat by its ID. The fabric accepts
AW and W in their own order and pairs them, lands writes of one ID to one
address in order and others in any order, returns B and R in order within an
ID, interleaves R beats of different IDs freely, and takes read data from DRAM
when the beat is sent. A core reset may come once at any point. It resets the
tail and the fabric's port together. A write that the slave holds whole lands
or is lost, and all other messages are lost.

The tail's rules in the model are these:

* DELAY is read only when outstanding(DELAY) is zero, counted from the entry
  into the write queue to the B response.
* A TAIL slot is marked ready only when outstanding(TAIL) is zero, and only
  ready slots are read.
* DELAY is written only when no DELAY read is in flight (jobs run one at a
  time). TAIL is written only when every queued tail-sample read has returned,
  and the write removes the slot's ready mark.
* After a reset only addresses written since the reset are read.

2.2 Size
--------

The message model has the following sizes.

====================================== =====
Item                                   Size
====================================== =====
Addresses per written region           2
Write queue entries                    2
Writes with AW sent and no B           2
X prefetch ring slots (DELAY beats)    2
H prefetch slots (FILTER beats)        1
Pending tout entries (TAIL beats)      1
Reads held by the fabric               4
Write ages kept (0 is the newest)      0..2
Core resets per run                    1
====================================== =====

=================
3. Pipeline model
=================

3.1 Scope
---------

The pipeline model holds one channel. One rule is one tail clock, in which the
B and R input registers, AR arbitration (tail-sample reads first), the AW
arbiter (sample beats first), the tout output and the job sequencer all act on
the state of the previous clock. The fabric and the sample input act between
clocks, and ARREADY is free in every clock. The tables are the job queue, the
running job with its tail-read snapshot, the pending tout queue, the sample
beat queue, the write staging, the queued and done counters of every written
region, the ready block and the channel's stale flags.

One event stands for the sample that completes an FFT block. It queues its
sample beat (INPUT), its tout (zero for output blocks 0 and 1, a TAIL read for
a ready block, none otherwise) and the job for the next output block. A job
waits for the INPUT sequence number, reads INPUT, writes X_j to DELAY, waits
for outstanding(DELAY) = 0, reads the slots of X_j and X_(j-2) from DELAY,
writes SPECTRUM, waits for
outstanding(SPECTRUM) = 0 and the TAIL guard, reads SPECTRUM, writes TAIL,
waits for outstanding(TAIL) = 0 and marks its block ready. A delay-line slot
of a partition not yet written since enable is read like the others and its
value is not used (taken as zero). Each region holds one word per item, and the
forward transform returns at once.

The environment may enable and disable the channel at any clock. It sends a
sample only while the work bound holds: the job queue, the tout queue and the
sample beat queue have room, and the sample's ring word is not one that a
pending job has still to read.

3.2 Size
--------

The pipeline model has the following sizes.

====================================== =====
Item                                   Size
====================================== =====
Channels                               1
Job queue entries                      2
Pending tout entries                   2
Sample beat queue entries              1
Job write staging entries              1
Writes with AW sent and no B           2
Reads held by the fabric               3
Partitions (P)                         2
INPUT ring words                       2
DELAY words (2 rings of 2 slots)       4
SPECTRUM words                         1
TAIL words (2 slots)                   2
Counter range (queued, done, snapshot) 8
Data tags                              4
====================================== =====

=========
4. Checks
=========

Every error ends the run with a counterexample trace. The checks are listed
below.

=========== ======================================================================
Kind        Check
=========== ======================================================================
Message     A B or R beat on an ID with nothing outstanding, RLAST on the wrong
            beat, a W beat paired with another write's AW, an R beat that no
            read expects, and any queue overrun are errors
Ownership   An X slot is reserved only when free and filled only when reserved,
            the X ring's space count matches its slots, and no beat lands in
            another read's slot or tout entry
Data        Every read returns the newest version that the tail queued for that
            address (the message model) or the tag of the sample, spectrum or
            block that the reader expects (the pipeline model). A value used
            from a word never written is an error
Order       A read is never sent while a write of the same address is queued,
            in flight or unanswered, and no read and write of one address are
            in the fabric together
Deadlock    Message model: no state whose moves all leave it unchanged, and from
            every state a state with an empty port can be reached. Pipeline
            model: from every state a state with no running job can be reached
=========== ======================================================================

==========
5. Results
==========

Both models were compiled by rumur v2025.02.02 with ``--threads 4`` and by the
C compiler with -O2 -mcx16, and were run one after the other by make model on
one machine. A full run of the target takes 4.7 minutes. The results of the
last run of each model are given below, with the wall time and peak memory of
each verifier.

=================== ========== ============= ======== =========== =========
Model               States     Rules fired   Time (s) Memory (kB) Verdict
=================== ========== ============= ======== =========== =========
tail_axi_messages   5,093,686  26,449,700    130      271,016     no error
tail_pipeline       5,838,652  24,311,250    146      391,924     no error
=================== ========== ============= ======== =========== =========

Both verdicts hold for the tail's scheme with two changes, described in section
7 (the TAIL snapshot and the stale flags), and under the work bound of section
3.1. Each check of section 4 was seen to fail on a copy of a model with one
rule removed (section 7).

===============================
6. Decisions made in the models
===============================

The following choices were made to keep the models small. Apart from the
counter range, none of them hides a case that a smaller trace would not also
show.

* Data is a version or tag of two bits. The message model keeps the age of
  each copy of an address (0 for the newest queued write), saturating at 2.
  A read that sees one unexpected write is caught before any second write.
* Counters, snapshots and tags are shifted to start at zero after every
  clock, because the tail compares counters only by difference and tags only
  for equality.
* Read data is taken when the R beat is sent, which may be at any time after
  the AR. A slave that samples earlier gives no trace that this one lacks.
* A B response means that the write is visible to later reads. The tail's
  port has no AxCACHE, so the accesses are treated as non-bufferable.
* The AR arbiter and the write queue follow the tail's plan. ARREADY and the
  fabric's timing are free.
* The pipeline model's counter range is 8, which is wider than the writes a
  job can wait for in the model. In the RTL the 12-bit counters must cover the
  INPUT writes of a job's queue wait (up to about 1,000 at 16 channels), so
  that range was checked by counting, not by the model.
* The message model allows one core reset per run, because a state after a
  reset can also be reached from the reset itself, and a second reset would
  let every stuck state out of the deadlock check.

============================
7. Counterexamples and tests
============================

Four faults were found in the tail's ordering scheme as planned. The first two
are fixed in the models and in the tail's RTL, whose unit testbench has a case
for each (tail_war and double_reenable, both failing on the earlier RTL). A full
tail-sample queue now gives no tail sample, which the combiner counts as an
underrun. A full sample-beat queue is now bounded by the integration notes,
section 3: the write queue keeps 56 of its 64 addresses for sample beats, so a
write stall of up to 8,000 cycles loses no sample, and the fabric must not
stall longer. The unguarded input ring and the full job queue stay open.

================================ ==================================== ======================================
Fault                            Failing case (model run)             Change or open point
================================ ==================================== ======================================
TAIL guard counts issued reads   ARREADY low in the cycle a job       Snapshot the tail-sample reads queued
                                 starts. The read of the last sample  before the job starts (in the models).
                                 of block b-2 is sent a cycle later   At real timing the overtaken read is
                                 and job b writes its TAIL slot       over 2,048 cycles old, so it shows as
                                 while it is in flight (19,065        an underrun
                                 states)
One-bit epoch                    Enable, disable, enable, disable,    An enable rise marks every queued job
                                 enable while the first job runs.     and the running job stale (in the
                                 The old job marks block 2 ready and  models)
                                 the new activation reads its data
                                 (26,671 states)
INPUT ring not guarded           Without the work bound, a sample     Open. The forward reads must be
                                 beat rewrites the ring word of a     checked against the sample count, or
                                 forward read in flight (64 states)   X_j must count as zero
Full queues                      Tout queue overrun (16,122 states),  Tout: an underrun. Sample beats: a
                                 sample beat queue overrun (172)      bounded stall (above). Job queue:
                                                                      open
================================ ==================================== ======================================

The remaining rules held, and each was seen to fail when removed from a copy
of a model.

========================================= ============================== ==============================
Rule removed                              First error                    States
========================================= ============================== ==============================
Read after response on DELAY (pipeline)   order                          236
Read after response on DELAY (message)    order, data                    12, 50
TAIL write waits for tail-sample reads    order                          37,137
X ring space counts until the CMAC takes  X slot reserved while in use   12,381
W in AW order                             W paired with another AW       185
W not waiting for AWREADY                 deadlock                       169
R in order within one ID (fabric)         beat in another read's slot    90,058
Port reset together with the tail         R with nothing outstanding     142
Sequence compare within half the range    order                          879
Every B counted                           a job never ends               1,202
Every write answered (fabric)             deadlock, port never drains    144,424, 2,135,694
========================================= ============================== ==============================

The second figure of the last row comes from a run with the deadlock check
turned off, so that the drain property fails on its own.

Each trace becomes a testbench test. The tests are listed below.

==== ========================================================================
Test Stimulus and expected outcome
==== ========================================================================
T1   One channel, P = 1. When sample n with n mod 256 = 255 is accepted and
     its block is ready, ARREADY is held low for 4 cycles, and the R of that
     sample's TAIL read is held for 10,000 cycles. No AW on ID 4 may go to
     the address of an ID 4 read without its R. The result of sample n has
     T = 0 and one underrun is counted.
T2   One channel, P = 1, AXI slowed so that the first job runs 20,000 cycles.
     While it runs the channel is disabled and enabled twice. The new
     activation's first job is kept slow past its sample 512. Samples 0 to
     511 get T = 0 and block 2 gets no tout until its own job ends, never the
     old activation's data.
T3   One channel, P = 2. After block j, the R of ID 1 is held for more than
     1,024 sample periods while samples continue. No later result may differ
     from the reference model without an underrun.
T4   The R of ID 4 is held for 40 samples of one channel, then released.
     Every result leaves at its edge, missing tail samples count as
     underruns, and the results after the release are exact.
T5   16 channels, P = 2, ID 1 and ID 2 reads delayed until the tail is more
     than a hop behind, then released. The drops are counted and no wrong
     result follows.
T6   AWREADY and WREADY held low for 8,000 cycles while 16 channels send
     samples at the highest accepted rate. No sample is lost.
T7   BVALID on ID 2 held 200 cycles after every X write while R is fast. No
     AR on ID 2 is sent before the last B of the job. The same on ID 3 and
     ID 4. Results are exact.
T8   ID 0 beats returned 100 cycles late and ID 2 beats at once. Results are
     exact.
T9   A fabric that takes AW only after its W, and one that takes W only after
     its AW. Neither hangs, and results are exact.
T10  R beats of IDs 0 and 2 interleaved beat by beat in random order, in order
     within each ID. Results are exact.
T11  Core reset in mid-burst with the AXI and FFT models reset by rst_n, then
     a clean restart with no response that the tail did not ask for.
==== ========================================================================

============================
8. What the models leave out
============================

The models do not cover the following:

* more than one channel in the pipeline model, so the job queue's wait behind
  other channels and its overflow at 16 channels are not modelled;
* the timing behind the work bound and the 800-cycle deadline, so a late tout
  that the combiner discards is not told apart from an exact one;
* the INPUT and SPECTRUM regions in the message model, and FILTER and
  SPECTRUM bursts longer than one beat;
* the CMAC's choice of X values by position within a bin and the X buffer's
  release rule, since the message model frees X slots in arrival order, one
  per CMAC step;
* byte strobes, 8-byte X values in 16-byte beats, bursts of 16 beats and the
  256-byte split;
* the zero tout queue as a separate queue (zero touts share the pending tout
  queue in order);
* a core reset in the pipeline model (the message model has one), and a reset
  of the tail one cycle after its port;
* error responses (RRESP or BRESP other than OKAY) and a B or R on an ID that
  has nothing outstanding, which the models treat as errors rather than
  follow the tail's handling;
* the FFT engine's latency and back-pressure.
