-- SIZES
-- Flow f belongs to lane f, so each lane's walker holds at most one copy.
const
  LANES : 2;
  QUEUE : 8;                    -- update queue entries
  STALL_AT : 4;                 -- in_ready falls when this many entries are in use
  SEGMENTS : 5;                 -- segments in one run of the model
  HOST_WRITES : 1;
  NOTICE_DELAY : 2;             -- least cycles from a segment's last walk to its notice

-- WRONG VARIANTS
-- Each switch turns one rule of the design off. All stay false for the real run.
  SHORT_BYPASS : false;         -- the bypass misses the youngest queue entry
  LATE_STALL : false;           -- in_ready falls only when the queue is full
  HOLD_AFTER_WALK : false;      -- the hold waits only for segments already walked

type
  lane : 0..LANES - 1;
  version : 0..SEGMENTS;
  host_version : 0..HOST_WRITES;
  writer : enum {WRITE_BACK, NOTICE, HOST};

  word : record
    expected : version;         -- owned by the segment write-back, with the record walk
    contiguous : version;       -- owned by lane notices
    host : host_version;        -- owned by host commands: state, key size, arm, confirm
  end;

  entry : record
    flow : lane;
    kind : writer;
    filled : boolean;           -- whole word known, ready to write
    value : word;
  end;

  beat : record
    valid : boolean;
    flow : lane;
    sop : boolean;
    eop : boolean;
  end;

  walker_copy : record
    valid : boolean;
    value : word;               -- latest value of every field
    view : host_version;        -- host fields as taken at the segment's first beat
  end;

var
  -- CONTEXT SRAM AND UPDATE QUEUE
  sram : array [lane] of word;
  queue : array [0..QUEUE - 1] of entry;
  used : 0..QUEUE;

  -- PIPELINE
  stage1 : beat;                -- accepted last cycle, SRAM read this cycle
  stage2 : beat;                -- walked this cycle
  lookup : word;                -- read data for stage2's first beat
  copies : array [lane] of walker_copy;

  -- INGRESS
  in_ready : boolean;
  lane_ready : array [lane] of boolean;
  beats_left : array [lane] of 0..1;      -- beats still to come of the open segment
  unwalked : array [lane] of 0..2;        -- last beats accepted but not yet walked
  owed : array [lane] of boolean;         -- notice expected from the lane
  owed_age : array [lane] of 0..NOTICE_DELAY;
  fragments_open : array [lane] of boolean;
  segments_used : 0..SEGMENTS;
  host_used : 0..HOST_WRITES;

  -- GHOST
  latest : array [lane] of word;
  owed_moves_end : array [lane] of boolean;   -- owed notice can move the contiguous end

-- Every field as the SRAM and the queue hold it, newest entry last.
function merged(f : lane) : word;
var
  w : word;
begin
  w := sram[f];
  for i : 0..QUEUE - 1 do
    if i < used & queue[i].flow = f then
      if queue[i].kind = WRITE_BACK then
        w.expected := queue[i].value.expected;
      elsif queue[i].kind = NOTICE then
        w.contiguous := queue[i].value.contiguous;
      else
        w.host := queue[i].value.host;
      endif;
    endif;
  endfor;
  return w;
end;

function bypass(f : lane; read : word) : word;
var
  w : word;
  reach : 0..QUEUE;
begin
  w := read;
  reach := used;
  if SHORT_BYPASS & reach > 0 then
    reach := reach - 1;
  endif;
  for i : 0..QUEUE - 1 do
    if i < reach & queue[i].flow = f then
      if queue[i].kind = WRITE_BACK then
        w.expected := queue[i].value.expected;
      elsif queue[i].kind = NOTICE then
        w.contiguous := queue[i].value.contiguous;
      else
        w.host := queue[i].value.host;
      endif;
    endif;
  endfor;
  return w;
end;

function same(a : word; b : word) : boolean;
begin
  return a.expected = b.expected & a.contiguous = b.contiguous & a.host = b.host;
end;

function consistent(f : lane) : boolean;
var
  w : word;
begin
  w := merged(f);
  return same(w, latest[f]);
end;

-- A new entry goes to the queue and to the walker's copy of its flow.
procedure enqueue(f : lane; k : writer; w : word);
begin
  assert used < QUEUE "update queue overflow";
  queue[used].flow := f;
  queue[used].kind := k;
  undefine queue[used].value;
  if k = WRITE_BACK then
    queue[used].filled := true;
    queue[used].value := w;
  elsif k = NOTICE then
    queue[used].filled := false;
    queue[used].value.contiguous := w.contiguous;
  else
    queue[used].filled := false;
    queue[used].value.host := w.host;
  endif;
  used := used + 1;

  if copies[f].valid then
    if k = NOTICE then
      copies[f].value.contiguous := w.contiguous;
    elsif k = HOST then
      copies[f].value.host := w.host;
    endif;
  endif;
end;

procedure pop();
begin
  for i : 0..QUEUE - 2 do
    if i + 1 < used then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[used - 1];
  used := used - 1;
end;

startstate "after reset"
begin
  for f : lane do
    sram[f].expected := 0;
    sram[f].contiguous := 0;
    sram[f].host := 0;
    latest[f] := sram[f];
    copies[f].valid := false;
    undefine copies[f].value;
    undefine copies[f].view;
    lane_ready[f] := true;
    beats_left[f] := 0;
    unwalked[f] := 0;
    owed[f] := false;
    owed_age[f] := 0;
    owed_moves_end[f] := false;
    fragments_open[f] := false;
  endfor;
  undefine queue;
  used := 0;
  stage1.valid := false;
  undefine stage1.flow;
  undefine stage1.sop;
  undefine stage1.eop;
  stage2 := stage1;
  undefine lookup;
  in_ready := true;
  segments_used := 0;
  host_used := 0;
end;

-- One clock cycle. The parameters are the inputs of this cycle: the lane whose beat is presented
-- (LANES for none), a new segment's length, whether the segment ending in the walker leaves data
-- ahead, which lanes deliver their notice (bit per lane), whether fragments remain after it, and
-- the flow of a host command (LANES for none).
ruleset present : 0..LANES; length : 1..2; ahead : boolean; arrive : 0..3; remain : boolean;
        command : 0..LANES do
rule "clock"
  (present = LANES | in_ready & lane_ready[present]
     & (beats_left[present] > 0 | segments_used < SEGMENTS))
  & (command = LANES | host_used < HOST_WRITES)
  & forall f : lane do (arrive / (f + 1)) % 2 = 0 | owed[f] & owed_age[f] = NOTICE_DELAY endforall
==>
var
  start_used : 0..QUEUE;
  read : word;
  read_valid : boolean;
  w : word;
  f : lane;
  accepted : beat;
begin
  start_used := used;

  -- WALKER
  if stage2.valid then
    f := stage2.flow;
    if stage2.sop then
      copies[f].valid := true;
      copies[f].value := bypass(f, lookup);
      copies[f].view := copies[f].value.host;
      assert same(copies[f].value, latest[f]) "lookup misses a committed or queued update";
      assert !owed_moves_end[f] "segment walked before the lane's notice for the previous segment";
    endif;
    assert copies[f].value.expected = latest[f].expected
           & copies[f].value.contiguous = latest[f].contiguous "walker uses a stale context";
    if stage2.eop then
      w := copies[f].value;
      w.expected := latest[f].expected + 1;
      latest[f].expected := w.expected;
      copies[f].valid := false;
      undefine copies[f].value;
      undefine copies[f].view;
      enqueue(f, WRITE_BACK, w);
      unwalked[f] := unwalked[f] - 1;
      if fragments_open[f] | ahead then
        owed[f] := true;
        owed_age[f] := 0;
        owed_moves_end[f] := fragments_open[f];
      endif;
      fragments_open[f] := fragments_open[f] | ahead;
    endif;
  endif;

  -- LANE NOTICES
  for g : lane do
    if (arrive / (g + 1)) % 2 = 1 then
      w := latest[g];
      w.contiguous := latest[g].contiguous + 1;
      latest[g].contiguous := w.contiguous;
      enqueue(g, NOTICE, w);
      owed[g] := false;
      owed_age[g] := 0;
      owed_moves_end[g] := false;
      fragments_open[g] := remain;
    elsif owed[g] & owed_age[g] < NOTICE_DELAY then
      owed_age[g] := owed_age[g] + 1;
    endif;
  endfor;

  -- HOST COMMAND
  -- The bridge waits while the queue is as full as for in_ready.
  if command < LANES & start_used < STALL_AT then
    w := latest[command];
    w.host := latest[command].host + 1;
    latest[command].host := w.host;
    enqueue(command, HOST, w);
    host_used := host_used + 1;
  endif;

  -- SRAM PORT
  -- A lookup takes the port first. Other entries need a read before their write.
  read_valid := false;
  if stage1.valid & stage1.sop then
    read := sram[stage1.flow];
    read_valid := true;
  elsif start_used > 0 then
    if queue[0].filled then
      sram[queue[0].flow] := queue[0].value;
      pop();
    else
      w := sram[queue[0].flow];
      if queue[0].kind = NOTICE then
        w.contiguous := queue[0].value.contiguous;
      else
        w.host := queue[0].value.host;
      endif;
      queue[0].value := w;
      queue[0].filled := true;
    endif;
  endif;

  -- INGRESS
  accepted.valid := false;
  undefine accepted.flow;
  undefine accepted.sop;
  undefine accepted.eop;
  if present < LANES then
    accepted.valid := true;
    accepted.flow := present;
    if beats_left[present] > 0 then
      accepted.sop := false;
      accepted.eop := true;
      beats_left[present] := 0;
    else
      accepted.sop := true;
      accepted.eop := length = 1;
      beats_left[present] := length - 1;
      segments_used := segments_used + 1;
    endif;
    if accepted.eop then
      unwalked[present] := unwalked[present] + 1;
    endif;
  endif;

  -- SHIFT
  stage2 := stage1;
  if read_valid then
    lookup := read;
  else
    undefine lookup;
  endif;
  stage1 := accepted;

  -- REGISTERED READIES
  if LATE_STALL then
    in_ready := used < QUEUE;
  else
    in_ready := used < STALL_AT;
  endif;
  for g : lane do
    if HOLD_AFTER_WALK then
      lane_ready[g] := beats_left[g] > 0 | !owed[g];
    else
      lane_ready[g] := beats_left[g] > 0 | unwalked[g] = 0 & !owed[g];
    endif;
  endfor;
end;
end;

-- PROPERTIES
invariant "no update is lost or undone"
  forall f : lane do consistent(f) endforall;

liveness "the queue drains and every notice arrives"
  used = 0 & !stage1.valid & !stage2.valid
  & forall f : lane do !owed[f] & beats_left[f] = 0 endforall;
