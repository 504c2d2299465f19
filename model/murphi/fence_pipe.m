-- Fence pipeline, cycle by cycle

const
  STREAMS: 3;
  BANKS: 2;
  LINKS: 2;
  TAGS: 4;
  HOLD: 2;
  RELEASED: 2;
  TRANSFERS: 4;

type
  Stream: 0..STREAMS-1;
  Bank: 0..BANKS-1;
  Link: 0..LINKS-1;
  Tag: 0..TAGS-1;
  Count: 0..TAGS;
  HoldIndex: 0..HOLD-1;
  HoldCount: 0..HOLD;
  ReleasedIndex: 0..RELEASED-1;
  Kind: enum { WRITE, DATA, FLAG };
  Input: enum { NO_INPUT, WRITE_ONE, WRITE_TWO, FLAG_IN, DATA_IN };
  TagState: enum { FREE, ALLOCATED, ISSUED, COMPLETED };

  Word: record
    valid: boolean;
    tag: array [Link] of Tag;
  end;

  -- more: a posted write whose second beat follows
  Stage: record
    full: boolean;
    kind: Kind;
    stream: Stream;
    more: boolean;
    link: Link;
    tag: Tag;
    word: Word;
  end;

  Buffer: record
    valid: boolean;
    stream: Stream;
    word: Word;
  end;

  Lane: record
    full: boolean;
    entry: ReleasedIndex;
    stream: Stream;
    link: Link;
    tag: Tag;
  end;

  Scan: record
    retire: Tag;
    issue: Tag;
    alloc: Tag;
    bitmap: array [Tag] of boolean;
  end;

  -- waits is reference state
  HoldEntry: record
    stream: Stream;
    fence: Word;
    passed: array [Link] of boolean;
    waits: array [Link] of array [Tag] of boolean;
  end;

  ReleasedEntry: record
    valid: boolean;
    stream: Stream;
    link: Link;
    tag: Tag;
  end;

  TagRecord: record
    state: TagState;
    flag: boolean;
    stream: Stream;
  end;

var
  -- fabric lane: skid entry, stages 1 to 4
  skid: Stage;
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  stage4: Stage;
  open_link: Link;

  -- release lane: stages 2 to 4
  release2: Lane;
  release3: Lane;
  release4: Lane;

  sram: array [Stream] of Word;
  buffer: array [Bank] of Buffer;
  scan: array [Link] of Scan;
  hold: array [HoldIndex] of HoldEntry;
  hold_count: HoldCount;
  released: array [ReleasedIndex] of ReleasedEntry;

  -- producer and reference state
  transfers_left: 0..TRANSFERS;
  expect_data: boolean;
  data_stream: Stream;
  reference: array [Stream] of Word;
  tags: array [Link] of array [Tag] of TagRecord;
  finish_toggle: boolean;

-- Helpers

function bank_of(s: Stream): Bank;
begin
  return s % BANKS;
end;

function window(l: Link): Count;
begin
  return (scan[l].issue + TAGS - scan[l].retire) % TAGS;
end;

function offset(l: Link; t: Tag): Count;
begin
  return (t + TAGS - scan[l].retire) % TAGS;
end;

function has_free_tag(l: Link): boolean;
begin
  return (scan[l].alloc + TAGS - scan[l].retire) % TAGS < TAGS - 1;
end;

function reads_fence(st: Stage): boolean;
begin
  if !st.full then
    return false;
  endif;
  return st.kind = WRITE | st.kind = FLAG;
end;

function writes_back(st: Stage): boolean;
begin
  if !st.full then
    return false;
  endif;
  return st.kind = WRITE;
end;

function same_word(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  for l: Link do
    if a.tag[l] != b.tag[l] then
      return false;
    endif;
  endfor;
  return true;
end;

function fence_passed(l: Link; f: Tag): boolean;
var complete: boolean;
begin
  if offset(l, f) >= window(l) then
    return true;
  endif;

  -- passed directly from the bitmap when every tag from R to F is complete
  complete := true;
  for t: Tag do
    if offset(l, t) <= offset(l, f) then
      if !scan[l].bitmap[t] then
        complete := false;
      endif;
    endif;
  endfor;
  return complete;
end;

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
  return exists j: ReleasedIndex do !released[j].valid endexists;
end;

function open_flag(s: Stream): boolean;
begin
  for l: Link do
    for t: Tag do
      if tags[l][t].state = ALLOCATED | tags[l][t].state = ISSUED then
        if tags[l][t].flag & tags[l][t].stream = s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  if release2.full then
    if release2.stream = s then
      return true;
    endif;
  endif;
  return false;
end;

-- The write takes any link that has a free tag and is not the release's. With no such link it
-- waits, and the choice is fixed to link 0 so that no two rule instances do the same.
function write_choice_ok(write_link: Link; release_link: Link): boolean;
var any: boolean;
begin
  if !stage2.full then
    return write_link = 0;
  endif;
  if stage2.kind != WRITE then
    return write_link = 0;
  endif;
  any := false;
  for l: Link do
    if has_free_tag(l) & !(release2.full & has_free_tag(release_link) & release_link = l) then
      any := true;
    endif;
  endfor;
  if !any then
    return write_link = 0;
  endif;
  return has_free_tag(write_link) & !(release2.full & has_free_tag(release_link) & release_link = write_link);
end;

procedure clear_stage(var st: Stage);
begin
  undefine st;
  st.full := false;
end;

procedure clear_lane(var lane: Lane);
begin
  undefine lane;
  lane.full := false;
end;

procedure allocate(l: Link; flag: boolean; s: Stream);
var t: Tag;
begin
  t := scan[l].alloc;
  assert tags[l][t].state = FREE "tag allocated twice on one link";
  tags[l][t].state := ALLOCATED;
  tags[l][t].flag := flag;
  tags[l][t].stream := s;
  scan[l].alloc := (t + 1) % TAGS;
end;

procedure publish(l: Link; t: Tag);
begin
  assert t = scan[l].issue "tag published out of allocation order";
  assert tags[l][t].state = ALLOCATED "tag published that was not allocated";
  tags[l][t].state := ISSUED;
  scan[l].bitmap[t] := false;
  scan[l].issue := (t + 1) % TAGS;
end;

-- The second start state is part way through a later lap, with fence words left from the
-- earlier one, so that stale fences and pointer wrap are reached within the transfer budget.
ruleset later_lap: boolean do
startstate
begin
  clear_stage(skid);
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_stage(stage4);
  undefine open_link;
  clear_lane(release2);
  clear_lane(release3);
  clear_lane(release4);

  for s: Stream do
    sram[s].valid := false;
    for l: Link do
      sram[s].tag[l] := 0;
    endfor;
    reference[s] := sram[s];
  endfor;
  for b: Bank do
    undefine buffer[b];
    buffer[b].valid := false;
  endfor;

  -- Set every bit as if an earlier lap had completed, which is the case the publish clamp is for.
  for l: Link do
    scan[l].retire := 0;
    scan[l].issue := 0;
    scan[l].alloc := 0;
    for t: Tag do
      scan[l].bitmap[t] := true;
      undefine tags[l][t];
      tags[l][t].state := FREE;
    endfor;
  endfor;

  undefine hold;
  hold_count := 0;
  for j: ReleasedIndex do
    undefine released[j];
    released[j].valid := false;
  endfor;

  transfers_left := TRANSFERS;
  expect_data := false;
  undefine data_stream;
  finish_toggle := false;

  if later_lap then
    scan[0].retire := 2;
    scan[0].issue := 2;
    scan[0].alloc := 2;
    scan[1].retire := 3;
    scan[1].issue := 3;
    scan[1].alloc := 3;
    sram[0].valid := true;
    sram[0].tag[0] := 3;
    sram[0].tag[1] := 2;
    sram[1].valid := true;
    sram[1].tag[0] := 1;
    sram[1].tag[1] := 3;
    for s: Stream do
      reference[s] := sram[s];
    endfor;
  endif;
end;
endruleset;

-- One core cycle

ruleset input: Input; in_stream: Stream; cpl: 0..LINKS*TAGS; write_link: Link; release_link: Link do
  rule "core cycle"
    -- accept a fabric transfer
    (input = NO_INPUT | (transfers_left > 0 & !skid.full)) &
    (input = DATA_IN -> expect_data) &
    (input = WRITE_TWO -> transfers_left > 1) &
    ((input = WRITE_ONE | input = WRITE_TWO | input = FLAG_IN) -> !expect_data) &
    ((input = NO_INPUT | input = DATA_IN) -> in_stream = 0) &

    -- complete an issued tag
    (cpl = 0 | tags[(cpl - 1) / TAGS][(cpl - 1) % TAGS].state = ISSUED) &

    -- pick links, 0 when unused
    ((release2.full & (has_free_tag(0) | has_free_tag(1))) ->
       has_free_tag(release_link)) &
    (!(release2.full & (has_free_tag(0) | has_free_tag(1))) -> release_link = 0) &
    write_choice_ok(write_link, release_link)
  ==>
  var
    release_moves: boolean;
    release_taken: boolean;
    taken_link: Link;
    write_ok: boolean;
    wb_hold: boolean;
    stage2_moves: boolean;
    flag_room: boolean;
    pop: boolean;
    push: boolean;
    next_stage1: Stage;
    next_stage2: Stage;
    next_stage3: Stage;
    next_stage4: Stage;
    next_skid: Stage;
    incoming: Stage;
    effective: Word;
    new_retire: array [Link] of Tag;
    new_passed: array [HoldIndex] of array [Link] of boolean;
    rd_bank: Bank;
    wb_bank: Bank;
    run: boolean;
    hs: Stream;
    entry: HoldEntry;
    cl: Link;
    ct: Tag;
    free_entry: ReleasedIndex;
  begin
    -- form the incoming transfer
    clear_stage(incoming);
    if input != NO_INPUT then
      incoming.full := true;
      incoming.more := false;
      if input = DATA_IN then
        incoming.kind := DATA;
        incoming.stream := data_stream;
      elsif input = FLAG_IN then
        incoming.kind := FLAG;
        incoming.stream := in_stream;
      else
        incoming.kind := WRITE;
        incoming.stream := in_stream;
        incoming.more := input = WRITE_TWO;
      endif;
    endif;

    -- retire on the old bitmap, clamped to the published pointer
    for l: Link do
      new_retire[l] := scan[l].retire;
      run := true;
      for k: 0..TAGS-2 do
        if run & (new_retire[l] != scan[l].issue) then
          if scan[l].bitmap[new_retire[l]] then
            assert tags[l][new_retire[l]].state = COMPLETED "tag retired before its completion";
            new_retire[l] := (new_retire[l] + 1) % TAGS;
          else
            run := false;
          endif;
        endif;
      endfor;
    endfor;

    -- compare fences on the old pointers
    for i: HoldIndex do
      for l: Link do
        new_passed[i][l] := false;
        if i < hold_count then
          new_passed[i][l] := hold[i].passed[l];
          if !hold[i].passed[l] then
            if !hold[i].fence.valid then
              new_passed[i][l] := true;
            elsif fence_passed(l, hold[i].fence.tag[l]) then
              new_passed[i][l] := true;
            endif;
            if new_passed[i][l] then
              for t: Tag do
                assert !hold[i].waits[l][t] "fence passed before an earlier write of its stream completed";
              endfor;
            endif;
          endif;
        endif;
      endfor;
    endfor;

    -- allocate the release first
    release_moves := false;
    release_taken := false;
    taken_link := 0;
    if release2.full & has_free_tag(release_link) then
      release_moves := true;
      release_taken := true;
      taken_link := release_link;
    endif;

    -- decide the release
    pop := head_ready() & (!release2.full | release_moves);
    if pop then
      hs := hold[0].stream;
      for l: Link do
        for t: Tag do
          assert !hold[0].waits[l][t] "flag released before an earlier write of its stream completed";
        endfor;
      endfor;
      assert !open_flag(hs) "flag released before an earlier flag of its stream completed";
    endif;

    -- decide whether stage 2 moves
    wb_hold := false;
    if reads_fence(stage2) & writes_back(stage4) then
      if bank_of(stage2.stream) = bank_of(stage4.stream) then
        if buffer[bank_of(stage4.stream)].valid then
          if buffer[bank_of(stage4.stream)].stream != stage4.stream then
            wb_hold := true;
          endif;
        endif;
      endif;
    endif;

    write_ok := true;
    if stage2.full & stage2.kind = WRITE then
      write_ok := has_free_tag(write_link) & !(release_taken & taken_link = write_link);
    endif;

    -- Stage 3 cannot stall, so a flag waits in stage 2 until the hold queue has room for it
    -- and for a flag already in stage 3.
    flag_room := true;
    if stage2.full & stage2.kind = FLAG then
      flag_room := hold_count + (stage3.full & stage3.kind = FLAG ? 1 : 0) < HOLD;
    endif;

    stage2_moves := stage2.full & !wb_hold & write_ok & flag_room;

    -- forward the youngest same-stream word of stage 4, the buffer and the SRAM data
    push := false;
    clear_stage(next_stage4);
    if stage3.full then
      if stage3.kind != FLAG then
        next_stage4 := stage3;
      endif;
      if stage3.kind != DATA then
        effective := stage3.word;
        if buffer[bank_of(stage3.stream)].valid then
          if buffer[bank_of(stage3.stream)].stream = stage3.stream then
            effective := buffer[bank_of(stage3.stream)].word;
          endif;
        endif;
        if writes_back(stage4) then
          if stage4.stream = stage3.stream then
            effective := stage4.word;
          endif;
        endif;

        if stage3.kind = WRITE then
          next_stage4.word := effective;
          next_stage4.word.valid := true;
          next_stage4.word.tag[stage3.link] := stage3.tag;
        else
          assert same_word(effective, reference[stage3.stream]) "flag took a fence that is not the last issued tags of its stream";
          push := true;
          entry.stream := stage3.stream;
          entry.fence := effective;
          for l: Link do
            entry.passed[l] := false;
            for t: Tag do
              entry.waits[l][t] := false;
              if tags[l][t].state = ALLOCATED | tags[l][t].state = ISSUED then
                if !tags[l][t].flag & tags[l][t].stream = stage3.stream then
                  entry.waits[l][t] := true;
                endif;
              endif;
            endfor;
          endfor;
        endif;
      endif;
    endif;

    -- publish at stage 4
    if writes_back(stage4) then
      if release4.full then
        assert release4.link != stage4.link "release and write header on one link in one cycle";
      endif;
      publish(stage4.link, stage4.tag);
    endif;
    if release4.full then
      publish(release4.link, release4.tag);
    endif;

    -- The SRAM port takes one access per cycle. Without a read, the buffered word goes to the SRAM
    -- and a new write-back takes the buffer, so the buffer always holds the newest word of its stream.
    for b: Bank do
      if stage2_moves & reads_fence(stage2) & bank_of(stage2.stream) = b then
        if writes_back(stage4) & bank_of(stage4.stream) = b then
          assert !buffer[b].valid | buffer[b].stream = stage4.stream "write-back buffer overwritten";
          buffer[b].valid := true;
          buffer[b].stream := stage4.stream;
          buffer[b].word := stage4.word;
        endif;
      else
        if writes_back(stage4) & bank_of(stage4.stream) = b then
          if buffer[b].valid then
            sram[buffer[b].stream] := buffer[b].word;
            buffer[b].stream := stage4.stream;
            buffer[b].word := stage4.word;
          else
            sram[stage4.stream] := stage4.word;
          endif;
        elsif buffer[b].valid then
          sram[buffer[b].stream] := buffer[b].word;
          undefine buffer[b];
          buffer[b].valid := false;
        endif;
      endif;
    endfor;

    -- allocate and read the fence in stage 2
    clear_stage(next_stage3);
    if stage2_moves then
      next_stage3 := stage2;
      if stage2.kind = WRITE then
        next_stage3.link := write_link;
        next_stage3.tag := scan[write_link].alloc;
        allocate(write_link, false, stage2.stream);
        reference[stage2.stream].valid := true;
        reference[stage2.stream].tag[write_link] := next_stage3.tag;
        if stage2.more then
          open_link := write_link;
        endif;
      elsif stage2.kind = DATA then
        next_stage3.link := open_link;
        undefine open_link;
      endif;
      if stage2.kind != DATA then
        next_stage3.word := sram[stage2.stream];
      endif;
    endif;

    -- advance the release lane
    release4 := release3;
    clear_lane(release3);
    if release_moves then
      release3.full := true;
      release3.stream := release2.stream;
      release3.link := taken_link;
      release3.tag := scan[taken_link].alloc;
      allocate(taken_link, true, release2.stream);
      released[release2.entry].link := taken_link;
      released[release2.entry].tag := release3.tag;
      clear_lane(release2);
    endif;

    -- advance stages 1 and 2 and the skid entry
    if stage2_moves | !stage2.full then
      next_stage2 := stage1;
      if skid.full then
        next_stage1 := skid;
      else
        next_stage1 := incoming;
      endif;
      clear_stage(next_skid);
    else
      next_stage2 := stage2;
      if stage1.full then
        next_stage1 := stage1;
        next_skid := incoming;
      else
        next_stage1 := incoming;
        clear_stage(next_skid);
      endif;
    endif;
    skid := next_skid;
    stage1 := next_stage1;
    stage2 := next_stage2;
    stage3 := next_stage3;
    stage4 := next_stage4;

    -- count the producer budget
    if input != NO_INPUT then
      transfers_left := transfers_left - 1;
      if input = WRITE_TWO then
        expect_data := true;
        data_stream := in_stream;
      elsif input = DATA_IN then
        expect_data := false;
        undefine data_stream;
      endif;
    endif;

    -- update the hold queue and released-flag table
    for i: HoldIndex do
      if i < hold_count then
        for l: Link do
          hold[i].passed[l] := new_passed[i][l];
          if new_passed[i][l] then
            undefine hold[i].fence.tag[l];
          endif;
        endfor;
      endif;
    endfor;
    if pop then
      for i: HoldIndex do
        if i + 1 < hold_count then
          hold[i] := hold[i + 1];
        endif;
      endfor;
      hold_count := hold_count - 1;
      undefine hold[hold_count];
      free_entry := 0;
      for j: ReleasedIndex do
        if !released[j].valid then
          free_entry := j;
        endif;
      endfor;
      release2.full := true;
      release2.entry := free_entry;
      release2.stream := hs;
      released[free_entry].valid := true;
      released[free_entry].stream := hs;
    endif;
    if push then
      assert hold_count < HOLD "hold queue overflow";
      hold[hold_count] := entry;
      if !entry.fence.valid then
        undefine hold[hold_count].fence.tag;
      endif;
      hold_count := hold_count + 1;
    endif;

    -- retire and accept the completion
    for l: Link do
      while scan[l].retire != new_retire[l] do
        tags[l][scan[l].retire].state := FREE;
        undefine tags[l][scan[l].retire].flag;
        undefine tags[l][scan[l].retire].stream;
        scan[l].retire := (scan[l].retire + 1) % TAGS;
      endwhile;
    endfor;
    if cpl > 0 then
      cl := (cpl - 1) / TAGS;
      ct := (cpl - 1) % TAGS;
      if (ct + TAGS - scan[cl].retire) % TAGS >= window(cl) | scan[cl].bitmap[ct] then
        error "completion that the scan engine does not expect";
      endif;
      scan[cl].bitmap[ct] := true;
      tags[cl][ct].state := COMPLETED;
      for j: ReleasedIndex do
        if released[j].valid then
          if !isundefined(released[j].link) then
            if released[j].link = cl & released[j].tag = ct then
              undefine released[j];
              released[j].valid := false;
            endif;
          endif;
        endif;
      endfor;
      for i: HoldIndex do
        if i < hold_count then
          hold[i].waits[cl][ct] := false;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- End of the run

function drained(): boolean;
begin
  return !skid.full & !stage1.full & !stage2.full & !stage3.full & !stage4.full &
         !release2.full & !release3.full & !release4.full & hold_count = 0 &
         forall l: Link do scan[l].retire = scan[l].alloc endforall;
end;

-- A finished run alternates between two states, so that the stutter check reports only real stalls.
rule "producer finished"
  transfers_left = 0 & !expect_data & drained()
==>
begin
  finish_toggle := !finish_toggle;
end;

-- Coverage

cover "stages 1 and 2 held by the write-back buffer"
  reads_fence(stage2) & writes_back(stage4) &
  bank_of(stage2.stream) = bank_of(stage4.stream) &
  buffer[bank_of(stage4.stream)].valid & buffer[bank_of(stage4.stream)].stream != stage4.stream;

cover "write-back buffer replaced by the same stream"
  reads_fence(stage2) & writes_back(stage4) &
  bank_of(stage2.stream) = bank_of(stage4.stream) &
  buffer[bank_of(stage4.stream)].valid & buffer[bank_of(stage4.stream)].stream = stage4.stream;

cover "releases on consecutive cycles"
  release2.full & release3.full;

cover "release beside a write header"
  release4.full & writes_back(stage4);

cover "release beside a data beat on its link"
  release4.full & stage4.full & stage4.kind = DATA & stage4.link = release4.link;

cover "flag waits on a fence of an earlier lap"
  exists i: HoldIndex do exists l: Link do
    i < hold_count & hold[i].fence.valid & !hold[i].passed[l] &
    forall t: Tag do !hold[i].waits[l][t] endforall
  endexists endexists;

cover "stale bit beside a published tag"
  exists l: Link do
    scan[l].alloc != scan[l].issue & scan[l].bitmap[scan[l].issue]
  endexists;

-- Write-back buffer and SRAM hold every update

invariant "fence update lost"
  forall s: Stream do
    (!(writes_back(stage3) & stage3.stream = s) & !(writes_back(stage4) & stage4.stream = s)) ->
      ((buffer[bank_of(s)].valid & buffer[bank_of(s)].stream = s) ?
         same_word(buffer[bank_of(s)].word, reference[s]) :
         same_word(sram[s], reference[s]))
  endforall;

invariant "retire passed the issue pointer"
  forall l: Link do
    (scan[l].issue + TAGS - scan[l].retire) % TAGS <= (scan[l].alloc + TAGS - scan[l].retire) % TAGS
  endforall;
