-- ============================================================================
-- tail_load.m : job queue, input ring and overload guard of the tail
-- ============================================================================

-- OVERLOAD 0 keeps the load condition CHANNELS x JOB_TICKS + 2 x ENTRY_TICKS
-- <= HOP with no slack, so any loss is an error. READ_DEADLINE 1 is stricter
-- than the ring, which allows 4. OVERLOAD 1 frees all timing and rates and
-- lets the overload guard act, and EQUAL_RATES 1 then makes every enabled
-- channel end one block a round.
const
  OVERLOAD      : 0;
  EQUAL_RATES   : 0;

  -- load condition
  CHANNELS      : OVERLOAD = 1 ? 2 : 6;
  JOBS          : OVERLOAD = 1 ? 1 : 6;
  HOP           : 20;
  JOB_TICKS     : 3;
  ENTRY_TICKS   : 1;
  READ_DEADLINE : 1;

  -- The ring is taken as six hops, so that a sample of hop j+2 rewrites FFT
  -- block j and one queue entry reaches it. RELEASE is the 2P+4 of the guard,
  -- and block numbers wrap at BLOCK_WRAP instead of 512.
  PARTITIONS    : 2;
  BEATS         : 1;
  BLOCK_HOPS    : 4;
  RING_LAPS     : 2;
  RELEASE       : 2 * PARTITIONS + BLOCK_HOPS;
  BLOCK_WRAP    : 16;
  LAPS          : 6;
  SPAN          : RING_LAPS + 2 * PARTITIONS - 1;

type
  Channel   : scalarset(CHANNELS);
  Ticks     : 0..HOP;
  Entry     : 0..ENTRY_TICKS;
  Run       : 0..JOB_TICKS;
  Laps      : 0..LAPS;
  Depth     : 1..PARTITIONS;
  JobSlot   : 0..JOBS;
  JobCount  : 0..JOBS+1;
  BeatSlot  : 0..BEATS-1;
  BeatCount : 0..BEATS;
  Age       : 0..SPAN-1;
  Grown     : 0..2*PARTITIONS-1;
  Pending   : 0..BLOCK_HOPS;
  Parity    : 0..1;
  Block     : 0..BLOCK_WRAP-1;
  Since     : 0..RELEASE+1;

  -- laps counts the block ends of the job's channel since its own. depth is
  -- Pe, and poisoned means the job's result would be wrong.
  Job : record
    channel  : Channel;
    laps     : Laps;
    stale    : boolean;
    depth    : Depth;
    poisoned : boolean;
  end;

var
  -- channels, a held job waits for its block-end beat to enter the write queue
  since_block  : array [Channel] of Ticks;
  held         : array [Channel] of boolean;
  held_ticks   : array [Channel] of Entry;

  -- job queue and running job
  queue        : array [JobSlot] of Job;
  queue_count  : JobCount;
  running      : boolean;
  current      : Job;
  run_ticks    : Run;
  read_done    : boolean;
  overdue      : boolean;

  -- overload run, channels and sample-beat queue
  enabled      : array [Channel] of boolean;
  ended        : array [Channel] of boolean;
  grown        : array [Channel] of Grown;
  beats        : array [BeatSlot] of Job;
  beat_count   : BeatCount;

  -- overload guard of each channel. ready_lag is the current block less R,
  -- modulo BLOCK_WRAP, and withheld means that ready marks are ignored.
  ready_valid  : array [Channel] of boolean;
  ready_lag    : array [Channel] of Block;
  withheld     : array [Channel] of boolean;
  loss_pending : array [Channel] of boolean;
  since_loss   : array [Channel] of Since;

  -- observer, bad[c][a] for spectrum X of the block end a ends ago, and
  -- beat_loss for the next spectra that miss a dropped beat. Tail-sample
  -- slot 0 has the parity of the current block and slot 1 that of the next.
  -- slot_bad is defined only while the slot holds exactly that block.
  bad          : array [Channel] of array [Age] of boolean;
  beat_loss    : array [Channel] of Pending;
  slot_bad     : array [Channel] of array [Parity] of boolean;


-- ============================================================================
-- Overload guard
-- ============================================================================

-- A loss at a sample of hop h sets R to h+2P+4
procedure lose(c : Channel);
begin
  ready_valid[c]  := false;
  withheld[c]     := true;
  loss_pending[c] := false;
  ready_lag[c]    := BLOCK_WRAP - RELEASE;
  since_loss[c]   := 0;
end;

-- A job of the channel is marked lost. It counts at the channel's next
-- sample, whose hop is then known.
procedure lose_later(c : Channel);
begin
  loss_pending[c] := true;
end;

procedure mark_ready(c : Channel; laps : Laps);
begin
  if !withheld[c] then
    if laps = LAPS then
      error "job laps beyond the model's range";
    endif;
    ready_valid[c] := true;
    ready_lag[c]   := (laps + BLOCK_WRAP - 1) % BLOCK_WRAP;
  endif;
end;

-- A sample of block b reads its tail sample when R is b or b+1
procedure read_tail(c : Channel);
begin
  if grown[c] >= 2 & ready_valid[c] then
    if ready_lag[c] = 0 | ready_lag[c] = BLOCK_WRAP - 1 then
      if isundefined(slot_bad[c][0]) then
        error "tail sample of another block read";
      elsif slot_bad[c][0] then
        error "tail sample read from a lost, spoiled or rewritten spectrum";
      endif;
    endif;
  endif;
end;

procedure spoil(c : Channel; a : Laps);
begin
  if a < SPAN then
    bad[c][a] := true;
  endif;
end;


-- ============================================================================
-- Queue
-- ============================================================================

procedure pop_job();
begin
  for s : JobSlot do
    if s < queue_count - 1 then
      queue[s] := queue[s+1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- A stale job is dropped at its start. The result would be wrong when the
-- forward read is rewritten or a spectrum that the job uses is bad.
procedure take_next();
var
  job : Job;
begin
  while !running & queue_count > 0 do
    job := queue[0];
    pop_job();
    if OVERLOAD = 0 | !job.stale then
      running    := true;
      current    := job;
      run_ticks  := 0;
      read_done  := false;
      if OVERLOAD = 1 then
        current.poisoned := job.laps > RING_LAPS;
        for k : Depth do
          if k <= job.depth & job.laps + 2 * (k - 1) < SPAN then
            if bad[job.channel][job.laps + 2 * (k - 1)] then
              current.poisoned := true;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endwhile;
end;

-- The tail drops a job that finds its queue full
procedure push_job(j : Job);
begin
  if queue_count = JOBS then
    if OVERLOAD = 0 then
      error "job queue overrun";
    endif;
    if !j.stale then
      lose_later(j.channel);
      spoil(j.channel, j.laps);
    endif;
  else
    queue[queue_count] := j;
    queue_count := queue_count + 1;
    take_next();
  endif;
end;

-- The sequencer is idle again
procedure end_job();
begin
  running    := false;
  undefine current;
  run_ticks  := 0;
  read_done  := false;
  overdue    := false;
  take_next();
end;

-- The oldest ring word of a forward read is rewritten at the block end
-- numbered READ_DEADLINE after the job's own
procedure count_lap(var j : Job);
begin
  if j.laps + 1 = READ_DEADLINE then
    error "input ring rewritten before the forward read returned";
  endif;
  j.laps := j.laps + 1;
end;


-- ============================================================================
-- Overload run, channel events
-- ============================================================================

-- Bits that no pending job or later block can use are cleared, so that
-- states differ only in what can still matter
procedure tidy(c : Channel);
var
  needed : boolean;
begin
  for a : Age do
    needed := a < 2 * (PARTITIONS - 1);
    for s : BeatSlot do
      if s < beat_count then
        if beats[s].channel = c & !beats[s].stale &
           a >= beats[s].laps & (a - beats[s].laps) % 2 = 0 then
          needed := true;
        endif;
      endif;
    endfor;
    for s : JobSlot do
      if s < queue_count then
        if queue[s].channel = c & !queue[s].stale &
           a >= queue[s].laps & (a - queue[s].laps) % 2 = 0 then
          needed := true;
        endif;
      endif;
    endfor;
    if !needed then
      bad[c][a] := false;
    endif;
  endfor;
end;

-- With equal rates every enabled channel ends one block a round
procedure close_round();
begin
  if forall c : Channel do !enabled[c] | ended[c] endforall then
    for c : Channel do
      ended[c] := false;
    endfor;
  endif;
end;

procedure clear_channel(c : Channel);
begin
  ended[c]        := false;
  grown[c]        := 0;
  beat_loss[c]    := 0;
  ready_valid[c]  := false;
  withheld[c]     := false;
  loss_pending[c] := false;
  undefine ready_lag[c];
  undefine since_loss[c];
  for a : Age do
    bad[c][a] := false;
  endfor;
  undefine slot_bad[c];
end;

procedure make_stale(c : Channel);
begin
  for s : BeatSlot do
    if s < beat_count then
      if beats[s].channel = c then
        beats[s].stale    := true;
        beats[s].laps     := 0;
        beats[s].poisoned := false;
        beats[s].depth    := 1;
      endif;
    endif;
  endfor;
  for s : JobSlot do
    if s < queue_count then
      if queue[s].channel = c then
        queue[s].stale    := true;
        queue[s].laps     := 0;
        queue[s].poisoned := false;
        queue[s].depth    := 1;
      endif;
    endif;
  endfor;
  if running then
    if current.channel = c then
      current.stale    := true;
      current.laps     := 0;
      current.poisoned := false;
      current.depth    := 1;
    endif;
  endif;
end;

-- A sample of the current hop of channel c. A forward read still out when
-- the hop is RING_LAPS after its block is rewritten (observer). The sample at
-- which a loss counts reads nothing.
procedure accept_sample(c : Channel; dropped : boolean);
begin
  for s : BeatSlot do
    if s < beat_count then
      if beats[s].channel = c & !beats[s].stale &
         beats[s].laps >= RING_LAPS then
        spoil(c, beats[s].laps);
      endif;
    endif;
  endfor;
  for s : JobSlot do
    if s < queue_count then
      if queue[s].channel = c & !queue[s].stale & queue[s].laps >= RING_LAPS then
        spoil(c, queue[s].laps);
      endif;
    endif;
  endfor;
  if running then
    if current.channel = c & !current.stale & !read_done &
       current.laps >= RING_LAPS then
      current.poisoned := true;
      spoil(c, current.laps);
    endif;
  endif;

  if dropped then
    beat_loss[c] := BLOCK_HOPS;
  endif;

  if dropped | loss_pending[c] then
    lose(c);
  else
    read_tail(c);
    if withheld[c] then
      if ready_lag[c] = 0 then
        withheld[c] := false;
        undefine ready_lag[c];
        undefine since_loss[c];
      endif;
    endif;
  endif;
end;

procedure add_lap(var j : Job; c : Channel);
begin
  if j.channel = c & !j.stale & j.laps < LAPS then
    j.laps := j.laps + 1;
  endif;
end;

-- The channel moves to its next hop
procedure advance(c : Channel);
begin
  for s : BeatSlot do
    if s < beat_count then
      add_lap(beats[s], c);
    endif;
  endfor;
  for s : JobSlot do
    if s < queue_count then
      add_lap(queue[s], c);
    endif;
  endfor;
  if running then
    add_lap(current, c);
  endif;

  for a : Age do
    if SPAN - 1 - a > 0 then
      bad[c][SPAN - 1 - a] := bad[c][SPAN - 2 - a];
    endif;
  endfor;
  bad[c][0] := beat_loss[c] > 0;
  if beat_loss[c] > 0 then
    beat_loss[c] := beat_loss[c] - 1;
  endif;

  -- the slot of the next block becomes the current one, and the other slot
  -- now holds a block two hops back
  if isundefined(slot_bad[c][1]) then
    undefine slot_bad[c][0];
  else
    slot_bad[c][0] := slot_bad[c][1];
  endif;
  undefine slot_bad[c][1];

  if !isundefined(ready_lag[c]) then
    ready_lag[c] := (ready_lag[c] + 1) % BLOCK_WRAP;
  endif;
  if !isundefined(since_loss[c]) then
    if since_loss[c] <= RELEASE then
      since_loss[c] := since_loss[c] + 1;
    endif;
  endif;

  if grown[c] < 2 * PARTITIONS - 1 then
    grown[c] := grown[c] + 1;
  endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- Every channel may end a block at once, so all phases are covered. The
-- overload run starts with every channel disabled.
startstate "reset"
begin
  for c : Channel do
    since_block[c] := HOP;
    held[c]        := false;
    held_ticks[c]  := 0;
    enabled[c]     := false;
  endfor;
  undefine queue;
  queue_count := 0;
  running     := false;
  undefine current;
  run_ticks   := 0;
  read_done   := false;
  overdue     := false;

  undefine ended;
  undefine grown;
  undefine beats;
  beat_count := 0;
  undefine ready_valid;
  undefine ready_lag;
  undefine withheld;
  undefine loss_pending;
  undefine since_loss;
  undefine bad;
  undefine beat_loss;
  undefine slot_bad;

  if OVERLOAD = 1 then
    for c : Channel do
      clear_channel(c);
    endfor;
  endif;
end;


-- ============================================================================
-- Channels under the load condition
-- ============================================================================

-- Block ends of one channel are at least a hop apart. A channel may also
-- stay quiet for any time, which covers disable, enable and fewer channels.
-- A job still in the tail at its channel's next block end leaves the first
-- samples of its block without a ready mark.
ruleset c : Channel do
  rule "block end"
    OVERLOAD = 0 & since_block[c] = HOP
  ==>
  begin
    assert !held[c] "block end while the previous job is held";
    since_block[c] := 0;
    for s : JobSlot do
      if s < queue_count then
        if queue[s].channel = c then
          count_lap(queue[s]);
        endif;
      endif;
    endfor;
    if running then
      if current.channel = c then
        if !read_done then
          count_lap(current);
        else
          overdue := true;
        endif;
      endif;
    endif;
    held[c]       := true;
    held_ticks[c] := 0;
  end;

  rule "job queued"
    OVERLOAD = 0 & held[c]
  ==>
  var
    job : Job;
  begin
    job.channel  := c;
    job.laps     := 0;
    job.stale    := false;
    job.depth    := PARTITIONS;
    job.poisoned := false;
    push_job(job);
    held[c]       := false;
    held_ticks[c] := 0;
  end;
end;


-- ============================================================================
-- Channels beyond the load condition
-- ============================================================================

-- The sample-beat queue holds block-end beats only. The ordinary beats
-- around them are not kept, because back-pressure is free and a queue
-- full of them can drop a beat at any time.
ruleset c : Channel do
  rule "sample"
    OVERLOAD = 1 & enabled[c]
  ==>
  begin
    accept_sample(c, false);
    tidy(c);
  end;

  rule "sample beat dropped"
    OVERLOAD = 1 & enabled[c]
  ==>
  begin
    accept_sample(c, true);
    tidy(c);
  end;
end;

-- A block-end beat is dropped when the queue is full, and always when the
-- previous one of its channel is still held, since the 63 beats of the hop
-- between them cannot fit. The job of a dropped beat is either lost with it
-- or queued at once.
ruleset c : Channel; outcome : 0..2 do
  rule "block end, overload"
    OVERLOAD = 1 & enabled[c] & (EQUAL_RATES = 0 | !ended[c]) &
    (outcome = 0 -> beat_count < BEATS &
                    !exists s : BeatSlot do
                       s < beat_count & beats[s].channel = c &
                       !beats[s].stale endexists)
  ==>
  var
    job : Job;
  begin
    accept_sample(c, outcome != 0);
    advance(c);

    job.channel  := c;
    job.laps     := 0;
    job.stale    := false;
    job.poisoned := false;
    if (grown[c] + 1) / 2 >= PARTITIONS then
      job.depth := PARTITIONS;
    else
      job.depth := (grown[c] + 1) / 2;
    endif;
    if outcome = 0 then
      beats[beat_count] := job;
      beat_count := beat_count + 1;
    elsif outcome = 1 then
      push_job(job);
    endif;
    ended[c] := EQUAL_RATES = 1;
    close_round();
    tidy(c);
  end;
end;

ruleset c : Channel do
  rule "enable"
    OVERLOAD = 1 & !enabled[c]
  ==>
  begin
    enabled[c] := true;
    clear_channel(c);
  end;

  rule "disable"
    OVERLOAD = 1 & enabled[c]
  ==>
  begin
    enabled[c] := false;
    make_stale(c);
    clear_channel(c);
    close_round();
  end;
end;

-- The tail queues no job of an earlier activation
rule "block-end beat enters the write queue"
  OVERLOAD = 1 & beat_count > 0
==>
var
  job : Job;
begin
  job := beats[0];
  for s : BeatSlot do
    if s < beat_count - 1 then
      beats[s] := beats[s+1];
    endif;
  endfor;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
  if !job.stale then
    push_job(job);
    tidy(job.channel);
  endif;
end;


-- ============================================================================
-- Sequencer
-- ============================================================================

-- The overwrite check compares the channel's hop with the job's block when
-- the last forward read returns
rule "forward read returns"
  running & !read_done
==>
begin
  read_done := true;
  if OVERLOAD = 1 & !current.stale & current.laps >= RING_LAPS then
    lose_later(current.channel);
  endif;
end;

-- The job's tail-sample write fills the slot of its block (observer), and
-- its ready mark counts unless the channel ignores its marks
rule "job end"
  running & read_done
==>
var
  slot  : Parity;
  c     : Channel;
  fresh : boolean;
begin
  fresh := OVERLOAD = 1 & !current.stale;
  if fresh then
    c    := current.channel;
    slot := (current.laps + 1) % 2;
    if current.laps <= 1 then
      slot_bad[c][slot] := current.poisoned;
    else
      undefine slot_bad[c][slot];
    endif;
    mark_ready(c, current.laps);
  endif;
  end_job();
  if fresh then
    tidy(c);
  endif;
end;


-- ============================================================================
-- Time
-- ============================================================================

-- A tick waits for the events that are due: a job ends within JOB_TICKS
-- and a held beat enters the write queue within ENTRY_TICKS
rule "tick"
  OVERLOAD = 0 &
  (!running | run_ticks < JOB_TICKS) &
  forall c : Channel do !held[c] | held_ticks[c] < ENTRY_TICKS endforall
==>
begin
  if overdue then
    error "block not ready at its first sample";
  endif;
  for c : Channel do
    if since_block[c] < HOP then
      since_block[c] := since_block[c] + 1;
    endif;
    if held[c] then
      held_ticks[c] := held_ticks[c] + 1;
    endif;
  endfor;
  if running then
    run_ticks := run_ticks + 1;
  endif;
end;


-- ============================================================================
-- Invariants
-- ============================================================================

invariant "job queue within its entries"
  queue_count <= JOBS;

-- Once the losses stop, the channel accepts its marks again within 2P+4 of
-- its own hops
invariant "ready marks accepted again within 2P+4 hops of a loss"
  OVERLOAD = 0 |
  forall c : Channel do
    !withheld[c] | since_loss[c] <= RELEASE
  endforall;
