-- SIZES
-- Positions count 16-byte blocks. Every record holds a one-block header at its start.
const
  LENGTH0 : 4;
  LENGTH1 : 4;
  LENGTH2 : 4;
  RECORDS : 3;
  STREAM : 12;                  -- sum of the three lengths
  SLOTS : 4;                    -- fragment slots of the flow
  FAKE_LENGTH : 3;              -- length read from a false header
  LANE_DEPTH : 4;               -- tracker to lane, in messages
  NOTICE_DEPTH : 2;
  COMBINE_DEPTH : 2;
  RESYNC_DEPTH : 1;             -- resync queue shared with other flows
  HOST_DEPTH : 2;               -- requests the host is working on
  WRITE_DEPTH : 2;              -- host commands on their way to the context
  OTHER_REQUESTS : 1;           -- requests of other flows that fill the queue
  FAKE_HEADERS : 0;             -- times ciphertext looks like a record header
  KEY_CHANGES : 1;

-- WRONG VARIANTS
-- Each switch turns one rule of the design off. All stay false for the real run.
  EARLY_JOIN : false;           -- join sent before the successor is closed
  CLEAR_COMPLETE : false;       -- a clear also frees a record that has fully arrived
  UNMATCHED_CONFIRM : false;    -- CONFIRM applied without comparing the candidate
  DROP_DEFERRED : false;        -- a request that finds the queue full is lost
  NO_HOLD : false;              -- next segment not held for the lane's notice
  NO_DUP : false;               -- unhashed bytes leave without the duplicate mark

type
  position : 0..STREAM + 8;
  record_index : 0..RECORDS - 1;
  record_number : 0..RECORDS + 4;
  slot : scalarset(SLOTS);
  flow_state : enum {IDLE, ARMED, OFFLOAD, SEARCH, CANDIDATE, CONFIRMED};
  outcome : enum {OPEN, VERIFIED, DROPPED};
  lane_kind : enum {RUN, PASS_RUN, CLEAR_MARK};
  write_kind : enum {CONFIRM, PASS, ARM};

  lane_message : record
    kind : lane_kind;
    number : record_number;
    first : position;
    last : position;            -- one past the run's last block
    record_start : position;
    record_end : position;
    notify : boolean;
  end;

  notice : record
    contiguous : position;
    open : boolean;
    full : boolean;
  end;

  fragment : record
    valid : boolean;
    draining : boolean;         -- cleared while its join was out
    number : record_number;
    first : position;
    last : position;
    record_start : position;
    record_end : position;
    closed : boolean;
    joining : boolean;
  end;

  join : record
    head : slot;
    tail : slot;
    last : position;            -- end of the successor when the join was sent
  end;

  request : record
    ours : boolean;
    candidate : position;
  end;

  host_write : record
    kind : write_kind;
    sequence : position;
    number : record_number;
  end;

var
  -- TRACKER CONTEXT
  t_state : flow_state;
  t_expected : position;        -- written at segment end
  t_contiguous : position;      -- written by lane notices
  t_record_start : position;
  t_record_end : position;
  t_next_number : record_number;  -- record whose header is at t_record_end or t_walk_next
  t_armed_at : position;
  t_armed_number : record_number;
  t_candidate : position;
  t_walked : 0..RECORDS + 2;
  t_walk_next : position;
  t_deferred : boolean;         -- resync request waits for queue room
  t_open : boolean;             -- fragments may lie beyond the contiguous end
  t_pending : 0..3;             -- notices not yet applied
  t_clear : boolean;            -- next segment carries a clear

  -- LANE
  fragments : array [slot] of fragment;
  l_full : boolean;

  -- CHANNELS
  lane_queue : array [0..LANE_DEPTH - 1] of lane_message;
  lane_count : 0..LANE_DEPTH;
  notices : array [0..NOTICE_DEPTH - 1] of notice;
  notice_count : 0..NOTICE_DEPTH;
  combine_queue : array [0..COMBINE_DEPTH - 1] of join;
  combine_count : 0..COMBINE_DEPTH;
  resync_queue : array [0..RESYNC_DEPTH - 1] of request;
  resync_count : 0..RESYNC_DEPTH;
  host_list : array [0..HOST_DEPTH - 1] of position;
  host_count : 0..HOST_DEPTH;
  writes : array [0..WRITE_DEPTH - 1] of host_write;
  write_count : 0..WRITE_DEPTH;
  other_used : 0..OTHER_REQUESTS;
  key_stage : 0..2;             -- PASS sent, then ARM sent
  fakes_used : 0..FAKE_HEADERS;

  -- GHOST
  hashed : array [0..STREAM - 1] of boolean;
  outcomes : array [record_index] of outcome;

-- STREAM LAYOUT
function record_of(p : position) : record_index;
begin
  if p < LENGTH0 then
    return 0;
  elsif p < LENGTH0 + LENGTH1 then
    return 1;
  else
    return 2;
  endif;
end;

function record_start(r : record_index) : position;
begin
  if r = 0 then
    return 0;
  elsif r = 1 then
    return LENGTH0;
  else
    return LENGTH0 + LENGTH1;
  endif;
end;

function record_length(r : record_index) : position;
begin
  if r = 0 then
    return LENGTH0;
  elsif r = 1 then
    return LENGTH1;
  else
    return LENGTH2;
  endif;
end;

function is_header(p : position) : boolean;
begin
  return p < STREAM & record_start(record_of(p)) = p;
end;

function larger(a : position; b : position) : position;
begin
  if a > b then
    return a;
  else
    return b;
  endif;
end;

function smaller(a : position; b : position) : position;
begin
  if a < b then
    return a;
  else
    return b;
  endif;
end;

-- GHOST CHECKS
function fully_hashed(r : record_index) : boolean;
begin
  for p : 0..STREAM - 1 do
    if record_of(p) = r & !hashed[p] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure drop_record(r : record_index);
begin
  assert outcomes[r] != VERIFIED "blocks of a verified record leave as passed through";
  if outcomes[r] = OPEN then
    assert !fully_hashed(r) "a record that fully arrived was abandoned";
    outcomes[r] := DROPPED;
  endif;
end;

procedure hash_block(p : position; n : record_number);
begin
  assert p < STREAM "hashed beyond the stream";
  assert record_of(p) = n "block hashed under a wrong record number";
  assert !hashed[p] "block hashed twice";
  assert outcomes[record_of(p)] != VERIFIED "block hashed after its record's verdict";
  hashed[p] := true;
end;

-- LANE FRAGMENTS
function covered(n : record_number; p : position) : boolean;
begin
  return exists x : slot do
    fragments[x].valid & fragments[x].number = n & fragments[x].first <= p & p < fragments[x].last
  endexists;
end;

function chain_end(n : record_number) : position;
var
  reach : position;
  moved : boolean;
begin
  reach := 0;
  for x : slot do
    if fragments[x].valid & fragments[x].number = n & fragments[x].first = fragments[x].record_start then
      reach := fragments[x].last;
    endif;
  endfor;
  if reach = 0 then
    return 0;
  endif;
  moved := true;
  while moved do
    moved := false;
    for x : slot do
      if fragments[x].valid & fragments[x].number = n & fragments[x].first = reach then
        reach := fragments[x].last;
        moved := true;
      endif;
    endfor;
  endwhile;
  return reach;
end;

function complete(n : record_number) : boolean;
begin
  return exists x : slot do
    fragments[x].valid & fragments[x].number = n & fragments[x].first = fragments[x].record_start
    & chain_end(n) = fragments[x].record_end
  endexists;
end;

function any_open() : boolean;
begin
  return exists x : slot do
    fragments[x].valid & fragments[x].first >= chain_end(fragments[x].number)
  endexists;
end;

procedure free_slot(x : slot);
begin
  fragments[x].valid := false;
  fragments[x].draining := false;
  undefine fragments[x].number;
  undefine fragments[x].first;
  undefine fragments[x].last;
  undefine fragments[x].record_start;
  undefine fragments[x].record_end;
  undefine fragments[x].closed;
  undefine fragments[x].joining;
end;

procedure close_fragments();
begin
  for x : slot do
    if fragments[x].valid & !fragments[x].closed then
      if fragments[x].last = fragments[x].record_end then
        fragments[x].closed := true;
      endif;
      for y : slot do
        if fragments[y].valid & fragments[y].number = fragments[x].number
           & fragments[y].first = fragments[x].last then
          fragments[x].closed := true;
        endif;
      endfor;
    endif;
  endfor;
end;

-- Joins and verdicts, run after every lane step.
procedure settle();
var
  sent : boolean;
begin
  close_fragments();
  for x : slot do
    for y : slot do
      if fragments[x].valid & fragments[y].valid & !fragments[x].joining & !fragments[y].joining
         & fragments[x].number = fragments[y].number & fragments[x].last = fragments[y].first
         & (fragments[y].closed | EARLY_JOIN) & combine_count < COMBINE_DEPTH then
        combine_queue[combine_count].head := x;
        combine_queue[combine_count].tail := y;
        combine_queue[combine_count].last := fragments[y].last;
        combine_count := combine_count + 1;
        fragments[x].joining := true;
        fragments[y].joining := true;
      endif;
    endfor;
  endfor;

  -- TAG CHECK
  for x : slot do
    if fragments[x].valid & !fragments[x].joining & fragments[x].first = fragments[x].record_start
       & fragments[x].last = fragments[x].record_end
       & !exists y : slot do
            y != x & (fragments[y].valid | fragments[y].draining) & fragments[y].number = fragments[x].number
          endexists then
      assert fragments[x].first = record_start(record_of(fragments[x].first))
             & fragments[x].last = record_start(record_of(fragments[x].first)) + record_length(record_of(fragments[x].first))
             "verdict over a range that is not the record";
      assert fully_hashed(record_of(fragments[x].first)) "verdict before every block was hashed";
      assert outcomes[record_of(fragments[x].first)] = OPEN "second outcome for a record";
      outcomes[record_of(fragments[x].first)] := VERIFIED;
      free_slot(x);
    endif;
  endfor;
end;

procedure lane_run(m : lane_message);
var
  fresh : position;
  found : boolean;
  placed : boolean;
begin
  -- CLOSE ON A NEW RANGE BEYOND
  found := false;
  for p := m.first to m.last - 1 do
    if !found & !covered(m.number, p) then
      fresh := p;
      found := true;
    endif;
  endfor;
  if found then
    for x : slot do
      if fragments[x].valid & fragments[x].last < fresh then
        fragments[x].closed := true;
      endif;
    endfor;
  endif;

  -- BLOCK BY BLOCK
  for p := m.first to m.last - 1 do
    if covered(m.number, p) then
      assert !NO_DUP "unauthenticated plaintext leaves without the duplicate mark";
    elsif l_full then
      drop_record(record_of(p));
    else
      placed := false;
      for x : slot do
        if !placed & fragments[x].valid & fragments[x].number = m.number & fragments[x].last = p
           & !fragments[x].closed then
          fragments[x].last := p + 1;
          placed := true;
        endif;
      endfor;
      if !placed then
        for x : slot do
          if !placed & !fragments[x].valid & !fragments[x].draining then
            fragments[x].valid := true;
            fragments[x].number := m.number;
            fragments[x].first := p;
            fragments[x].last := p + 1;
            fragments[x].record_start := m.record_start;
            fragments[x].record_end := m.record_end;
            fragments[x].closed := false;
            fragments[x].joining := false;
            placed := true;
          endif;
        endfor;
      endif;
      if placed then
        hash_block(p, m.number);
      else
        l_full := true;
        drop_record(record_of(p));
      endif;
    endif;
  endfor;

  settle();

  if m.notify then
    assert notice_count < NOTICE_DEPTH "notice queue overflow";
    notices[notice_count].contiguous := chain_end(m.number);
    notices[notice_count].open := any_open();
    notices[notice_count].full := l_full;
    notice_count := notice_count + 1;
  endif;
end;

procedure lane_clear();
begin
  for x : slot do
    if fragments[x].valid & (CLEAR_COMPLETE | !complete(fragments[x].number)) then
      drop_record(record_of(fragments[x].first));
      if fragments[x].joining then
        fragments[x].valid := false;
        fragments[x].draining := true;
      else
        free_slot(x);
      endif;
    endif;
  endfor;
  l_full := false;
end;

-- TRACKER
procedure send_lane(k : lane_kind; n : record_number; first : position; last : position; notify : boolean);
begin
  assert lane_count < LANE_DEPTH "lane queue overflow";
  undefine lane_queue[lane_count];
  lane_queue[lane_count].kind := k;
  if k != CLEAR_MARK then
    lane_queue[lane_count].first := first;
    lane_queue[lane_count].last := last;
  endif;
  if k = RUN then
    lane_queue[lane_count].number := n;
    lane_queue[lane_count].record_start := t_record_start;
    lane_queue[lane_count].record_end := t_record_end;
    lane_queue[lane_count].notify := notify;
  endif;
  lane_count := lane_count + 1;
end;

procedure forget_record();
begin
  undefine t_record_start;
  undefine t_record_end;
  undefine t_next_number;
end;

-- Called after t_state has been set.
procedure forget_walk();
begin
  undefine t_candidate;
  undefine t_walked;
  undefine t_walk_next;
  t_deferred := false;
  if t_state != OFFLOAD then
    forget_record();
  endif;
end;

procedure leave_offload(s : flow_state);
begin
  t_state := s;
  t_clear := true;
  forget_walk();
end;

procedure issue_request(q : position);
begin
  t_candidate := q;
  t_walked := 0;
  if resync_count < RESYNC_DEPTH then
    resync_queue[resync_count].ours := true;
    resync_queue[resync_count].candidate := q;
    resync_count := resync_count + 1;
    t_deferred := false;
  else
    t_deferred := !DROP_DEFERRED;
  endif;
end;

-- In-order runs from p to e, record by record. Returns with t_expected at e.
procedure offload_in_order(p : position; e : position);
var
  first : position;
  last : position;
begin
  first := p;
  while first < e do
    if first = t_record_end then
      assert is_header(first) "record walk lost the header";
      assert t_next_number = record_of(first) "record number differs from the stream";
      t_record_start := first;
      t_record_end := first + record_length(record_of(first));
      t_next_number := t_next_number + 1;
    endif;
    last := smaller(e, t_record_end);
    send_lane(RUN, t_next_number - 1, first, last, last = e);
    first := last;
  endwhile;
  t_expected := e;
  t_pending := t_pending + 1;
end;

procedure resume(q : position; n : record_number);
begin
  assert is_header(q) "offload resumed off a record boundary";
  assert n = record_of(q) "offload resumed with a wrong record number";
  t_state := OFFLOAD;
  forget_walk();
  undefine t_armed_at;
  undefine t_armed_number;
  t_record_start := q;
  t_record_end := q;
  t_next_number := n;
end;

procedure pass_segment(s : position; e : position; eff : position; fake : boolean);
var
  q : position;
  resumed : boolean;
  resume_at : position;
begin
  if e <= eff then
    return;
  endif;

  -- GAP
  if s > eff then
    if t_state = CANDIDATE | t_state = CONFIRMED then
      t_state := SEARCH;
      forget_walk();
    endif;
  endif;
  if t_state = ARMED & (s > t_armed_at | eff > t_armed_at) then
    t_state := SEARCH;
    forget_walk();
  endif;

  -- WALK AND SEARCH
  resumed := false;
  q := larger(s, eff);
  while q < e & !resumed do
    if t_state = ARMED then
      if q = t_armed_at then
        resumed := true;
        resume_at := q;
        resume(q, t_armed_number);
      endif;
    elsif t_state = CONFIRMED then
      if q = t_walk_next then
        if is_header(q) then
          resumed := true;
          resume_at := q;
          resume(q, t_next_number);
        else
          t_state := SEARCH;
          forget_walk();
        endif;
      endif;
    elsif t_state = CANDIDATE then
      if q = t_walk_next then
        if is_header(q) then
          t_walked := t_walked + 1;
          t_walk_next := q + record_length(record_of(q));
          if t_deferred then
            issue_request(q);
          endif;
        else
          t_state := SEARCH;
          forget_walk();
        endif;
      endif;
    endif;
    if t_state = SEARCH & (is_header(q) | (fake & q = larger(s, eff))) then
      t_state := CANDIDATE;
      issue_request(q);
      if is_header(q) then
        t_walk_next := q + record_length(record_of(q));
      else
        t_walk_next := q + FAKE_LENGTH;
      endif;
    endif;
    if !resumed then
      q := q + 1;
    endif;
  endwhile;

  if resumed then
    if resume_at > eff then
      send_lane(PASS_RUN, 0, eff, resume_at, false);
    endif;
    send_lane(CLEAR_MARK, 0, 0, 0, false);
    offload_in_order(resume_at, e);
  else
    send_lane(PASS_RUN, 0, eff, e, false);
    t_expected := e;
  endif;
end;

procedure deliver(s : position; e : position; fake : boolean);
var
  eff : position;
begin
  eff := larger(t_expected, t_contiguous);

  -- FRAMING
  if t_state = OFFLOAD & s > eff & (eff = t_record_end | e > t_record_end) then
    assert NO_HOLD | t_next_number = 0 | chain_end(t_next_number - 1) < s
           "offload left although no byte before the segment was missing";
    leave_offload(SEARCH);
  endif;

  if t_clear then
    send_lane(CLEAR_MARK, 0, 0, 0, false);
    t_clear := false;
  endif;

  if t_state = OFFLOAD then
    if s > eff then
      send_lane(RUN, t_next_number - 1, s, e, true);
      t_pending := t_pending + 1;
      t_open := true;
    elsif e > eff then
      offload_in_order(eff, e);
    endif;
  else
    pass_segment(s, e, eff, fake);
  endif;
end;

procedure apply_write(w : host_write);
begin
  if w.kind = CONFIRM then
    if t_state = CANDIDATE & (UNMATCHED_CONFIRM | w.sequence = t_candidate) then
      t_state := CONFIRMED;
      t_next_number := w.number + t_walked + 1;
      t_deferred := false;
    endif;
  elsif w.kind = PASS then
    if t_state = OFFLOAD then
      leave_offload(IDLE);
    else
      t_state := IDLE;
      forget_walk();
    endif;
  else
    t_state := ARMED;
    forget_walk();
    t_armed_at := w.sequence;
    t_armed_number := w.number;
  endif;
end;

-- START
procedure reset_flow();
begin
  undefine t_armed_at;
  undefine t_armed_number;
  t_expected := 0;
  t_contiguous := 0;
  t_open := false;
  t_pending := 0;
  t_clear := false;
  for x : slot do
    free_slot(x);
  endfor;
  l_full := false;
  undefine lane_queue;
  lane_count := 0;
  undefine notices;
  notice_count := 0;
  undefine combine_queue;
  combine_count := 0;
  undefine resync_queue;
  resync_count := 0;
  undefine host_list;
  host_count := 0;
  undefine writes;
  write_count := 0;
  other_used := 0;
  key_stage := 0;
  fakes_used := 0;
  for p : 0..STREAM - 1 do
    hashed[p] := false;
  endfor;
  for r : record_index do
    outcomes[r] := OPEN;
  endfor;
end;

startstate "armed at record 0"
begin
  reset_flow();
  t_state := OFFLOAD;
  forget_walk();
  t_record_start := 0;
  t_record_end := 0;
  t_next_number := 0;
end;

startstate "searching from byte 0"
begin
  reset_flow();
  t_state := SEARCH;
  forget_walk();
end;

-- NETWORK
ruleset first : 0..STREAM - 1; size : 1..2; fake : boolean do
  rule "segment arrives"
    first + size <= STREAM
    & lane_count = 0
    & t_pending < 2
    & (NO_HOLD | !(t_open & t_pending > 0))
    & (!fake | fakes_used < FAKE_HEADERS & t_state = SEARCH)
  ==>
  begin
    if fake then
      fakes_used := fakes_used + 1;
    endif;
    deliver(first, first + size, fake);
  end;
end;

-- LANE
rule "lane takes a message"
  lane_count > 0 & notice_count < NOTICE_DEPTH
==>
var
  m : lane_message;
begin
  m := lane_queue[0];
  for i := 1 to LANE_DEPTH - 1 do
    if i < lane_count then
      lane_queue[i - 1] := lane_queue[i];
    endif;
  endfor;
  undefine lane_queue[lane_count - 1];
  lane_count := lane_count - 1;
  if m.kind = RUN then
    lane_run(m);
  elsif m.kind = PASS_RUN then
    for p := m.first to m.last - 1 do
      drop_record(record_of(p));
    endfor;
  else
    lane_clear();
    settle();
  endif;
end;

rule "notice applied"
  notice_count > 0
==>
var
  n : notice;
begin
  n := notices[0];
  for i := 1 to NOTICE_DEPTH - 1 do
    if i < notice_count then
      notices[i - 1] := notices[i];
    endif;
  endfor;
  undefine notices[notice_count - 1];
  notice_count := notice_count - 1;
  t_contiguous := larger(t_contiguous, n.contiguous);
  t_pending := t_pending - 1;
  if t_pending = 0 then
    t_open := n.open;
  else
    t_open := t_open | n.open;
  endif;
  if n.full & t_state = OFFLOAD then
    leave_offload(SEARCH);
  endif;
end;

-- COMBINE UNIT
rule "combine result"
  combine_count > 0
==>
var
  j : join;
begin
  j := combine_queue[0];
  for i := 1 to COMBINE_DEPTH - 1 do
    if i < combine_count then
      combine_queue[i - 1] := combine_queue[i];
    endif;
  endfor;
  undefine combine_queue[combine_count - 1];
  combine_count := combine_count - 1;
  if fragments[j.head].draining | fragments[j.tail].draining then
    assert fragments[j.head].draining & fragments[j.tail].draining "join across a cleared fragment";
    free_slot(j.head);
    free_slot(j.tail);
  else
    assert fragments[j.head].valid & fragments[j.tail].valid & fragments[j.head].joining
           & fragments[j.tail].joining "join result for a freed slot";
    assert fragments[j.head].number = fragments[j.tail].number
           & fragments[j.head].last = fragments[j.tail].first "join of fragments that do not meet";
    assert fragments[j.tail].last = j.last "successor grew while its join was out";
    fragments[j.head].last := j.last;
    fragments[j.head].closed := fragments[j.tail].closed;
    fragments[j.head].joining := false;
    free_slot(j.tail);
  endif;
  settle();
end;

-- HOST
rule "other flow requests a resync"
  other_used < OTHER_REQUESTS & resync_count < RESYNC_DEPTH
==>
begin
  resync_queue[resync_count].ours := false;
  undefine resync_queue[resync_count].candidate;
  resync_count := resync_count + 1;
  other_used := other_used + 1;
end;

rule "host takes a request"
  resync_count > 0 & host_count < HOST_DEPTH
==>
begin
  if resync_queue[0].ours then
    host_list[host_count] := resync_queue[0].candidate;
    host_count := host_count + 1;
  endif;
  for i : 0..RESYNC_DEPTH - 1 do
    if i + 1 < resync_count then
      resync_queue[i] := resync_queue[i + 1];
    endif;
  endfor;
  undefine resync_queue[resync_count - 1];
  resync_count := resync_count - 1;
end;

-- The host confirms a true header and never answers a false one.
ruleset i : 0..HOST_DEPTH - 1 do
  rule "host answers a request"
    i < host_count & write_count < WRITE_DEPTH
  ==>
  var
    c : position;
  begin
    c := host_list[i];
    for k := i + 1 to HOST_DEPTH - 1 do
      if k < host_count then
        host_list[k - 1] := host_list[k];
      endif;
    endfor;
    undefine host_list[host_count - 1];
    host_count := host_count - 1;
    if is_header(c) then
      writes[write_count].kind := CONFIRM;
      writes[write_count].sequence := c;
      writes[write_count].number := record_of(c);
      write_count := write_count + 1;
    endif;
  end;
end;

rule "host stops offload for a key change"
  key_stage = 0 & write_count < WRITE_DEPTH
==>
begin
  writes[write_count].kind := PASS;
  undefine writes[write_count].sequence;
  undefine writes[write_count].number;
  write_count := write_count + 1;
  key_stage := 1;
end;

ruleset r : record_index do
  rule "host arms at a record boundary"
    key_stage = 1 & write_count < WRITE_DEPTH
  ==>
  begin
    writes[write_count].kind := ARM;
    writes[write_count].sequence := record_start(r);
    writes[write_count].number := r;
    write_count := write_count + 1;
    key_stage := 2;
  end;
end;

rule "host command reaches the context"
  write_count > 0
==>
var
  w : host_write;
begin
  w := writes[0];
  for i := 1 to WRITE_DEPTH - 1 do
    if i < write_count then
      writes[i - 1] := writes[i];
    endif;
  endfor;
  undefine writes[write_count - 1];
  write_count := write_count - 1;
  apply_write(w);
end;

-- PROPERTIES
invariant "a slot is valid or draining, never both"
  forall x : slot do !(fragments[x].valid & fragments[x].draining) endforall;

invariant "fragments of one record never overlap"
  forall x : slot do forall y : slot do
    x = y | !fragments[x].valid | !fragments[y].valid | fragments[x].number != fragments[y].number
    | fragments[x].last <= fragments[y].first | fragments[y].last <= fragments[x].first
  endforall endforall;

invariant "the expected sequence number never passes missing data"
  forall p : 0..STREAM - 1 do
    p >= larger(t_expected, t_contiguous) | hashed[p] | outcomes[record_of(p)] != OPEN
    | exists i : 0..LANE_DEPTH - 1 do
        i < lane_count & lane_queue[i].kind != CLEAR_MARK & lane_queue[i].first <= p & p < lane_queue[i].last
      endexists
  endforall;

invariant "a true candidate always has its request on the way or deferred"
  t_state != CANDIDATE | !is_header(t_candidate) | t_deferred
  | exists i : 0..RESYNC_DEPTH - 1 do
      i < resync_count & resync_queue[i].ours & resync_queue[i].candidate = t_candidate
    endexists
  | exists i : 0..HOST_DEPTH - 1 do i < host_count & host_list[i] = t_candidate endexists
  | exists i : 0..WRITE_DEPTH - 1 do
      i < write_count & writes[i].kind = CONFIRM & writes[i].sequence = t_candidate
    endexists;

liveness "every record ends with a verdict or a pass-through decision, and every queue drains"
  (forall r : record_index do outcomes[r] != OPEN endforall)
  & lane_count = 0 & notice_count = 0 & combine_count = 0 & write_count = 0 & host_count = 0
  & resync_count = 0;
