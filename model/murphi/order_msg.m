-- Ordering protocol messages

const
  STREAMS: 2;
  LINKS: 2;
  TAGS: 4;
  HOLD: 2;
  RELEASED: 1;
  READS: 1;
  IN_FLIGHT: 3;
  REQUESTS: 6;
  DOWNS: 2;

type
  Stream: scalarset(STREAMS);
  Link: scalarset(LINKS);
  Tag: 0..TAGS-1;
  Count: 0..TAGS;
  Rtag: 0..READS-1;
  HoldIndex: 0..HOLD-1;
  HoldCount: 0..HOLD;
  ReleasedIndex: 0..RELEASED-1;
  Kind: enum { WRITE, FLAG, READ };
  LinkState: enum { DISABLED, ACTIVE, DOWN, ABORTING };
  Wire: enum { IDLE, SENT };
  ReadState: enum { FREE, HELD, OUT };

  Fence: record
    valid: boolean;
    tag: array [Link] of Tag;
  end;

  TrackerEntry: record
    kind: Kind;
    stream: Stream;
  end;

  -- wire and read_wire are the link itself, not top state
  LinkSlice: record
    state: LinkState;
    retire: Tag;
    issue: Tag;
    done: array [Tag] of boolean;
    tracker: array [Tag] of TrackerEntry;
    wire: array [Tag] of Wire;
    read_busy: boolean;
    read_rtag: Rtag;
    read_wire: Wire;
  end;

  -- waits and lost are reference state for the checks
  HoldEntry: record
    kind: Kind;
    stream: Stream;
    rtag: Rtag;
    fence: Fence;
    passed: array [Link] of boolean;
    waits: array [Link] of array [Tag] of boolean;
    lost: boolean;
  end;

  ReleasedEntry: record
    valid: boolean;
    stream: Stream;
    link: Link;
    tag: Tag;
  end;

var
  link: array [Link] of LinkSlice;
  fence_table: array [Stream] of Fence;
  hold: array [HoldIndex] of HoldEntry;
  hold_count: HoldCount;
  released: array [ReleasedIndex] of ReleasedEntry;
  poison: array [Stream] of boolean;

  -- producer budget
  requests_left: 0..REQUESTS;
  downs_left: 0..DOWNS;

  -- reference state
  lost_data: array [Stream] of boolean;
  read_state: array [Rtag] of ReadState;

-- Window arithmetic

function in_flight(l: Link): Count;
begin
  return (link[l].issue + TAGS - link[l].retire) % TAGS;
end;

function offset(l: Link; t: Tag): Count;
begin
  return (t + TAGS - link[l].retire) % TAGS;
end;

function outstanding(l: Link; t: Tag): boolean;
begin
  return offset(l, t) < in_flight(l);
end;

function pending(l: Link; t: Tag): boolean;
begin
  if outstanding(l, t) then
    return !link[l].done[t];
  endif;
  return false;
end;

-- IN_FLIGHT caps the tags in flight over both links to keep the state count down
function has_free_tag(l: Link): boolean;
var total: 0..LINKS*TAGS;
begin
  total := 0;
  for m: Link do
    total := total + in_flight(m);
  endfor;
  return link[l].state = ACTIVE & in_flight(l) < TAGS - 1 & total < IN_FLIGHT;
end;

-- Fence compare of the scan engine

function fence_passed(l: Link; f: Tag): boolean;
var complete: boolean;
begin
  if offset(l, f) >= in_flight(l) then
    return true;
  endif;

  -- passed directly from the bitmap when every tag from R to F is complete
  complete := true;
  for t: Tag do
    if offset(l, t) <= offset(l, f) then
      if !link[l].done[t] then
        complete := false;
      endif;
    endif;
  endfor;
  return complete;
end;

-- Hold queue

function head_ready(): boolean;
begin
  if hold_count = 0 then
    return false;
  endif;
  for l: Link do
    if !hold[0].passed[l] then
      return false;
    endif;
  endfor;
  for j: ReleasedIndex do
    if released[j].valid then
      if released[j].stream = hold[0].stream then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function table_has_room(): boolean;
begin
  return exists j: ReleasedIndex do !released[j].valid endexists;
end;

procedure hold_push(k: Kind; s: Stream);
begin
  hold[hold_count].kind := k;
  hold[hold_count].stream := s;
  hold[hold_count].fence := fence_table[s];
  hold[hold_count].lost := lost_data[s];
  if !fence_table[s].valid then
    undefine hold[hold_count].fence.tag;
  endif;
  for l: Link do
    hold[hold_count].passed[l] := false;
    for t: Tag do
      hold[hold_count].waits[l][t] := false;
      if pending(l, t) then
        if link[l].tracker[t].kind = WRITE & link[l].tracker[t].stream = s then
          hold[hold_count].waits[l][t] := true;
        endif;
      endif;
    endfor;
  endfor;
  hold_count := hold_count + 1;
end;

procedure hold_pop();
begin
  for i: HoldIndex do
    if i + 1 < hold_count then
      hold[i] := hold[i + 1];
    endif;
  endfor;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

-- Check a request that leaves the hold queue

procedure check_release();
var s: Stream;
begin
  s := hold[0].stream;
  for l: Link do
    for t: Tag do
      assert !hold[0].waits[l][t] "request released before an earlier write of its stream completed";
    endfor;
  endfor;
  assert !hold[0].lost "request released after data of its stream was lost";

  for l: Link do
    for t: Tag do
      if pending(l, t) then
        if link[l].tracker[t].kind = FLAG & link[l].tracker[t].stream = s then
          error "request released before an earlier flag of its stream completed";
        endif;
      endif;
    endfor;
  endfor;
end;

-- Tag allocation (allocation and publication are one step here)

procedure allocate(l: Link; k: Kind; s: Stream);
var t: Tag;
begin
  t := link[l].issue;
  assert link[l].wire[t] = IDLE "tag still in use on the link";
  link[l].tracker[t].kind := k;
  link[l].tracker[t].stream := s;
  link[l].done[t] := false;
  link[l].wire[t] := SENT;
  link[l].issue := (t + 1) % TAGS;
end;

-- Retire and compare, done every cycle in the scan engine

procedure settle();
begin
  for l: Link do
    while link[l].retire != link[l].issue & link[l].done[link[l].retire] do
      undefine link[l].done[link[l].retire];
      undefine link[l].tracker[link[l].retire];
      link[l].retire := (link[l].retire + 1) % TAGS;
    endwhile;
  endfor;

  for i: HoldIndex do
    if i < hold_count then
      for l: Link do
        if !hold[i].passed[l] then
          if !hold[i].fence.valid then
            hold[i].passed[l] := true;
          elsif fence_passed(l, hold[i].fence.tag[l]) then
            for t: Tag do
              assert !hold[i].waits[l][t] "fence passed before an earlier write of its stream completed";
            endfor;
            hold[i].passed[l] := true;
            undefine hold[i].fence.tag[l];
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

startstate
begin
  for l: Link do
    link[l].state := DISABLED;
    link[l].retire := 0;
    link[l].issue := 0;
    for t: Tag do
      undefine link[l].done[t];
      undefine link[l].tracker[t];
      link[l].wire[t] := IDLE;
    endfor;
    link[l].read_busy := false;
    undefine link[l].read_rtag;
    link[l].read_wire := IDLE;
  endfor;

  for s: Stream do
    fence_table[s].valid := false;
    for l: Link do
      fence_table[s].tag[l] := 0;
    endfor;
    poison[s] := false;
    lost_data[s] := false;
  endfor;

  undefine hold;
  hold_count := 0;
  requests_left := REQUESTS;
  downs_left := DOWNS;
  for j: ReleasedIndex do
    released[j].valid := false;
    undefine released[j].stream;
    undefine released[j].link;
    undefine released[j].tag;
  endfor;
  for r: Rtag do
    read_state[r] := FREE;
  endfor;
end;

-- Producer and splitter

ruleset s: Stream; l: Link do
  rule "accept posted write"
    requests_left > 0 & has_free_tag(l)
  ==>
  begin
    requests_left := requests_left - 1;
    fence_table[s].valid := true;
    fence_table[s].tag[l] := link[l].issue;
    allocate(l, WRITE, s);
    settle();
  end;
endruleset;

ruleset s: Stream do
  rule "accept flag write"
    requests_left > 0 & hold_count < HOLD
  ==>
  begin
    requests_left := requests_left - 1;
    hold_push(FLAG, s);
    undefine hold[hold_count - 1].rtag;
    settle();
  end;
endruleset;

ruleset s: Stream; r: Rtag do
  rule "accept read"
    requests_left > 0 & hold_count < HOLD & read_state[r] = FREE
  ==>
  begin
    requests_left := requests_left - 1;
    hold_push(READ, s);
    hold[hold_count - 1].rtag := r;
    read_state[r] := HELD;
    settle();
  end;
endruleset;

-- Release

rule "drop poisoned flag"
  head_ready() & hold[0].kind = FLAG & poison[hold[0].stream]
==>
begin
  hold_pop();
  settle();
end;

rule "answer poisoned read"
  head_ready() & hold[0].kind = READ & poison[hold[0].stream]
==>
begin
  assert read_state[hold[0].rtag] = HELD "read answered twice";
  read_state[hold[0].rtag] := FREE;
  hold_pop();
  settle();
end;

ruleset l: Link; j: ReleasedIndex do
  rule "release flag"
    head_ready() & hold[0].kind = FLAG & !poison[hold[0].stream] &
    !released[j].valid & has_free_tag(l)
  ==>
  begin
    check_release();
    released[j].valid := true;
    released[j].stream := hold[0].stream;
    released[j].link := l;
    released[j].tag := link[l].issue;
    allocate(l, FLAG, hold[0].stream);
    hold_pop();
    settle();
  end;
endruleset;

ruleset l: Link do
  rule "release read"
    head_ready() & hold[0].kind = READ & !poison[hold[0].stream] &
    link[l].state = ACTIVE & !link[l].read_busy
  ==>
  begin
    check_release();
    assert read_state[hold[0].rtag] = HELD "read released twice";
    read_state[hold[0].rtag] := OUT;
    link[l].read_busy := true;
    link[l].read_rtag := hold[0].rtag;
    link[l].read_wire := SENT;
    hold_pop();
    settle();
  end;
endruleset;

-- Far end and completions

ruleset l: Link; t: Tag do
  rule "accept write completion"
    link[l].wire[t] = SENT
  ==>
  begin
    if !pending(l, t) then
      error "completion that the scan engine does not expect";
    endif;
    link[l].done[t] := true;
    link[l].wire[t] := IDLE;

    -- free the released-flag entry of this tag
    for j: ReleasedIndex do
      if released[j].valid then
        if released[j].link = l & released[j].tag = t then
          released[j].valid := false;
          undefine released[j].stream;
          undefine released[j].link;
          undefine released[j].tag;
        endif;
      endif;
    endfor;

    for i: HoldIndex do
      if i < hold_count then
        hold[i].waits[l][t] := false;
      endif;
    endfor;
    settle();
  end;
endruleset;

ruleset l: Link do
  rule "accept read completion"
    link[l].read_wire = SENT
  ==>
  begin
    if !link[l].read_busy then
      error "read completion that matches no outstanding read";
    endif;
    assert read_state[link[l].read_rtag] = OUT "read answered twice";
    read_state[link[l].read_rtag] := FREE;
    link[l].read_busy := false;
    undefine link[l].read_rtag;
    link[l].read_wire := IDLE;
    settle();
  end;
endruleset;

-- Link state and abort

ruleset l: Link do
  rule "software enables link"
    link[l].state = DISABLED
  ==>
  begin
    link[l].state := ACTIVE;
    settle();
  end;

  rule "link goes down"
    downs_left > 0 & link[l].state = ACTIVE
  ==>
  begin
    downs_left := downs_left - 1;
    link[l].state := DOWN;
    settle();
  end;

  -- The tracker walk over [R, I) is one step here. Completions can still arrive before the retire.
  rule "software aborts link"
    link[l].state = DOWN &
    !exists m: Link do link[m].state = ABORTING endexists
  ==>
  begin
    for t: Tag do
      if pending(l, t) then
        poison[link[l].tracker[t].stream] := true;
      endif;
    endfor;
    link[l].state := ABORTING;
    settle();
  end;

  rule "abort retires the link"
    link[l].state = ABORTING
  ==>
  var s: Stream;
  begin
    -- record what the abort loses
    for t: Tag do
      if pending(l, t) then
        s := link[l].tracker[t].stream;
        lost_data[s] := true;
        for i: HoldIndex do
          if i < hold_count then
            if link[l].tracker[t].kind = FLAG & hold[i].stream = s then
              hold[i].lost := true;
            endif;
            if hold[i].waits[l][t] then
              hold[i].waits[l][t] := false;
              hold[i].lost := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    for t: Tag do
      undefine link[l].done[t];
      undefine link[l].tracker[t];
      link[l].wire[t] := IDLE;
    endfor;
    link[l].retire := link[l].issue;

    -- answer the outstanding read with status 2
    if link[l].read_busy then
      assert read_state[link[l].read_rtag] = OUT "aborted read not outstanding";
      read_state[link[l].read_rtag] := FREE;
      link[l].read_busy := false;
      undefine link[l].read_rtag;
    endif;
    link[l].read_wire := IDLE;

    for j: ReleasedIndex do
      if released[j].valid then
        if released[j].link = l then
          released[j].valid := false;
          undefine released[j].stream;
          undefine released[j].link;
          undefine released[j].tag;
        endif;
      endif;
    endfor;

    link[l].state := DISABLED;
    settle();
  end;
endruleset;

-- Poison clear by software

-- Software clears the marks only after the aborted data has been written again and no request of a
-- poisoned stream is still held. The hardware ignores the write while an abort runs.
rule "software clears poison marks"
  (exists s: Stream do poison[s] endexists) &
  !(exists l: Link do link[l].state = ABORTING endexists) &
  !(exists i: HoldIndex do i < hold_count & poison[hold[i].stream] endexists)
==>
begin
  for s: Stream do
    poison[s] := false;
    lost_data[s] := false;
  endfor;
  settle();
end;

-- End of the producer budget

function drained(): boolean;
begin
  return hold_count = 0 &
         forall l: Link do link[l].retire = link[l].issue & !link[l].read_busy endforall;
end;

-- A drained bridge with nothing left to send is the end of a run, not a deadlock.
rule "producer finished"
  requests_left = 0 & drained()
==>
begin
end;

-- Checks

invariant "data loss without a poison mark"
  forall s: Stream do lost_data[s] -> poison[s] endforall;

invariant "held request after lost data without a poison mark"
  forall i: HoldIndex do i < hold_count -> (hold[i].lost -> poison[hold[i].stream]) endforall;

invariant "held read not marked held"
  forall i: HoldIndex do
    (i < hold_count & hold[i].kind = READ) -> read_state[hold[i].rtag] = HELD
  endforall;


-- Coverage

cover "fence of an earlier lap waits on another stream"
  exists i: HoldIndex do exists l: Link do
    i < hold_count & hold[i].fence.valid & !hold[i].passed[l] &
    pending(l, hold[i].fence.tag[l]) &
    link[l].tracker[hold[i].fence.tag[l]].stream != hold[i].stream
  endexists endexists;

cover "poisoned flag dropped"
  exists i: HoldIndex do i < hold_count & hold[i].lost & hold[i].kind = FLAG endexists;

cover "tag window full"
  exists l: Link do in_flight(l) = TAGS - 1 endexists;
