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

Three Murphi models check these rules. The message model
(murphi/tail_axi_messages.m) follows single AXI4 messages between the tail's
tables and the fabric. The pipeline model (murphi/tail_pipeline.m) follows the
tail's job sequencer and tout path clock by clock, reading and writing the same
tables that the message model exercises. Both run at the smallest size at which
requests on one address meet. The load model (murphi/tail_load.m) follows the
job queue and the input-sample ring of several channels over time. Under the
load condition it shows that neither overflows while the tail keeps up.
Beyond it, it checks that the overload guard of each channel
leaves every wrong result counted. All three are checked by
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
pending job has still to read. The load model (section 4) shows that the job
queue and the ring stay within this bound under its load condition.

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

=============
4. Load model
=============

4.1 Scope
---------

The load model has three runs, set by its constants OVERLOAD and
EQUAL_RATES. The first (tail_load) keeps the load condition and is described
here. The other two go beyond it and are described in section 4.4. The first
run holds several channels, the tail's job queue and one running job, with
time in ticks of a fixed share of a hop. A channel may end a block at
any tick that is at least a hop after its previous block end, or stay quiet for
any time, which covers disabled channels, re-enables and channels slower than
the sample rate. The job is queued when its block-end beat enters the write
queue, as in the tail, within ENTRY_TICKS of the block end and in any order
among channels. An idle sequencer takes the head of the queue at once. A job
runs for zero to JOB_TICKS ticks, and its forward read returns at some point
within that time. A job of zero length stands for a stale job, which the tail
drops at its start. The queue has one entry per channel, as the tail's 16
entries serve 16 channels.

Two events are errors. A job that finds the queue full is one, because the
tail drops it. A block end of a job's channel while the job's forward read is
still out is the other. The ring holds 2,048 samples (eight blocks) per channel,
so the oldest word that job j reads is rewritten by the first beat after the
fourth block end that follows its own. The model checks the stricter deadline
of the first block end (READ_DEADLINE = 1), which covers the ring with three
hops to spare and also bounds the INPUT sequence counters. Between its sample
beat and its input wait, a job that starts within one hop sees at most about
16 x 65 = 1,040 INPUT writes of all channels, against the 2,048 that the
12-bit compare allows. A job that is still in the tail at the next block end
of its channel leaves the first samples of its block without a ready mark, so
that is an error as well (an underrun under the load condition).

4.2 Load condition
------------------

With C channels, a hop of H, a longest job of S from its start to its end and a
longest wait D of a block-end beat for the write queue, the queue and the ring
stay within bounds when::

    C x S + 2 x D  <=  H

A job waits in the queue only for work queued before it. Because the block
ends of a channel are at least H apart, that work, with the job itself, is at
most C x S + D, so the job ends within C x S + 2 x D of its block end and
before its channel's next block end. Every channel then has at most one job in
the tail, C queue entries suffice, and the forward read returns within one hop.
The model checks this for six channels, and the argument carries it to 16.

At 16 channels, H = 2,621,440 cycles, and D is taken as the longest write stall
of the integration notes, section 3, which is 8,000 cycles. This is longer than
a beat waits while the write queue has room for samples. A job must then take
at most 162,840 cycles, write stalls and DRAM latency included. At P = 187 its
CMACs take 106,590 cycles at 90% efficiency, so 56,250 cycles remain for the
two FFT jobs, the write responses and the DRAM latency. This is the budget of
the integration notes, section 5.2, less 1,000 cycles.

The condition is not the work bound of the specification, section 4.4, which
counts the CMACs only. Every job also carries two FFT jobs of at least 2,048
cycles each, since no response beat can come before the last request beat, and
the sequencer runs them apart from the CMACs. With the CMACs at the 90%
efficiency that the bound assumes, one channel at P = 187 with a sample period
of 417 cycles meets the bound. Each job then takes at least 106,590 + 4,096
cycles against a hop of 106,752, so the tail falls further behind with every
hop.

4.3 Size
--------

The first run has the following sizes, which meet the load condition with no
slack (6 x 3 + 2 x 1 = 20).

====================================== =====
Item                                   Size
====================================== =====
Channels (scalarset, symmetry reduced) 6
Job queue entries                      6
Hop, in ticks                          20
Longest job (JOB_TICKS)                3
Longest wait for the write queue       1
(ENTRY_TICKS)
Read deadline, block ends after the    1
job's own (READ_DEADLINE)
====================================== =====

4.4 Overload guard
------------------

The overload runs (tail_load_overload and tail_load_equal) follow the
overload guard of the specification, section 4.4. They have no timing at
all. Jobs take any time, forward reads return at any point of a job,
block-end beats wait for the write queue for any time, and any beat can be
dropped. A channel can be enabled and disabled at any time. In
tail_load_overload it accepts samples and ends blocks at any rate relative
to the other channel and may pause for any time while enabled. In
tail_load_equal every enabled channel ends exactly one block a round, in any
order within the round.

Every channel has its own guard, and every rule counts in the channel's own
hops. The losses are modelled as follows.

========================== ============================================ ===================
Loss                       Event in the model                           Counts at
========================== ============================================ ===================
sample beat dropped        any sample drops its beat, and a block-end   that sample
                           beat is dropped when the sample-beat queue
                           is full or the previous one of its channel
                           is still held
input samples overwritten  the last forward read of a job returns after the channel's next
                           its channel has ended RING_LAPS blocks since sample
                           the job's own
job dropped                a job finds the job queue full               the channel's next
                                                                        sample
========================== ============================================ ===================

A loss at a sample of hop h clears the channel's ready flag, sets its ready
register R to h+RELEASE (the 2P+4 of the specification) and makes the channel
ignore its ready marks. The sample at which the loss counts reads nothing, as
in the RTL. A later loss moves R on. A sample of block R ends the hold, and
the next mark sets the flag and R again. A sample of block b, from block 2
on, reads its tail sample when the flag is set and R is b or b+1 modulo
BLOCK_WRAP. Enable and disable clear the guard. No job ever waits for the
guard. A job of a disabled channel becomes stale and is dropped at its start,
or runs on without a mark if it was running, and its late read is no loss. A
block-end beat of an earlier activation is not queued. R is held as the
current block less R, modulo BLOCK_WRAP, so the block number adds no states.

An observer follows the truth. A spectrum X_j is bad when its job was
dropped, when a sample of hop j+RING_LAPS or later was accepted before the
job's forward reads returned, or when a beat of one of the BLOCK_HOPS hops of
FFT block j was dropped. A job is poisoned when its own spectrum is bad or
one of the Pe-1 older spectra that it uses is bad. The observer also keeps
the two tail-sample slots of each channel. The job for block b writes slot b
modulo 2 at its end, with its poisoned flag. A sample that reads its tail
sample is an error when the slot does not hold exactly its own block of the
present activation, which covers a match of block numbers after a wrap and a
slot rewritten by a later job, or when that block is poisoned. A poisoned
block that is marked ready is no error by itself, because the guard only has
to keep it from being read.

The overload runs have the following sizes.

======================================== ========= ==========================
Item                                     Model     Tail
======================================== ========= ==========================
Channels (scalarset, symmetry reduced)   2         16
Job queue entries (JOBS)                 1         16
Block-end beats held (BEATS)             1         2 beats of any kind
Partitions (P)                           2         1 to 187
Hops per FFT block (BLOCK_HOPS)          4         4
Overwrite after the job's block          2 hops    4 hops (ring of 8 hops)
(RING_LAPS)
Hold after a loss (RELEASE)              8         2P+4
Block numbers modulo (BLOCK_WRAP)        16        512
Hop count of the overwrite check         exact     4 bits
Block ends counted per job (LAPS)        6         not applicable
======================================== ========= ==========================

Two channels share the queue, so one channel can fill it while the other
pauses, which is the case of unequal rates. One queue entry lets a second job
be dropped. P = 2 is the smallest P at which a spectrum is used by a later
block, so a lost spectrum reaches a block after its own job's. The ring is
taken as six hops, so that a channel reaches the overwrite at hop j+2 with
one running job, one queued job and one held beat, before a drop would come
first. RELEASE has the full term BLOCK_HOPS of a dropped beat, and a wrap of
16 is larger than RELEASE, so the end of the hold is compared as in the tail,
while a ready register left 15 blocks behind the channel would still be read
as its block. A job that marks its block while its block count saturates at
LAPS is reported, so that the saturation cannot hide a stale mark.

Check (iv) is an invariant on the hops since the channel's last loss. While
the channel ignores its marks, that count must not pass RELEASE, so the hold
ends within 2P+4 of the channel's own hops after the last loss. That reads
then resume needs a later job to end, and the model has no fairness, so that
part is not checked.

The guard of the first design was global. On any loss it cleared the marks of
every channel and held them all back until 2P+32 jobs of a reference channel,
the enabled channel of the lowest number, had left the queue. Its model
failed check (i) in tail_load_overload. A beat of channel 1 was dropped, and
channel 1 then sent no sample while channel 0, the reference, gave out the
whole count of jobs, so the next job of channel 1 marked its block ready from
the FFT block that missed the beat. The same error came with the count at
2P+32, and the design was changed to the per-channel guard because of it.

=========
5. Checks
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
Load        A job that finds the job queue full, a block end of a job's channel
            before its forward read has returned, and a job still in the tail at
            that block end are errors (tail_load)
Guard       (i) No sample reads a tail sample of a poisoned block. (ii) The job queue
            never holds more than JOBS jobs (invariant). (iii) No sample reads a
            slot that holds another block, which includes a match of block numbers
            modulo BLOCK_WRAP. (iv) A channel ignores its marks for at most
            RELEASE of its hops after its last loss (invariant). A job that marks
            its block ready has not reached the model's LAPS (tail_load_overload
            and tail_load_equal)
=========== ======================================================================

==========
6. Results
==========

The models were compiled by rumur v2025.02.02 with ``--threads 4`` and by the
C compiler with -O2 -mcx16. The first three were run by
``make -f murphi/model.mk model`` on one machine. The two overload runs were
made from the load model with the target's sed commands and run with the same
compiler options, each alone. The wall time and peak memory of each verifier
are given below.

=================== ========== ============= ======== =========== ===========
Model               States     Rules fired   Time (s) Memory (kB) Verdict
=================== ========== ============= ======== =========== ===========
tail_axi_messages   5,093,686  26,449,700    145      270,768     no error
tail_pipeline       5,838,652  24,311,250    148      391,648     no error
tail_load           5,385,728  11,135,064    38       417,256     no error
tail_load_equal     6,560,438  70,307,124    101      379,752     no error
tail_load_overload  12,347,178 150,949,037   231      484,720     no error
=================== ========== ============= ======== =========== ===========

tail_load has the same state count as before the per-channel guard, because
its run keeps none of the guard's state. tail_load_overload takes 231 of the
300 seconds that the target allows.

The verdicts of the first two models hold for the tail's scheme with two
changes, described in section 8 (the TAIL snapshot and the stale flags), and
under the work bound of section 3.1. The verdict of tail_load holds under the
load condition of section 4.2, and those of the overload runs hold for the
per-channel guard of section 4.4 at its sizes, at any rates of the channels.
Each check of section 5 was seen to fail on a copy of a model with one rule
removed or one size changed (section 8).

===============================
7. Decisions made in the models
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
  that range was checked by counting, not by the model. The load model bounds
  that wait to one hop (section 4.1).
* The message model allows one core reset per run, because a state after a
  reset can also be reached from the reset itself, and a second reset would
  let every stuck state out of the deadlock check.
* The load model takes the ring's rewrite at the block end itself, which is
  earlier than the first beat of the next block, and lets a block end in the
  same tick as the end of a job come first. Both make the check stricter.
* An idle sequencer takes the head of the job queue in the same step as the
  event that frees it or fills the queue, in every run of the load model.
* In the overload runs a sample is taken to rewrite the ring when it is
  accepted, which is earlier than its beat's write. The overwrite check also
  reports the first sample of hop j+RING_LAPS itself, which only holds marks
  back.
* The overload runs number the channels by a rank set at reset, so that the
  lowest-numbered enabled channel is defined while symmetry reduction still
  applies. A disable resets the channel's state, and the jobs of the channel
  that have not ended become stale.
* The observer clears the badness of spectra that no queued, held or later
  job can use, so that states differ only in what can still matter.

============================
8. Counterexamples and tests
============================

Four faults were found in the tail's ordering scheme as planned. The first two
are fixed in the models and in the tail's RTL, whose unit testbench has a case
for each (tail_war and double_reenable, both failing on the earlier RTL). A full
tail-sample queue now gives no tail sample, which the combiner counts as an
underrun. A full sample-beat queue is now bounded by the integration notes,
section 3: the write queue keeps 56 of its 64 addresses for sample beats, so a
write stall of up to 8,000 cycles loses no sample, and the fabric must not
stall longer. The input ring and the job queue are bounded by the load
condition of section 4.2, under which the forward read returns within one hop
and the queue never holds more jobs than there are channels.

The tail of release 1.0 has no guard for either outside that condition, and
the load model reaches both there (second table below). The sequencer drops a
job that finds its queue full, so X_j is never written. A forward read that
returns after the fourth block end takes samples of a later block, so X_j is
wrong. In both cases the output blocks that use X_j, up to P of them over
about one second at P = 187, get a wrong tail term and no underrun is
counted. These outcomes are read from the RTL and were not simulated. The
overload guard of the specification, section 4.4, detects both, and the
overload runs check it as specified, not as the RTL builds it.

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
INPUT ring not guarded           Without the work bound, a sample     Bounded by the load condition. The
                                 beat rewrites the ring word of a     overload check of the specification
                                 forward read in flight (64 states)   finds a longer lag, and the
                                                                      per-channel guard passes at any
                                                                      rates (section 4.4)
Full queues                      Tout queue overrun (16,122 states),  Tout: an underrun. Sample beats: a
                                 sample beat queue overrun (172)      bounded stall (above), and a dropped
                                                                      beat is a loss of the guard. Job
                                                                      queue: bounded by the load
                                                                      condition, and a dropped job is a
                                                                      loss of the guard
Global overload guard with       A channel loses a beat and then      The guard was changed to act on each
unequal rates                    sends no sample while the reference  channel in its own hops (section 4.4),
                                 channel gives out the hold-off       and both overload runs pass
                                 count. Its next job marks its block
                                 ready from the spoiled FFT block
================================ ==================================== ======================================

The trace of the last row is described in section 4.4.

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

Each check of the load model's first run was seen to fail on a copy with the
sizes below changed (runs of 2026-12-26). The first six rows were run on the
earlier model, and the last on the present one. With forward reads at the
job's start the job-end check passes at 19 ticks, because a job may end in
the same tick as the block end. The first three rows break the load condition.
The fourth is one channel whose jobs are longer than a hop, with the tail's 16
queue entries and its ring, and it ends with four jobs in the tail. With four
threads the number of states before the first error differs from run to run.

========================================= ================================ =========
Change                                    First error                      States
========================================= ================================ =========
Hop of 19 ticks                           ring rewritten before the read   147,051
Jobs of 4 ticks                           ring rewritten before the read   522,806
Jobs of 4 ticks, read deadline 4          job queue overrun                2,769,932
One channel, hop of 2, jobs of 3, 16      ring rewritten before the read   186
entries, read deadline 4
Five queue entries                        job queue overrun                813
One channel, hop of 2, wait of 3 for the  block end while a job is held    10
write queue
Hop of 18 ticks, forward reads at the     block not ready at its first     57,920
job's start                               sample
========================================= ================================ =========

The fifth row fails because six jobs can enter the queue in one tick. The tail
cannot do this, since it queues at most one job per cycle and an idle
sequencer takes the head in the next cycle, so the row shows only that the
queue check fires.

Each check of the overload runs that could be run was seen to fail on a
copy of tail_load_overload with one rule changed, built with ``--threads 2``.
The copies were made under the build folder and are not kept in the
repository.

========================================= ================================ =========
Change                                    First error                      States
========================================= ================================ =========
Hold until block h+2P, not h+2P+4         tail sample read from a lost,    512,468
                                          spoiled or rewritten spectrum
Late forward read is no loss              tail sample read from a lost,    1,253,823
                                          spoiled or rewritten spectrum
Marks not ignored during the hold         tail sample of another block     543
                                          read
========================================= ================================ =========

Five more copies were started and had not ended when this table was
written, so they give no verdict: the ready flag not cleared at a loss, a
dropped job that is no loss, a hold that ends at block R+1 (for check iv),
the sample at which a loss counts reading its tail sample, and a dropped
job that counts at once instead of at the channel's next sample. The last
should pass, because the channel cannot change its hop between the drop and
its next sample, so counting at once only clears the flag earlier.

Each trace of the message and pipeline models becomes a testbench test. The
load model's cases have no test. The tests are listed below.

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
9. What the models leave out
============================

The models do not cover the following:

* more than one channel in the pipeline model. The load model has six
  channels, and the step to 16 rests on the argument of section 4.2, not on a
  run;
* the guard at the tail's sizes. The overload runs have two channels, one
  queue entry, one held block-end beat, P = 2, a ring of six hops and block
  numbers modulo 16 (section 4.4). At 16 channels, 16 entries and P up to
  187 the guard rests on the argument of the specification, section 4.4;
* the 4-bit hop count of the overwrite check. The model compares exact hop
  counts. In the tail a running job with 16 queued jobs behind it can reach
  a distance of 16 without a full queue, which reads as 0. The later jobs
  of the channel are then late as well and count the loss, but no run shows
  it;
* the RTL of the guard. The runs follow the specification, and no trace has
  been run on the tail;
* liveness beyond the load condition, apart from check (iv). That reads
  resume after the hold needs a later job to end, and the model has no
  fairness;
* ordinary sample beats. The overload runs keep only block-end beats and let
  any other beat be dropped at any time;
* the length of a job. The load model takes the longest job as given, with
  write stalls, FFT latency and DRAM latency, and no model or test shows that
  the tail's jobs stay within the 162,840 cycles of section 4.2 at 16 channels
  and P = 187;
* the order in which block-end beats enter the write queue and the job queue's
  single push and pop per cycle, since the load model lets beats enter in any
  order and several jobs enter in one tick;
* the tout queue in the load model, and the sample-beat queue in its first
  run;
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
