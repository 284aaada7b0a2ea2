-- ============================================================================
-- tail_pipeline.m : cycle model of the tail job and tout pipeline
-- ============================================================================

const
  JOBS        : 2;
  TOUTS       : 2;
  SAMPLE_BEATS: 1;
  STAGING     : 1;
  WRITES      : 2;
  READS       : 3;
  PARTITIONS  : 2;
  COUNT_RANGE : 8;

type
  Region     : enum { INPUT, DELAY, SPECTRUM, TAIL };
  Word       : 0..8;
  Tag        : 0..3;
  Block      : 0..3;
  Partition  : 1..PARTITIONS;
  Count      : 0..COUNT_RANGE-1;
  JobSlot    : 0..JOBS-1;
  JobCount   : 0..JOBS;
  ToutSlot   : 0..TOUTS-1;
  ToutCount  : 0..TOUTS;
  BeatSlot   : 0..SAMPLE_BEATS-1;
  BeatCount  : 0..SAMPLE_BEATS;
  StageSlot  : 0..STAGING-1;
  StageCount : 0..STAGING;
  WriteSlot  : 0..WRITES-1;
  WriteCount : 0..WRITES;
  ReadSlot   : 0..READS-1;
  ReadCount  : 0..READS;

  Step : enum { IDLE, INPUT_WAIT, FORWARD_READ, FORWARD_DATA, X_WRITE, X_WAIT,
                CMAC_READ, CMAC_DATA, Y_WRITE, Y_WAIT, INVERSE_READ,
                INVERSE_DATA, TAIL_WRITE, TAIL_WAIT };

  ToutState : enum { TOUT_ZERO, TOUT_QUEUED, TOUT_ISSUED, TOUT_RETURNED };

  -- job queue entry, block is j
  Job : record
    block    : Block;
    tag      : Tag;
    sequence : Count;
    stale    : boolean;
    depth    : Partition;
    older    : Tag;
  end;

  Tout : record
    state  : ToutState;
    word   : Word;
    expect : Tag;
  end;

  PendingWrite : record
    region : Region;
    word   : Word;
    tag    : Tag;
  end;

  FabricWrite : record
    region : Region;
    word   : Word;
    tag    : Tag;
    landed : boolean;
  end;

  FabricRead : record
    region : Region;
    word   : Word;
  end;

  Response : record
    valid  : boolean;
    region : Region;
    tag    : Tag;
  end;

var
  -- channel
  enabled       : boolean;
  block         : Block;
  grown         : boolean;
  ready_valid   : boolean;
  ready_block   : Block;
  tin_pending   : boolean;

  -- job queue and running job
  jobs          : array [JobSlot] of Job;
  job_count     : JobCount;
  step          : Step;
  job           : Job;
  partition     : Partition;
  tout_mark     : Count;

  -- pending tout queue
  touts         : array [ToutSlot] of Tout;
  tout_count    : ToutCount;
  tail_queued   : Count;
  tail_returned : Count;

  -- sample beats, write staging and scoreboard
  beats         : array [BeatSlot] of PendingWrite;
  beat_count    : BeatCount;
  staging       : array [StageSlot] of PendingWrite;
  stage_count   : StageCount;
  queued        : array [Region] of Count;
  done          : array [Region] of Count;

  -- AXI input registers
  b_in          : Response;
  r_in          : Response;

  -- fabric and DRAM
  writes        : array [WriteSlot] of FabricWrite;
  write_count   : WriteCount;
  reads         : array [ReadSlot] of FabricRead;
  read_count    : ReadCount;
  memory        : array [Word] of Tag;

  -- reference data
  next_tag      : Tag;
  event_tag     : array [Block] of Tag;


-- ============================================================================
-- DRAM layout
-- ============================================================================

function input_word(k : Block) : Word;
begin
  return k % 2;
end;

-- X_j for partition p lies in ring j mod 2, slot (p - 1 - j div 2) mod 2
function delay_word(j : Block; p : Partition) : Word;
begin
  return 2 + (j % 2) * 2 + (p + 1 - j / 2) % 2;
end;

function spectrum_word() : Word;
begin
  return 6;
end;

function tail_word(b : Block) : Word;
begin
  return 7 + b % 2;
end;

function region_of(w : Word) : Region;
begin
  if w < 2 then
    return INPUT;
  elsif w < 6 then
    return DELAY;
  elsif w < 7 then
    return SPECTRUM;
  else
    return TAIL;
  endif;
end;


-- ============================================================================
-- Counters
-- ============================================================================

function difference(value : Count; base : Count) : Count;
begin
  return (value + COUNT_RANGE - base) % COUNT_RANGE;
end;

-- writes still in the tail's own queues count as outstanding
function outstanding(r : Region) : Count;
begin
  return difference(queued[r], done[r]);
end;

-- a wrapping counter has reached a mark when it lies in the half range after it
function reached(value : Count; mark : Count) : boolean;
begin
  return difference(value, mark) < COUNT_RANGE / 2;
end;



-- ============================================================================
-- Queues
-- ============================================================================

procedure stage_write(r : Region; w : Word; t : Tag);
begin
  assert stage_count < STAGING "write staging overrun";
  staging[stage_count].region := r;
  staging[stage_count].word   := w;
  staging[stage_count].tag    := t;
  stage_count := stage_count + 1;
  queued[r] := (queued[r] + 1) % COUNT_RANGE;
end;

procedure pop_staging();
begin
  for s : StageSlot do
    if s < stage_count - 1 then
      staging[s] := staging[s+1];
    endif;
  endfor;
  stage_count := stage_count - 1;
  undefine staging[stage_count];
end;

procedure queue_beat(w : Word; t : Tag);
begin
  if beat_count = SAMPLE_BEATS then
    error "sample beat queue overrun";
  endif;
  beats[beat_count].region := INPUT;
  beats[beat_count].word   := w;
  beats[beat_count].tag    := t;
  beat_count := beat_count + 1;
  queued[INPUT] := (queued[INPUT] + 1) % COUNT_RANGE;
end;

procedure pop_beat();
begin
  for s : BeatSlot do
    if s < beat_count - 1 then
      beats[s] := beats[s+1];
    endif;
  endfor;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
end;

procedure pop_job();
begin
  for s : JobSlot do
    if s < job_count - 1 then
      jobs[s] := jobs[s+1];
    endif;
  endfor;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure pop_tout();
begin
  for s : ToutSlot do
    if s < tout_count - 1 then
      touts[s] := touts[s+1];
    endif;
  endfor;
  tout_count := tout_count - 1;
  undefine touts[tout_count];
end;

procedure end_job();
begin
  step := IDLE;
  undefine job;
  undefine partition;
  undefine tout_mark;
end;

procedure issue_write(v : PendingWrite);
begin
  writes[write_count].region := v.region;
  writes[write_count].word   := v.word;
  writes[write_count].tag    := v.tag;
  writes[write_count].landed := false;
  write_count := write_count + 1;
end;

procedure issue_read(w : Word);
begin
  assert read_count < READS "read pool overrun";
  reads[read_count].region := region_of(w);
  reads[read_count].word   := w;
  read_count := read_count + 1;
end;


-- ============================================================================
-- Canonical form
-- ============================================================================

-- The tail compares counters only by difference and tags only for
-- equality, so every group is shifted to start at zero after each clock.
-- This removes states that differ by a constant offset.

function shift_tag(t : Tag; base : Tag) : Tag;
begin
  return (t + 4 - base) % 4;
end;

procedure normalize();
var
  base : Count;
  tag  : Tag;
begin
  base := done[INPUT];
  for r : Region do
    queued[r] := difference(queued[r], done[r]);
    done[r] := 0;
  endfor;
  for s : JobSlot do
    if s < job_count then
      jobs[s].sequence := difference(jobs[s].sequence, base);
    endif;
  endfor;
  if step != IDLE then
    job.sequence := difference(job.sequence, base);
    tout_mark := difference(tout_mark, tail_returned);
  endif;
  tail_queued := difference(tail_queued, tail_returned);
  tail_returned := 0;

  tag := next_tag;
  next_tag := 0;
  for w : Word do
    if !isundefined(memory[w]) then
      memory[w] := shift_tag(memory[w], tag);
    endif;
  endfor;
  for k : Block do
    if !isundefined(event_tag[k]) then
      event_tag[k] := shift_tag(event_tag[k], tag);
    endif;
  endfor;
  for s : JobSlot do
    if s < job_count then
      jobs[s].tag := shift_tag(jobs[s].tag, tag);
      if jobs[s].depth = 2 then
        jobs[s].older := shift_tag(jobs[s].older, tag);
      endif;
    endif;
  endfor;
  if step != IDLE then
    job.tag := shift_tag(job.tag, tag);
    if job.depth = 2 then
      job.older := shift_tag(job.older, tag);
    endif;
  endif;
  for s : ToutSlot do
    if s < tout_count & touts[s].state != TOUT_ZERO then
      touts[s].expect := shift_tag(touts[s].expect, tag);
    endif;
  endfor;
  for s : BeatSlot do
    if s < beat_count then
      beats[s].tag := shift_tag(beats[s].tag, tag);
    endif;
  endfor;
  for s : StageSlot do
    if s < stage_count then
      staging[s].tag := shift_tag(staging[s].tag, tag);
    endif;
  endfor;
  for s : WriteSlot do
    if s < write_count then
      writes[s].tag := shift_tag(writes[s].tag, tag);
    endif;
  endfor;
  if r_in.valid & !isundefined(r_in.tag) then
    r_in.tag := shift_tag(r_in.tag, tag);
  endif;
end;


-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  enabled     := false;
  undefine block;
  grown       := false;
  ready_valid := false;
  undefine ready_block;
  tin_pending := false;

  undefine jobs;
  job_count := 0;
  step := IDLE;
  undefine job;
  undefine partition;
  undefine tout_mark;

  undefine touts;
  tout_count    := 0;
  tail_queued   := 0;
  tail_returned := 0;

  undefine beats;
  beat_count   := 0;
  undefine staging;
  stage_count  := 0;
  for r : Region do
    queued[r] := 0;
    done[r]   := 0;
  endfor;

  b_in.valid := false;
  undefine b_in.region;
  undefine b_in.tag;
  r_in.valid := false;
  undefine r_in.region;
  undefine r_in.tag;

  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;
  undefine memory;

  next_tag := 0;
  undefine event_tag;
end;


-- ============================================================================
-- Channel enable and samples
-- ============================================================================

-- An enable rise marks every queued job and the running job of the
-- channel as stale. A one-bit epoch compare misses two re-enables.
rule "enable"
  !enabled & !tin_pending
==>
begin
  enabled     := true;
  block       := 0;
  grown       := false;
  ready_valid := false;
  undefine ready_block;
  undefine event_tag;
  for s : JobSlot do
    if s < job_count then
      jobs[s].stale := true;
    endif;
  endfor;
  if step != IDLE then
    job.stale := true;
  endif;
end;

rule "disable"
  enabled & !tin_pending
==>
begin
  enabled := false;
  undefine block;
  grown := false;
end;

-- One event stands for the sample that completes an FFT block. The guard
-- is the work bound: the tail keeps up, so the queues have room and the
-- input ring never laps a word that a job has yet to read.
rule "tin sample"
  enabled & !tin_pending &
  job_count < JOBS & tout_count < TOUTS & beat_count < SAMPLE_BEATS &
  !exists s : JobSlot do
    s < job_count & input_word((jobs[s].block + 3) % 4) = input_word(block)
  endexists &
  !((step = INPUT_WAIT | step = FORWARD_READ | step = FORWARD_DATA) &
    input_word((job.block + 3) % 4) = input_word(block))
==>
begin
  tin_pending := true;
end;


-- ============================================================================
-- Fabric
-- ============================================================================

-- Writes of one ID to one word land in order, others in any order
ruleset w : WriteSlot do
  rule "land write"
    w < write_count & !writes[w].landed &
    !exists s : WriteSlot do
      s < w & writes[s].region = writes[w].region &
      writes[s].word = writes[w].word & !writes[s].landed
    endexists
  ==>
  begin
    memory[writes[w].word] := writes[w].tag;
    writes[w].landed := true;
  end;
end;

-- B in order within one ID
ruleset w : WriteSlot do
  rule "B response"
    w < write_count & writes[w].landed & !b_in.valid &
    !exists s : WriteSlot do s < w & writes[s].region = writes[w].region endexists
  ==>
  begin
    b_in.valid  := true;
    b_in.region := writes[w].region;
    for s : WriteSlot do
      if s >= w & s < write_count - 1 then
        writes[s] := writes[s+1];
      endif;
    endfor;
    write_count := write_count - 1;
    undefine writes[write_count];
  end;
end;

-- R in order within one ID, read data taken when the beat is sent. A
-- word never written returns no tag.
ruleset r : ReadSlot do
  rule "R beat"
    r < read_count & !r_in.valid &
    !exists s : ReadSlot do s < r & reads[s].region = reads[r].region endexists
  ==>
  begin
    r_in.valid  := true;
    r_in.region := reads[r].region;
    if isundefined(memory[reads[r].word]) then
      undefine r_in.tag;
    else
      r_in.tag := memory[reads[r].word];
    endif;
    for s : ReadSlot do
      if s >= r & s < read_count - 1 then
        reads[s] := reads[s+1];
      endif;
    endfor;
    read_count := read_count - 1;
    undefine reads[read_count];
  end;
end;


-- ============================================================================
-- Tail clock
-- ============================================================================

-- ar_ready is the fabric's ARREADY in this cycle
ruleset ar_ready : boolean do
  rule "clock"
    true
  ==>
  var
    job_ar     : boolean;
    tout_ar    : boolean;
    tout_slot  : ToutSlot;
    old_queued : Count;
    old_done   : array [Region] of Count;
    b_valid    : boolean;
    b_region   : Region;
    r_valid    : boolean;
    r_region   : Region;
    r_tag      : Tag;
    r_used     : boolean;
    found      : boolean;
  begin
    -- registered inputs
    b_valid := b_in.valid;
    if b_valid then
      b_region := b_in.region;
    endif;
    r_valid := r_in.valid;
    r_used  := true;
    if r_valid then
      r_region := r_in.region;
      if !isundefined(r_in.tag) then
        r_tag := r_in.tag;
      endif;
      -- partitions not yet written since enable are read and taken as zero
      r_used := !(step = CMAC_DATA & r_region = DELAY & partition > job.depth);
      if r_used & isundefined(r_in.tag) then
        error "read of a word never written";
      endif;
    endif;
    b_in.valid := false;
    undefine b_in.region;
    r_in.valid := false;
    undefine r_in.region;
    undefine r_in.tag;
    old_queued := tail_queued;
    for r : Region do
      old_done[r] := done[r];
    endfor;

    -- AR arbitration, tail-sample reads first
    tout_ar := false;
    for s : ToutSlot do
      if !tout_ar & s < tout_count then
        if touts[s].state = TOUT_QUEUED then
          tout_ar := true;
          tout_slot := s;
        endif;
      endif;
    endfor;
    tout_ar := tout_ar & ar_ready;
    job_ar := (step = FORWARD_READ | step = CMAC_READ | step = INVERSE_READ) &
              ar_ready & !tout_ar;

    -- B counting
    if b_valid then
      if outstanding(b_region) = 0 then
        error "B response with no write outstanding";
      endif;
      done[b_region] := (done[b_region] + 1) % COUNT_RANGE;
    endif;

    -- R routing by ID
    if r_valid then
      if r_region = TAIL then
        found := false;
        for s : ToutSlot do
          if !found & s < tout_count then
            if touts[s].state = TOUT_ISSUED then
              found := true;
              if r_tag != touts[s].expect then
                error "tail sample read returned another block";
              endif;
              touts[s].state := TOUT_RETURNED;
            endif;
          endif;
        endfor;
        if !found then
          error "tail sample beat with no read outstanding";
        endif;
        tail_returned := (tail_returned + 1) % COUNT_RANGE;
      elsif step = FORWARD_DATA & r_region = INPUT then
        if r_tag != job.tag then
          error "forward input read returned another lap of the ring";
        endif;
        step := X_WRITE;
      elsif step = CMAC_DATA & r_region = DELAY then
        if r_used & (partition = 1 & r_tag != job.tag | partition = 2 & r_tag != job.older) then
          error "delay-line read returned another spectrum";
        endif;
        if partition < PARTITIONS then
          partition := partition + 1;
          step := CMAC_READ;
        else
          step := Y_WRITE;
        endif;
      elsif step = INVERSE_DATA & r_region = SPECTRUM then
        if r_tag != job.tag then
          error "spectrum read returned another job's values";
        endif;
        step := TAIL_WRITE;
      else
        error "R beat that no read expects";
      endif;
    endif;

    -- AW, sample beats first because they never wait
    if write_count < WRITES then
      if beat_count > 0 then
        issue_write(beats[0]);
        pop_beat();
      elsif stage_count > 0 then
        issue_write(staging[0]);
        pop_staging();
      endif;
    endif;

    -- tout reads and output in sample order
    if tout_ar then
      issue_read(touts[tout_slot].word);
      touts[tout_slot].state := TOUT_ISSUED;
    endif;
    if tout_count > 0 then
      if touts[0].state = TOUT_ZERO | touts[0].state = TOUT_RETURNED then
        pop_tout();
      endif;
    endif;

    -- job sequence
    switch step
    case IDLE:
      if job_count > 0 then
        if !enabled | jobs[0].stale then
          pop_job();
        else
          job := jobs[0];
          pop_job();
          tout_mark := old_queued;
          step := INPUT_WAIT;
        endif;
      endif;

    case INPUT_WAIT:
      if reached(old_done[INPUT], job.sequence) then
        step := FORWARD_READ;
      endif;

    case FORWARD_READ:
      if job_ar then
        issue_read(input_word((job.block + 3) % 4));
        step := FORWARD_DATA;
      endif;

    case X_WRITE:
      if stage_count < STAGING then
        stage_write(DELAY, delay_word(job.block, 1), job.tag);
        step := X_WAIT;
      endif;

    case X_WAIT:
      if outstanding(DELAY) = 0 then
        partition := 1;
        step := CMAC_READ;
      endif;

    case CMAC_READ:
      if job_ar then
        issue_read(delay_word(job.block, partition));
        step := CMAC_DATA;
      endif;

    case Y_WRITE:
      if stage_count < STAGING then
        stage_write(SPECTRUM, spectrum_word(), job.tag);
        step := Y_WAIT;
      endif;

    case Y_WAIT:
      if outstanding(SPECTRUM) = 0 & reached(tail_returned, tout_mark) then
        step := INVERSE_READ;
      endif;

    case INVERSE_READ:
      if job_ar then
        issue_read(spectrum_word());
        step := INVERSE_DATA;
      endif;

    case TAIL_WRITE:
      if stage_count < STAGING then
        stage_write(TAIL, tail_word((job.block + 1) % 4), job.tag);
        step := TAIL_WAIT;
      endif;

    case TAIL_WAIT:
      if outstanding(TAIL) = 0 then
        if !job.stale then
          ready_valid := true;
          ready_block := (job.block + 1) % 4;
        endif;
        end_job();
      endif;
    endswitch;

    -- accepted sample
    if tin_pending then
      tin_pending := false;
      event_tag[block] := next_tag;

      queue_beat(input_word(block), next_tag);

      if tout_count = TOUTS then
        error "tout queue overrun";
      endif;
      if !grown then
        touts[tout_count].state := TOUT_ZERO;
        tout_count := tout_count + 1;
      elsif ready_valid & (ready_block = block | ready_block = (block + 1) % 4) then
        touts[tout_count].state  := TOUT_QUEUED;
        touts[tout_count].word   := tail_word(block);
        touts[tout_count].expect := event_tag[(block + 2) % 4];
        tout_count  := tout_count + 1;
        tail_queued := (tail_queued + 1) % COUNT_RANGE;
      endif;

      if job_count = JOBS then
        error "job queue overrun";
      endif;
      jobs[job_count].block    := (block + 1) % 4;
      jobs[job_count].tag      := next_tag;
      jobs[job_count].sequence := queued[INPUT];
      jobs[job_count].stale    := false;
      if grown then
        jobs[job_count].depth := 2;
        jobs[job_count].older := event_tag[(block + 2) % 4];
      else
        jobs[job_count].depth := 1;
      endif;
      job_count := job_count + 1;

      if block = 1 then
        grown := true;
      endif;
      block := (block + 1) % 4;
      next_tag := (next_tag + 1) % 4;
    endif;

    normalize();
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "writes within the scoreboard limit"
  write_count <= WRITES;

invariant "no read and write of one word in flight together"
  forall r : ReadSlot do
    r < read_count ->
      !exists w : WriteSlot do w < write_count & writes[w].word = reads[r].word endexists
  endforall;

liveness "every job ends"
  step = IDLE;
