.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

####################################
Convolution Engine Design Review
####################################

The table below holds every fault found in the reviews of the plan, R1 to R13
from the architecture review and S1 to S4 from the second review, A1 to A5
from the review of the architecture changes of release 1.0 (outline, tail
shape and pins, clock balance, the job's copies of P and the window) and G1 to
G10 from the review of the tail's overload guard, with the test or run that
covers it. G9 and G10 were found by reasoning on the design after that
review, G9 also by the Murphi load model. I1 to I11 come from the review of
the idle status change (STATUS.tail_idle), which was made before the change
was built. Their runs are those of make bench-idle, which fail on the RTL of
release 1.1 and pass on the RTL with the change (run record r12). P1 to P5 come
from the review of the memory clock gates of release 1.3 (specification,
sections 7 and 12), made while their first trial layouts ran and before the
layouts of the release, by a reviewer who had only the requirements, the
changed sections and the wrappers' RTL and models.
Severity is high (H), medium (M) or low (L). Tests named
alone are runs of the top-level testbench. The model tests are those of the
reference model, make model runs the DRAM ordering models, tests/cluster is
the cluster unit testbench, and runs/ holds the layout runs. A row stays open
until its test passes. The states were set from the sign-off runs of the
partitions and the top on the RTL of the freeze (runs/signoff/) and the unit,
model and DRAM-ordering runs named in the table. R11 closed on revision B's
whole sign-off run, whose slack check passes in every mode and corner with the
rounding in place (81 cells added on spares beside the saturate stage).

+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| ID   | Sev | Failing case                                   | Fix, or reason for none                        | Covered by         | State      |
+======+=====+================================================+================================================+====================+============+
| R1   | H   | The kit's fakeram model ORs each write into    | The project's own models of both macros, with  | macro_overwrite    | closed     |
|      |     | the stored word and drives X after a cycle     | plain overwrite (specification, section 7).    |                    |            |
|      |     | with ce_in low, so the history clear leaves X  |                                                |                    |            |
|      |     | in every result and a rewritten slot holds the |                                                |                    |            |
|      |     | old word ORed with the new.                    |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R2   | H   | After enable or reset the tail reads DRAM      | A sample count per channel since enable.       | restart_silence,   | closed     |
|      |     | never written (768, 512 and 256 positions of   | Positions before the first sample are sent as  | model tests        |            |
|      |     | FFT blocks 1 to 3, X_1 used up to output block | zero, output blocks 0 and 1 give zero without  |                    |            |
|      |     | 374, the tail samples of output blocks 0 and   | a DRAM read, and only spectra written since    |                    |            |
|      |     | 1), so a loud run followed by silence leaves   | enable are used (specification, section 4.3).  |                    |            |
|      |     | about one second of residue.                   |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R3   | M   | With 1,024 bins per spectrum a hop needs 16 x  | Bins 0 to 512 only, with bins 513 to 1023      | workload, model    | closed     |
|      |     | 187 x 1,024 = 3.06 M CMACs in 2.62 M cycles    | rebuilt as conjugates in the inverse request.  | tests              |            |
|      |     | (117%).                                        | The bound is C x P x 513 at 90% within 256     |                    |            |
|      |     |                                                | sample periods, 58.6% at P = 187               |                    |            |
|      |     |                                                | (specification, section 4.4).                  |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R4   | M   | At LANES = 3 the 43rd window of a pass holds   | Queued passes are packed across channel        | tests/cluster at   | closed     |
|      |     | tap 128, which wraps to h[0], and 16 x 43 =    | boundaries, each lane clears at its own        | LANES = 3 (impulse |            |
|      |     | 688 head cycles exceed 2,048 / 3 = 683.        | boundary, and lane slots past tap 127 carry a  | at h[0])           |            |
|      |     |                                                | zero coefficient (specification, section 3.2). |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R5   | M   | With partitions numbered from 0 the rule j =   | Partitions p = 1 to P, inverse positions 768   | model tests,       | closed     |
|      |     | b-2p+1 needs an FFT block that ends 255 sample | to 1023 for n = 256b to 256b+255, and separate | workload           |            |
|      |     | periods after its output is due.               | terms for the sample period and the FFT block  |                    |            |
|      |     |                                                | (specification, section 4.1).                  |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R6   | H   | A limit of 16 samples in any 1,024 cycles lets | A sample is accepted only while fewer than 16  | same_channel,      | closed     |
|      |     | one channel send twice within a pass, so the   | are in flight, and the rest are dropped and    | random             |            |
|      |     | second pass reads the slot before the first    | counted. A pass waits for its channel's        |                    |            |
|      |     | write (error h[1](x[n]-x[n-128])), and lets 16 | pending write. The tail bound is stated with   |                    |            |
|      |     | channels outrun the tail 5.9 times.            | C, P and the sample period.                    |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R7   | H   | A core reset alone cuts an AXI4 burst (WVALID  | No drain in the engine, because a drain        | axi_reset          | closed     |
|      |     | dropped before its handshake, 11 stale R beats | sequencer starts from an unknown state at      |                    |            |
|      |     | taken as the next burst) and an FFT request    | power-up and can send W beats for a burst      |                    |            |
|      |     | before its last beat, on a fabric and an FFT   | never started. The fabric port or its reset    |                    |            |
|      |     | engine that also serve other masters.          | bridge and the FFT client port are reset with  |                    |            |
|      |     |                                                | rst_n, and the FFT engine drops only this      |                    |            |
|      |     |                                                | client's job (integration notes, section 2).   |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R8   | H   | A late tail sample had no defined outcome, and | Partials and tail samples carry channel and    | tail_late          | closed     |
|      |     | matching by arrival order paired it with the   | count. The result leaves at acceptance + 800   |                    |            |
|      |     | next sample's partials, so every later result  | with a missing tail term as zero, a sticky     |                    |            |
|      |     | was wrong until a reset.                       | underrun flag and a counter, and late tail     |                    |            |
|      |     |                                                | samples are discarded.                         |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R9   | M   | After an AHB reset alone the core half of the  | hresetn also resets the core half through a    | reset_ahb,         | closed     |
|      |     | crossing still held write W1, and the next     | clk synchronizer and aborts its access. The    | reset_both         |            |
|      |     | write W2 took the late acknowledge of W1, so   | hclk side raises a request only when the core  |                    |            |
|      |     | W2 reported OKAY and never landed while W1     | half is idle, the held address and data have   |                    |            |
|      |     | did.                                           | no reset, and a cut access lands whole or not  |                    |            |
|      |     |                                                | at all.                                        |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R10  | M   | Samples were to be counted while the core is   | Samples during reset are ignored and not       | reset_core         | closed     |
|      |     | in reset, when the counter is held at zero.    | counted. Drops are counted during the history  |                    |            |
|      |     |                                                | clear and by the in-flight rule (interface     |                    |            |
|      |     |                                                | specification, section 3.2).                   |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R11  | H   | The 24-bit round and saturate of revision B is | Shift and saturate are separate register       | runs/ (top         | closed     |
|      |     | about 7 gate levels, 372 ps in RVT and 290 ps  | stages. Revision A keeps at least 400 ps of    | placement, ECO     |            |
|      |     | in LVT at SS with derates before wires,        | setup slack at SS on the saturate stage, with  | trial), random     |            |
|      |     | against the 250 ps planned.                    | spare SLVT and LVT gates and spare flops       |                    |            |
|      |     |                                                | beside it, and the ECO is tried on a placed    |                    |            |
|      |     |                                                | database before the RTL freeze.                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R12  | M   | The heights added up to 38 + 12 + 118 = 168 um | A region table that adds up in both            | runs/ (floorplan)  | closed     |
|      |     | in a 166 um die, with no room for the north    | directions, with an 8.1 um top channel and a   |                    |            |
|      |     | port buffers.                                  | 2.16 um margin above the tail for the port     |                    |            |
|      |     |                                                | buffers (specification, section 8.1).          |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| R13  | M   | The 2,208 fakeram inputs with 50 ps of hold    | Macro clock pins on the register tree, about   | runs/ (cluster     | closed     |
|      |     | need three to five buffers each, 6,600 to      | 50 ps early, paid from the read path's 500 ps  | clock tree and     |            |
|      |     | 11,000 cells missing from the as-placed count  | of slack. Hold, tree and repair buffers are    | hold repair)       |            |
|      |     | and from the rows of the pin channels.         | counted in the as-placed figure, and the pin   |                    |            |
|      |     |                                                | channels keep rows for them.                   |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| S1   | H   | A channel disabled and enabled again without a | On enable, the channel's samples in flight     | restart_silence    | closed     |
|      |     | reset keeps 512 old samples in the head's      | leave, its history is cleared in all four      |                    |            |
|      |     | history, so its first new result holds up to   | clusters, and then samples are accepted.       |                    |            |
|      |     | 511 products of old audio.                     | Samples meanwhile are dropped and counted      |                    |            |
|      |     |                                                | (specification, section 5.2).                  |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| S2   | H   | The accumulated output spectrum has no storage | A DRAM buffer for the accumulated spectrum, in | workload,          | closed     |
|      |     | before the inverse FFT, since it needs 513 x   | the memory map. The inverse request starts     | tail_scaling, make |            |
|      |     | 64 bits against 16,384 bits of staging,        | only when the buffer is complete, by the read- | model              |            |
|      |     | computing the bins twice does not fit the hop, | after-response rule, which the Murphi model    |                    |            |
|      |     | and streaming bins as they finish holds the    | checks (specification, section 4.2).           |                    |            |
|      |     | chip's FFT engine for 96,000 cycles per        |                                                |                    |            |
|      |     | channel.                                       |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| S3   | H   | The tail's number format was undefined, and an | Forward jobs scaled by 2^-3, inverse jobs by   | tail_scaling,      | closed     |
|      |     | unscaled transform of a full-scale DC input    | 2^-10, Y by 2^-16 with saturation, and the     | model tests        |            |
|      |     | gives bin 0 = 2^33, beyond 32 bits.            | tail sample shifted left by 22 (specification, |                    |            |
|      |     |                                                | sections 2.2 to 2.4).                          |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| S4   | M   | An AHB write in the first cycle after hresetn  | The address phase is captured in flops without | reset_ahb          | closed     |
|      |     | ends can be lost with an OKAY response.        | reset. ahb_hreadyout stays low in that         |                    |            |
|      |     |                                                | transfer's data phase until the internal reset |                    |            |
|      |     |                                                | has ended, and then the access is performed.   |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| A1   | H   | Interface section 2.2 lets PARTITIONS and      | STATUS.tail_idle shows when the tail's DRAM    | top bench runs     | closed     |
|      |     | DRAM_BASE change once every enable bit is low, | traffic has ended (specification, section      | idle_window,       |            |
|      |     | but a running job finishes its DRAM transfers  | 4.6). Software waits for it before it reuses   | idle_overload,     |            |
|      |     | in the old window, for up to J = 162,840       | the old window or changes DRAM_BASE or         | idle_base_write    |            |
|      |     | cycles inside the load condition and without   | PARTITIONS (interface specification, section   |                    |            |
|      |     | bound outside it. Software that reuses the old | 4.4). Release 1.1 keeps the 2 ms rule of the   |                    |            |
|      |     | window's memory at once has it overwritten.    | integration notes, section 7.                  |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| A2   | M   | The bar of 30 ps holds each level against the  | Section 9 says that the bar is per level and   | check-flat-timing  | closed     |
|      |     | top's mean, so two partitions on opposite      | that flat timing across the levels, at SS and  |                    |            |
|      |     | sides may be 60 ps apart. A C0 to C1 sample    | FF, is what proves partition-to-partition      |                    |            |
|      |     | path then has 42 ps less hold margin than      | paths.                                         |                    |            |
|      |     | section 9 argues, since no top flop launches   |                                                |                    |            |
|      |     | it.                                            |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| A3   | M   | Section 9 charges the fakerams' early clock to | Section 9 now names those paths as the ones    | cluster sign-off,  | closed     |
|      |     | the read path, which it helps. The paths it    | that pay the 42.6 ps, inside the cluster's     | timing             |            |
|      |     | shortens are the register-to-fakeram address,  | setup slack.                                   |                    |            |
|      |     | enable and data paths.                         |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| A4   | M   | In shift mode hclk and clk flops are clocked   | None needed. The chains are split by clock     | check-scan, sign-  | closed     |
|      |     | about 330 ps apart, and a chain that hops      | domain, and chain 23 holds only the top's hclk | off timing (shift) |            |
|      |     | between the domains would miss hold by about   | flops (specification, section 11).             |                    |            |
|      |     | 300 ps.                                        |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| A5   | M   | Section 8 gave the register files' band as     | Section 8 gives 35.37 um and 9.99 um, and the  | check-floorplan    | closed     |
|      |     | 35.4 um, rounded from 35.37 um, so that the 37 | drawing the pin table's range.                 |                    |            |
|      |     | rows of logic seemed not to fit 45.9 um. The   |                                                |                    |            |
|      |     | outline drawing gave the top's north pins as   |                                                |                    |            |
|      |     | 10.6 to 369.5 um, the pin table as 12.1 to     |                                                |                    |            |
|      |     | 369.4 um.                                      |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G1   | H   | Under the load condition, a write stall of     | None needed. Job writes take at most 8 of the  | limits, Murphi T6  | closed     |
|      |     | 8,000 cycles while a job writes X_j could fill | write queue's 64 address entries and sample    |                    |            |
|      |     | the write queue, so that sample beats are      | beats go first, so a stall at the bound loses  |                    |            |
|      |     | dropped and the guard acts without an          | no beat (integration notes, section 3).        |                    |            |
|      |     | overload.                                      |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G2   | H   | The load condition bounds the job queue and    | Section 4.4 now says that inside the load      | tail_late          | closed     |
|      |     | the ring but not the tail-sample read latency, | condition a result lacks its tail term only    |                    |            |
|      |     | so results can lack their tail terms inside    | when its tail-sample read returns late         |                    |            |
|      |     | it, against the claim that no underrun is      | (interface specification, section 3.4).        |                    |            |
|      |     | counted there.                                 |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G3   | H   | The first design held every channel's ready    | The guard works per channel and counts in the  | overload (tail     | closed     |
|      |     | marks until 2P+32 jobs of the lowest-numbered  | channel's own hops (specification, section     | unit), Murphi load |            |
|      |     | enabled channel had left the queue, restarting | 4.4). No reference channel remains.            | model              |            |
|      |     | when that channel changed. Toggling that       |                                                |                    |            |
|      |     | channel's enable once a second kept the hold   |                                                |                    |            |
|      |     | on for every channel.                          |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G4   | M   | The first design stopped the tail terms of all | Per-channel guard, as for G3.                  | overload (tail     | closed     |
|      |     | 16 channels after one channel's loss, although |                                                | unit)              |            |
|      |     | the ring, delay line and tail-sample buffer    |                                                |                    |            |
|      |     | are per channel.                               |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G5   | M   | The first design's ring check waited at the    | The channel's hop count is read as the last    | overload (tail     | closed     |
|      |     | end of a job for the channel's next sample,    | forward read returns, so nothing waits. A late | unit)              |            |
|      |     | which stalls the whole tail while that         | job counts as a loss at the channel's next     |                    |            |
|      |     | channel's samples pause (interface section 3.1 | sample.                                        |                    |            |
|      |     | allows it).                                    |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G6   | M   | The ready block register, its comparison and   | Section 4.4 defines R, its valid flag, the     | restart_silence,   | closed     |
|      |     | its clearing were not defined, so a register   | match on R or R-1 and the clears at activation | reenable (tail     |            |
|      |     | left over from an earlier activation could     | and at every loss.                             | unit)              |            |
|      |     | match.                                         |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G7   | M   | A dropped sample beat without a write could    | None needed. A dropped beat never enters the   | overload (tail     | closed     |
|      |     | stall a pointer that waits for its B response. | write queue, whose sequence numbers count only | unit)              |            |
|      |     |                                                | queued beats.                                  |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G8   | M   | Interface section 3.4 said that every result   | Sentence corrected.                            | overload (top)     | closed     |
|      |     | counts as an underrun while the guard holds,   |                                                |                    |            |
|      |     | which is wrong for the first 512 samples and   |                                                |                    |            |
|      |     | for reads sent before the loss.                |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G9   | H   | A hold counted in jobs of all channels assumes | Per-channel guard, as for G3, with every bound | overload (tail     | closed     |
|      |     | that every channel advances one hop per 256    | in the channel's own hops.                     | unit), Murphi load |            |
|      |     | sample periods. Interface section 3.1 lets one |                                                | model              |            |
|      |     | channel's samples come back to back, so the    |                                                |                    |            |
|      |     | last job that uses a lost spectrum can end     |                                                |                    |            |
|      |     | after the hold.                                |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| G10  | H   | The ring check compared the channel's hop with | The distance is held in 5 bits. Up to 16 it is | none; argued       | closed     |
|      |     | the job's FFT block in 4 bits, on the claim    | exact, and beyond it a job of the channel has  |                    |            |
|      |     | that a job 16 hops late has found the queue    | been refused (specification, section 4.4).     |                    |            |
|      |     | full. With the job running and 16 of its       |                                                |                    |            |
|      |     | channel's jobs queued, the channel can be      |                                                |                    |            |
|      |     | exactly 16 hops on with no job refused, and    |                                                |                    |            |
|      |     | the 4-bit distance reads 0.                    |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I1   | M   | AXI4 lets the fabric answer a bufferable write | The integration notes (section 3) require      | none; fabric       | closed     |
|      |     | from a buffer on the way. With the last        | non-bufferable writes for this master          | behaviour outside  |            |
|      |     | tail-sample write (ID 4, old window) buffered  | (AWCACHE[0] = 0) or a B response only once     | the block          |            |
|      |     | and its B at edge h, tail_idle reads 1 at h+4, | every master sees the write. Interface section |                    |            |
|      |     | software reuses the window over its own path,  | 8 makes the outcome after step 3 depend on it. |                    |            |
|      |     | and the buffer then drains over the new data.  |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I2   | M   | A core reset falls while a job writes. The     | Integration notes section 2.3 requires that    | none; fabric       | closed     |
|      |     | fabric may already have passed on an AW and W  | the port complete or discard this master's     | behaviour outside  |            |
|      |     | pair, or hold an AW whose W was cut, while     | transactions by the time rst_n rises, or that  | the block          |            |
|      |     | tail_idle reads 1 from the fifth edge. A write | the chip give a drain time. After a timeout,   |                    |            |
|      |     | that lands after software has reused the       | an AXI4 error or a core reset during the       |                    |            |
|      |     | window overwrites it. Software also had no     | sequence, software keeps the window, or resets |                    |            |
|      |     | safe path after a timeout in step 3.           | the core and waits out the drain (interface    |                    |            |
|      |     |                                                | section 4.4, integration notes section 7).     |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I3   | M   | The outcome of a DRAM_BASE write while         | Interface section 8 gives each access the      | top bench run      | closed     |
|      |     | tail_idle reads 0 left out the window of one   | window at its entry to the register slice, and | idle_base_write (a |            |
|      |     | old and one new half between the DRAM_BASE_LO  | each job the P and window at its start. It     | started job only)  |            |
|      |     | and DRAM_BASE_HI writes, which accesses and    | states the mixed window, gives as free which   |                    |            |
|      |     | jobs then take, the old base of accesses held  | queued accesses and jobs take the old values,  |                    |            |
|      |     | in the AXI4 register slices, jobs dropped      | and names the dropped jobs and the old slots.  |                    |            |
|      |     | under a new P of 0 and ring slots of queued    | The case is any such write before a read of    |                    |            |
|      |     | jobs from the old P. Its case was set by a     | step 3 has returned 1.                         |                    |            |
|      |     | read, not by the state at the write.           |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I4   | L   | The wait bound of about J + 800 cycles could   | Interface section 4.4 gives step 3 reading 1   | top bench runs     | closed     |
|      |     | not be verified, no timeout was given, and a   | by edge W + J + 840 (0.17 ms) under the load   | idle_window,       |            |
|      |     | queued job of a disabled channel was unclear,  | condition and job time, and a timeout of 0.2   | idle_status        |            |
|      |     | since jobs are dropped on the tail's copy of   | ms. Interface section 4.3 and specification    |                    |            |
|      |     | cfg_enable, not on ENABLE.                     | section 4.6 say cfg_enable low.                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I5   | L   | A spurious B with another BID lets the write   | tail_idle is not specified from an AXI4 error  | none; the outcome  | closed     |
|      |     | count reach 0 early, and a B with an unknown   | until the next core reset (interface section   | is not specified   |            |
|      |     | BID keeps it from 0 until a core reset. Both   | 4.3). A read of 1 counts only without an error |                    |            |
|      |     | set STATUS.axi_error, which the sequence did   | since the last core reset, and the old window  |                    |            |
|      |     | not read.                                      | is kept otherwise. Clearing axi_error at step  |                    |            |
|      |     |                                                | 1 was not taken, because a miscount from an    |                    |            |
|      |     |                                                | earlier error persists.                        |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I6   | L   | Interface section 4.4 put the step-2 read at   | One figure, W+8 and W+16, from the spacing of  | top bench runs     | closed     |
|      |     | W+1 and the first step-3 read at W+9 in its    | 8 edges at any hclk frequency. A read samples  | idle_status,       |            |
|      |     | table and W+17 in its text. With register      | tail_idle at the clk edge at which the core    | idle_window        |            |
|      |     | accesses at least 8 edges apart they are W+8   | performs it, inside the read's data phase.     |                    |            |
|      |     | and W+16, against a need of W+5.               |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I7   | L   | STATUS has the reset value 0x8, but clearing   | Interface section 4.2 says so.                 | top bench run      | closed     |
|      |     | is high during the 256-cycle history clear     |                                                | idle_reset         |            |
|      |     | after reset, so software first reads 0xC.      |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I8   | L   | Software could not tell release 1.1 from the   | Integration notes section 7 gives a probe      | top bench run      | closed     |
|      |     | design with tail_idle, since bit 3 reads 0     | (STATUS bit 3 reads 1 after a core reset,      | idle_reset (the    |            |
|      |     | there and the ID is the same, and its 2 ms     | before any channel is enabled, only in the new | new design only)   |            |
|      |     | rule left out step 2.                          | design), keeps step 2 for release 1.1 and      |                    |            |
|      |     |                                                | counts the 2 ms from its read of 0. A version  |                    |            |
|      |     |                                                | field would change the RTL.                    |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I9   | L   | Interface section 8 cited the claim of         | The claim is dropped, and the row is restated  | top bench run      | closed     |
|      |     | integration notes section 11 that the tail     | from the copies at the job's start.            | idle_base_write    |            |
|      |     | holds P for all of its logic while a job runs, |                                                |                    |            |
|      |     | against its own rule that later jobs take the  |                                                |                    |            |
|      |     | new P and window. The RTL copies P and the     |                                                |                    |            |
|      |     | window only at a job's start.                  |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I10  | L   | Specification section 4.6 said that the bit    | Section 4.6 now says only that the change uses | release 1.2's      | closed     |
|      |     | can be added to a routed tail as a late        | the spare groups of every level: about 40 two- | metal-only layouts |            |
|      |     | change, where the flow reviewed had spare      | and three-input gates and a spare flop,        | (r12, r14)         |            |
|      |     | cells only in the top, and it counted about 30 | already on a scan chain, in the tail, and 9    |                    |            |
|      |     | gates.                                         | gates in the top. The tail gains one port, so  |                    |            |
|      |     |                                                | its LEF and views change.                      |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| I11  | L   | Specification section 4.6 gave 12 of the terms | Sentence corrected.                            | none; wording      | closed     |
|      |     | as comparisons of queue pointers. They are the |                                                |                    |            |
|      |     | 12 bit XORs of three pointer comparisons.      |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| P1   | M   | Section 12.2 said the memories keep their      | The macro keeps its planned arrival; the flow  | gating checks of   | closed     |
|      |     | clock arrivals, but the new gate adds its      | taps the gate's clock input earlier by the     | the memory gates   |            |
|      |     | delay between the tree and the macro. Either   | gate's delay, and the enable is timed as a     | (r16); sign-off    |            |
|      |     | the macro clock comes later (hold at 2,208     | clock gating check. Sections 9 and 12.2 say    | slack              |            |
|      |     | fakeram inputs and the history read loop lose  | so.                                            |                    |            |
|      |     | the gate's delay) or the gate's clock comes    |                                                |                    |            |
|      |     | earlier and its enable must arrive earlier     |                                                |                    |            |
|      |     | than the old ce_in.                            |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| P2   | M   | Each register-file port now has its own gate,  | Both gates are the same cell, side by side on  | own check clock    | closed     |
|      |     | so the old-word rule for a read of the word    | one tree net. The clock tree check reads both  | tree (make         |            |
|      |     | being written depends on the skew between rclk | arrivals from flat timing and fails where the  | check-flat-timing  |            |
|      |     | and wclk. With the read clock 2 ps after the   | read clock comes after the write clock.        | check-targets;     |            |
|      |     | write clock the read returns the new word.     |                                                | r16)               |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| P3   | L   | Section 7 said rd_out is not used while ce_in  | Section 7 says rd_out is used only in the      | none; wording      | closed     |
|      |     | is low, but read data is used in the cycle     | cycle after an access; section 12.2 no longer  |                    |            |
|      |     | after the access, when ce_in may be low, and   | relies on it holding.                          |                    |            |
|      |     | section 12.2 relied on rd_out holding.         |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| P4   | L   | Section 12.2 claimed every memory enable is    | The claim is replaced by: each gate's enable   | X-after-reset      | closed     |
|      |     | low in reset and the first cycle after it,     | is 0 or 1 once reset is asserted. An access in | check; top bench   |            |
|      |     | which the documents do not show; the gates     | the first cycle after reset is clocked as      | runs reset_core,   |            |
|      |     | need only an enable that is known.             | before.                                        | reset_both,        |            |
|      |     |                                                |                                                | idle_reset         |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
| P5   | L   | The estimated 69.57 mW saving leaves out the   | r16 gives the measured saving net of the gates | r16; sign-off      | closed     |
|      |     | 28 added gates, whose clock pins toggle every  | and the gates' own power.                      | power              |            |
|      |     | cycle.                                         |                                                |                    |            |
+------+-----+------------------------------------------------+------------------------------------------------+--------------------+------------+
