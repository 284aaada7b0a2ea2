-- ============================================================================
-- tail_load.m : timed model of the tail's job queue and input ring
-- ============================================================================

-- One tick is a fixed share of the hop. The sizes below meet the load
-- condition CHANNELS x JOB_TICKS + 2 x ENTRY_TICKS <= HOP with no slack.
-- READ_DEADLINE 1 is stricter than the ring, which allows 4.
const
  CHANNELS      : 6;
  JOBS          : 6;
  HOP           : 20;
  JOB_TICKS     : 3;
  ENTRY_TICKS   : 1;
  READ_DEADLINE : 1;

type
  Channel  : scalarset(CHANNELS);
  Ticks    : 0..HOP;
  Entry    : 0..ENTRY_TICKS;
  Run      : 0..JOB_TICKS;
  Laps     : 0..READ_DEADLINE-1;
  JobSlot  : 0..JOBS-1;
  JobCount : 0..JOBS;

  -- laps counts the block ends of the job's channel since its own
  Job : record
    channel : Channel;
    laps    : Laps;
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


-- ============================================================================
-- Queue
-- ============================================================================

procedure push_job(c : Channel);
begin
  if queue_count = JOBS then
    error "job queue overrun";
  endif;
  queue[queue_count].channel := c;
  queue[queue_count].laps    := 0;
  queue_count := queue_count + 1;
end;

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

-- The sequencer is idle again
procedure end_job();
begin
  running   := false;
  undefine current;
  run_ticks := 0;
  read_done := false;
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
-- Reset
-- ============================================================================

-- Every channel may end a block at once, so all phases are covered
startstate "reset"
begin
  for c : Channel do
    since_block[c] := HOP;
    held[c]        := false;
    held_ticks[c]  := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  end_job();
end;


-- ============================================================================
-- Channels
-- ============================================================================

-- Block ends of one channel are at least a hop apart. A channel may also
-- stay quiet for any time, which covers disable, enable and fewer channels.
ruleset c : Channel do
  rule "block end"
    since_block[c] = HOP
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
    if running & !read_done then
      if current.channel = c then
        count_lap(current);
      endif;
    endif;
    held[c]       := true;
    held_ticks[c] := 0;
  end;

  -- The tail drops a job that finds its queue full
  rule "job queued"
    held[c]
  ==>
  begin
    push_job(c);
    held[c]       := false;
    held_ticks[c] := 0;
  end;
end;


-- ============================================================================
-- Sequencer
-- ============================================================================

rule "job start"
  !running & queue_count > 0
==>
begin
  current   := queue[0];
  pop_job();
  running   := true;
  run_ticks := 0;
  read_done := false;
end;

rule "forward read returns"
  running & !read_done
==>
begin
  read_done := true;
end;

-- A dropped job takes a few cycles, so a job may end in its first tick
rule "job end"
  running & read_done
==>
begin
  end_job();
end;


-- ============================================================================
-- Time
-- ============================================================================

-- A tick waits for the events that are due: an idle sequencer takes the
-- next job, a job ends within JOB_TICKS and a held beat enters the write
-- queue within ENTRY_TICKS.
rule "tick"
  (running | queue_count = 0) &
  (!running | run_ticks < JOB_TICKS) &
  forall c : Channel do !held[c] | held_ticks[c] < ENTRY_TICKS endforall
==>
begin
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

