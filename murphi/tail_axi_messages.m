-- ============================================================================
-- tail_axi_messages.m : AXI4 message model of the tail
-- ============================================================================

const
  ADDRESSES : 2;
  STAGING   : 2;
  WRITES    : 2;
  X_BEATS   : 2;
  TOUTS     : 1;
  READS     : 4;
  OLDEST    : 2;

type
  -- AXI ID is the region number: FILTER 0, DELAY 2, TAIL 4
  Region     : enum { FILTER, DELAY, TAIL };
  Written    : enum { DELAY_REGION, TAIL_REGION };
  Address    : 0..ADDRESSES-1;
  Beat       : 0..X_BEATS-1;
  BeatCount  : 0..X_BEATS;
  SlotState  : enum { SLOT_FREE, SLOT_RESERVED, SLOT_FULL };

  -- a version is kept as its age, 0 for the newest write the tail staged
  Age        : 0..OLDEST;
  AwState    : enum { AW_WAIT, AW_VALID, AW_DONE };

  StageSlot  : 0..STAGING-1;
  StageCount : 0..STAGING;
  WriteSlot  : 0..WRITES-1;
  WriteCount : 0..WRITES;
  ToutSlot   : 0..TOUTS-1;
  ToutCount  : 0..TOUTS;
  ReadSlot   : 0..READS-1;
  ReadCount  : 0..READS;

  StagedWrite : record
    region  : Region;
    address : Address;
    age     : Age;
    aw      : AwState;
    w_sent  : boolean;
  end;

  AwBeat : record
    region  : Region;
    address : Address;
  end;

  -- W has no ID or address on the bus, the address here serves the ages only
  WBeat : record
    region  : Region;
    address : Address;
    age     : Age;
  end;

  SlaveWrite : record
    region  : Region;
    address : Address;
    age     : Age;
    landed  : boolean;
  end;

  SlaveRead : record
    region  : Region;
    address : Address;
    length  : BeatCount;
    sent    : BeatCount;
  end;

  XSlot : record
    state   : SlotState;
    address : Address;
    expect  : Age;
    final   : boolean;
  end;

  ToutEntry : record
    waiting : boolean;
    address : Address;
    expect  : Age;
  end;

var
  -- tail: write queue and scoreboard, outstanding counts from queue entry to B
  staging     : array [StageSlot] of StagedWrite;
  stage_count : StageCount;
  outstanding : array [Written] of 0..STAGING+WRITES;
  unanswered  : WriteCount;

  -- tail: X prefetch ring (DELAY bursts), space counted by x_used
  x_slot      : array [Beat] of XSlot;
  x_reserve   : Beat;
  x_fill      : Beat;
  x_take      : Beat;
  x_used      : BeatCount;
  x_pending   : BeatCount;

  -- tail: H prefetch buffer (FILTER beats)
  h_reserved  : boolean;
  h_filled    : boolean;

  -- tail: pending tout queue (TAIL beats)
  touts       : array [ToutSlot] of ToutEntry;
  tout_count  : ToutCount;

  -- tail: what it has written since reset, and TAIL slots marked ready
  written     : array [Written] of array [Address] of boolean;
  ready       : array [Address] of boolean;

  -- fabric
  aw_queue    : array [WriteSlot] of AwBeat;
  aw_count    : WriteCount;
  w_queue     : array [StageSlot] of WBeat;
  w_count     : StageCount;
  slave_write : array [WriteSlot] of SlaveWrite;
  slave_count : WriteCount;
  slave_read  : array [ReadSlot] of SlaveRead;
  read_count  : ReadCount;
  memory      : array [Written] of array [Address] of Age;
  reset_used  : boolean;


-- ============================================================================
-- Functions
-- ============================================================================

function written_region(r : Region) : Written;
begin
  if r = DELAY then
    return DELAY_REGION;
  else
    return TAIL_REGION;
  endif;
end;

function older(a : Age) : Age;
begin
  if a = OLDEST then
    return OLDEST;
  else
    return a + 1;
  endif;
end;

function write_in_flight(r : Region; a : Address) : boolean;
begin
  return exists s : StageSlot do
           s < stage_count & staging[s].region = r & staging[s].address = a
         endexists |
         exists s : WriteSlot do
           s < aw_count & aw_queue[s].region = r & aw_queue[s].address = a
         endexists |
         exists s : StageSlot do
           s < w_count & w_queue[s].region = r & w_queue[s].address = a
         endexists |
         exists s : WriteSlot do
           s < slave_count & slave_write[s].region = r & slave_write[s].address = a
         endexists;
end;

-- Staging a write makes every copy of the address one write older
procedure age_address(r : Region; a : Address);
var
  w : Written;
begin
  w := written_region(r);
  if !isundefined(memory[w][a]) then
    memory[w][a] := older(memory[w][a]);
  endif;
  for s : StageSlot do
    if s < stage_count & staging[s].region = r & staging[s].address = a then
      staging[s].age := older(staging[s].age);
    endif;
    if s < w_count & w_queue[s].region = r & w_queue[s].address = a then
      w_queue[s].age := older(w_queue[s].age);
    endif;
  endfor;
  for s : WriteSlot do
    if s < slave_count & slave_write[s].region = r & slave_write[s].address = a then
      slave_write[s].age := older(slave_write[s].age);
    endif;
  endfor;
  if r = DELAY then
    for b : Beat do
      if x_slot[b].state = SLOT_RESERVED & x_slot[b].address = a then
        x_slot[b].expect := older(x_slot[b].expect);
      endif;
    endfor;
  else
    for s : ToutSlot do
      if s < tout_count & touts[s].waiting & touts[s].address = a then
        touts[s].expect := older(touts[s].expect);
      endif;
    endfor;
  endif;
end;

procedure issue_read(r : Region; a : Address; length : BeatCount);
begin
  assert read_count < READS "slave read pool overrun";
  slave_read[read_count].region  := r;
  slave_read[read_count].address := a;
  slave_read[read_count].length  := length;
  slave_read[read_count].sent    := 0;
  read_count := read_count + 1;
end;


-- ============================================================================
-- Reset
-- ============================================================================

procedure reset_tail();
begin
  undefine staging;
  stage_count := 0;
  unanswered  := 0;
  for w : Written do
    outstanding[w] := 0;
    for a : Address do
      written[w][a] := false;
    endfor;
  endfor;
  for b : Beat do
    x_slot[b].state := SLOT_FREE;
    undefine x_slot[b].address;
    undefine x_slot[b].expect;
    undefine x_slot[b].final;
  endfor;
  x_reserve := 0;
  x_fill    := 0;
  x_take    := 0;
  x_used    := 0;
  x_pending := 0;
  h_reserved := false;
  h_filled   := false;
  undefine touts;
  tout_count := 0;
  for a : Address do
    ready[a] := false;
  endfor;
end;

procedure reset_port();
begin
  undefine aw_queue;
  aw_count := 0;
  undefine w_queue;
  w_count := 0;
  undefine slave_write;
  slave_count := 0;
  undefine slave_read;
  read_count := 0;
end;

startstate "power up"
begin
  reset_tail();
  reset_port();
  undefine memory;
  reset_used := false;
end;

-- rst_n resets the tail and the fabric's port together. A write the slave
-- holds whole lands or is lost, bursts and beats on the port are lost.
-- One reset per run is enough, since every state after it can be reached
-- again from the reset, and a second one would let every stuck state out.
ruleset keep : 0..3 do
  rule "core reset"
    !reset_used &
    (stage_count > 0 | aw_count > 0 | w_count > 0 | slave_count > 0 |
     read_count > 0 | x_used > 0 | h_reserved | tout_count > 0)
  ==>
  begin
    for s : WriteSlot do
      if s < slave_count & !slave_write[s].landed & (keep / (s + 1)) % 2 = 1 then
        memory[written_region(slave_write[s].region)][slave_write[s].address] :=
          slave_write[s].age;
      endif;
    endfor;
    reset_tail();
    reset_port();
    reset_used := true;
  end;
end;


-- ============================================================================
-- Tail, writes
-- ============================================================================

-- DELAY is rewritten only after its reads have returned (jobs run one at
-- a time). TAIL waits for every queued tail-sample read and unmarks the slot.
ruleset r : Written; a : Address do
  rule "stage write"
    stage_count < STAGING &
    (r = DELAY_REGION & x_used = 0 |
     r = TAIL_REGION & tout_count = 0)
  ==>
  var
    region : Region;
  begin
    if r = DELAY_REGION then
      region := DELAY;
    else
      region := TAIL;
      ready[a] := false;
    endif;
    age_address(region, a);
    staging[stage_count].region  := region;
    staging[stage_count].address := a;
    staging[stage_count].age     := 0;
    staging[stage_count].aw      := AW_WAIT;
    staging[stage_count].w_sent  := false;
    stage_count := stage_count + 1;
    outstanding[r] := outstanding[r] + 1;
    written[r][a] := true;
  end;
end;

-- The head entry leaves the queue once its AW is taken and its W sent
procedure retire_head();
begin
  if stage_count > 0 then
    if staging[0].aw = AW_DONE & staging[0].w_sent then
      for s : StageSlot do
        if s < stage_count - 1 then
          staging[s] := staging[s+1];
        endif;
      endfor;
      stage_count := stage_count - 1;
      undefine staging[stage_count];
    endif;
  endif;
end;

rule "AWVALID"
  exists s : StageSlot do s < stage_count & staging[s].aw = AW_WAIT endexists &
  !exists s : StageSlot do s < stage_count & staging[s].aw = AW_VALID endexists &
  unanswered < WRITES
==>
var
  s : StageSlot;
begin
  s := 0;
  while staging[s].aw != AW_WAIT do
    s := s + 1;
  end;
  staging[s].aw := AW_VALID;
  unanswered := unanswered + 1;
end;

rule "AW handshake"
  exists s : StageSlot do s < stage_count & staging[s].aw = AW_VALID endexists
==>
var
  s : StageSlot;
begin
  s := 0;
  while staging[s].aw != AW_VALID do
    s := s + 1;
  end;
  aw_queue[aw_count].region  := staging[s].region;
  aw_queue[aw_count].address := staging[s].address;
  aw_count := aw_count + 1;
  staging[s].aw := AW_DONE;
  retire_head();
end;

-- W goes in AW order once its AW is presented, so it may reach the slave
-- before the AW
rule "W"
  stage_count > 0 & staging[0].aw != AW_WAIT & !staging[0].w_sent
==>
begin
  w_queue[w_count].region  := staging[0].region;
  w_queue[w_count].address := staging[0].address;
  w_queue[w_count].age     := staging[0].age;
  w_count := w_count + 1;
  staging[0].w_sent := true;
  retire_head();
end;

-- A TAIL slot is marked ready once every TAIL write is issued and answered
ruleset a : Address do
  rule "mark TAIL slot ready"
    written[TAIL_REGION][a] & !ready[a] & outstanding[TAIL_REGION] = 0
  ==>
  begin
    ready[a] := true;
  end;
end;


-- ============================================================================
-- Tail, reads
-- ============================================================================

-- Read after response: DELAY is read only with no DELAY write staged or
-- unanswered. A burst reserves its space in the X ring first.
ruleset start : Address; length : 1..X_BEATS do
  rule "AR DELAY burst"
    start + length <= ADDRESSES &
    x_used + length <= X_BEATS &
    forall b : Beat do b < length -> written[DELAY_REGION][start + b] endforall &
    outstanding[DELAY_REGION] = 0
  ==>
  begin
    for b : Beat do
      if b < length then
        assert !write_in_flight(DELAY, start + b)
          "DELAY read issued before the B of a write it reads";
        if x_slot[x_reserve].state != SLOT_FREE then
          error "X slot reserved while still in use";
        endif;
        x_slot[x_reserve].state   := SLOT_RESERVED;
        x_slot[x_reserve].address := start + b;
        x_slot[x_reserve].expect  := 0;
        x_slot[x_reserve].final   := b + 1 = length;
        x_reserve := (x_reserve + 1) % X_BEATS;
      endif;
    endfor;
    x_used    := x_used + length;
    x_pending := x_pending + length;
    issue_read(DELAY, start, length);
  end;
end;

rule "AR FILTER beat"
  !h_reserved & !h_filled
==>
begin
  h_reserved := true;
  issue_read(FILTER, 0, 1);
end;

ruleset a : Address do
  rule "AR TAIL beat"
    ready[a] & tout_count < TOUTS
  ==>
  begin
    assert !write_in_flight(TAIL, a) "TAIL read issued before the B of a write it reads";
    touts[tout_count].waiting := true;
    touts[tout_count].address := a;
    touts[tout_count].expect  := 0;
    tout_count := tout_count + 1;
    issue_read(TAIL, a, 1);
  end;
end;

rule "CMAC takes X and H"
  x_slot[x_take].state = SLOT_FULL & h_filled
==>
begin
  x_slot[x_take].state := SLOT_FREE;
  undefine x_slot[x_take].address;
  undefine x_slot[x_take].final;
  x_take := (x_take + 1) % X_BEATS;
  x_used := x_used - 1;
  h_filled := false;
end;

rule "tout leaves"
  tout_count > 0 & !touts[0].waiting
==>
begin
  for s : ToutSlot do
    if s < tout_count - 1 then
      touts[s] := touts[s+1];
    endif;
  endfor;
  tout_count := tout_count - 1;
  undefine touts[tout_count];
end;


-- ============================================================================
-- Fabric
-- ============================================================================

-- The slave pairs W beats with AW in order
rule "slave takes AW and W"
  aw_count > 0 & w_count > 0 & slave_count < WRITES
==>
begin
  if aw_queue[0].region != w_queue[0].region | aw_queue[0].address != w_queue[0].address then
    error "W beat paired with another write's AW";
  endif;
  slave_write[slave_count].region  := aw_queue[0].region;
  slave_write[slave_count].address := aw_queue[0].address;
  slave_write[slave_count].age     := w_queue[0].age;
  slave_write[slave_count].landed  := false;
  slave_count := slave_count + 1;
  for s : WriteSlot do
    if s < aw_count - 1 then
      aw_queue[s] := aw_queue[s+1];
    endif;
  endfor;
  aw_count := aw_count - 1;
  undefine aw_queue[aw_count];
  for s : StageSlot do
    if s < w_count - 1 then
      w_queue[s] := w_queue[s+1];
    endif;
  endfor;
  w_count := w_count - 1;
  undefine w_queue[w_count];
end;

-- Writes of one ID to one address land in order
ruleset s : WriteSlot do
  rule "land write"
    s < slave_count & !slave_write[s].landed &
    !exists t : WriteSlot do
      t < s & slave_write[t].region = slave_write[s].region &
      slave_write[t].address = slave_write[s].address & !slave_write[t].landed
    endexists
  ==>
  begin
    memory[written_region(slave_write[s].region)][slave_write[s].address] :=
      slave_write[s].age;
    slave_write[s].landed := true;
  end;
end;

-- B in order within one ID, taken at once (BREADY high)
ruleset s : WriteSlot do
  rule "B"
    s < slave_count & slave_write[s].landed &
    !exists t : WriteSlot do t < s & slave_write[t].region = slave_write[s].region endexists
  ==>
  var
    w : Written;
  begin
    w := written_region(slave_write[s].region);
    for t : WriteSlot do
      if t >= s & t < slave_count - 1 then
        slave_write[t] := slave_write[t+1];
      endif;
    endfor;
    slave_count := slave_count - 1;
    undefine slave_write[slave_count];

    if outstanding[w] = 0 | unanswered = 0 then
      error "B with no write outstanding on its ID";
    endif;
    outstanding[w] := outstanding[w] - 1;
    unanswered := unanswered - 1;
  end;
end;

-- R beats of one ID in order, IDs interleave freely (RREADY high). The
-- data is read from DRAM when the beat is sent.
ruleset s : ReadSlot do
  rule "R"
    s < read_count &
    !exists t : ReadSlot do t < s & slave_read[t].region = slave_read[s].region endexists
  ==>
  var
    region  : Region;
    address : Address;
    beat    : BeatCount;
    last    : boolean;
    data    : Age;
    found   : boolean;
  begin
    region  := slave_read[s].region;
    beat    := slave_read[s].sent;
    address := slave_read[s].address + beat;
    last    := beat + 1 = slave_read[s].length;
    if region != FILTER then
      if isundefined(memory[written_region(region)][address]) then
        error "read of an address never written";
      endif;
      data := memory[written_region(region)][address];
    endif;
    if last then
      for t : ReadSlot do
        if t >= s & t < read_count - 1 then
          slave_read[t] := slave_read[t+1];
        endif;
      endfor;
      read_count := read_count - 1;
      undefine slave_read[read_count];
    else
      slave_read[s].sent := beat + 1;
    endif;

    -- tail side, routed by RID
    switch region
    case FILTER:
      if !h_reserved then
        error "R on ID 0 with no read outstanding";
      endif;
      if !last then
        error "RLAST missing on a FILTER beat";
      endif;
      h_reserved := false;
      h_filled   := true;

    case DELAY:
      if x_pending = 0 then
        error "R on ID 2 with no read outstanding";
      endif;
      if x_slot[x_fill].state != SLOT_RESERVED then
        error "R beat written into an X slot in use";
      endif;
      if last != x_slot[x_fill].final then
        error "RLAST on the wrong DELAY beat";
      endif;
      if address != x_slot[x_fill].address then
        error "DELAY beat placed in another read's slot";
      endif;
      if data != x_slot[x_fill].expect then
        error "DELAY read returned a value other than the last write";
      endif;
      x_slot[x_fill].state := SLOT_FULL;
      undefine x_slot[x_fill].expect;
      x_fill    := (x_fill + 1) % X_BEATS;
      x_pending := x_pending - 1;

    case TAIL:
      found := false;
      for t : ToutSlot do
        if !found & t < tout_count then
          if touts[t].waiting then
            found := true;
            if address != touts[t].address then
              error "TAIL beat taken by another read's entry";
            endif;
            if data != touts[t].expect then
              error "TAIL read returned a value other than the last write";
            endif;
            touts[t].waiting := false;
            undefine touts[t].expect;
          endif;
        endif;
      endfor;
      if !found then
        error "R on ID 4 with no read outstanding";
      endif;
    endswitch;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

function x_busy() : BeatCount;
var
  count : BeatCount;
begin
  count := 0;
  for b : Beat do
    if x_slot[b].state != SLOT_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "X ring space matches its slots"
  x_used = x_busy();

invariant "unanswered writes within the limit"
  unanswered <= WRITES;

invariant "no read and write of one address in flight together"
  forall s : ReadSlot do
    s < read_count & slave_read[s].region != FILTER ->
      forall b : Beat do
        slave_read[s].sent + b < slave_read[s].length ->
          !exists t : WriteSlot do
            t < slave_count & slave_write[t].region = slave_read[s].region &
            slave_write[t].address = slave_read[s].address + slave_read[s].sent + b
          endexists
      endforall
  endforall;

liveness "port drains"
  stage_count = 0 & aw_count = 0 & w_count = 0 & slave_count = 0 & read_count = 0;
