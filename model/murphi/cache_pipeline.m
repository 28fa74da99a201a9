-- State cache lookup pipeline model

const
  LANES: 2;
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  PREFETCH: LANES;
  NONE: LINES;

  -- design rules, each can be turned off to see its check fail
  NEW_LOOKUP_TAKEN: true;
  ALLOCATION_WAITS_FOR_LOOKUP: true;
  REPLAY_CHECKS_ROOM: true;
  PREVIOUS_ALLOCATION_COMPARE: true;
  SLOT_COUNTS_TAG_STAGE: true;
  DONE_IN_COMPLETION_CYCLE: true;
  FILL_WAITS_TAG_WRITE: true;
  TAG_WRITE_IN_REFUSED_SLOT: true;

type
  lane_t: 0..LANES-1;
  requester_t: 0..LANES;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  line_input_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  entry_input_t: 0..ENTRIES;
  slot_t: 0..LANES-1;

  -- LANE_ASK is a new request (lookup_valid), LANE_REPLAY a lookup that the cache holds
  lane_state_t: enum { LANE_IDLE, LANE_ASK, LANE_TAG, LANE_REPLAY, LANE_WAIT, LANE_OWN };

  lane_rec: record
    state: lane_state_t;
    line: line_t;
    way: way_t;
    entry: entry_t;
    done: boolean;
    present: boolean;
    wait_cycles: 0..LANES;
  end;

  entry_rec: record
    active: boolean;
    line: line_t;
    way: way_t;
    tag_written: boolean;
  end;

  tag_stage_rec: record
    valid: boolean;
    requester: requester_t;
    replay: boolean;
    line: line_t;
    tag_read: array [way_t] of line_t;
    match: boolean;
    match_entry: entry_t;
  end;

  allocation_rec: record
    valid: boolean;
    line: line_t;
    entry: entry_t;
  end;

var
  lane: array [lane_t] of lane_rec;
  pf_valid: boolean;
  pf_line: line_t;
  slot: slot_t;
  tag_sram: array [way_t] of line_t;
  valid: array [way_t] of boolean;
  lru: way_t;
  entry: array [entry_t] of entry_rec;
  tag_stage: tag_stage_rec;
  last_allocation: allocation_rec;

-- helpers on the registered state

function pinned(w: way_t): boolean;
begin
  for k: lane_t do
    if (lane[k].state = LANE_WAIT | lane[k].state = LANE_OWN) & lane[k].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function filling(w: way_t): boolean;
begin
  for e: entry_t do
    if entry[e].active & entry[e].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function usable(w: way_t): boolean;
begin
  return !pinned(w) & !filling(w);
end;

function usable_count(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if usable(w) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].active then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a replay or prefetch is taken only if the set keeps a usable way and the table a free entry
function can_take(): boolean;
var need: 0..2;
begin
  need := 1;
  if SLOT_COUNTS_TAG_STAGE & tag_stage.valid then
    need := 2;
  endif;
  return usable_count() >= need & free_count() >= need;
end;

-- a new lane request names the set (the model has one set)
function lookup_asks(): boolean;
begin
  for k: lane_t do
    if lane[k].state = LANE_ASK then
      return true;
    endif;
  endfor;
  return false;
end;

function replay_held(): boolean;
begin
  for k: lane_t do
    if lane[k].state = LANE_REPLAY then
      return true;
    endif;
  endfor;
  return false;
end;

function present(l: line_t): boolean;
begin
  for w: way_t do
    if valid[w] & !isundefined(tag_sram[w]) then
      if tag_sram[w] = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function line_busy(l: line_t; k: requester_t): boolean;
begin
  for j: lane_t do
    if j != k & lane[j].state != LANE_IDLE then
      if lane[j].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- one clock cycle, computed from the registered state and then committed

procedure cycle(lane_in: array [lane_t] of line_input_t; pf_in: line_input_t; fill_in: entry_input_t);
var
  owner: lane_t;
  owner_new: boolean;
  owner_replay: boolean;
  room: boolean;
  take_lane: boolean;
  take_pf: boolean;
  tag_write: boolean;
  tag_write_entry: entry_t;
  next_stage: tag_stage_rec;
  next_allocation: allocation_rec;
  hit: boolean;
  hit_way: way_t;
  joined: boolean;
  join_entry: entry_t;
  join_way: way_t;
  victim: way_t;
  e: entry_t;
  r: requester_t;
  found: boolean;
  done_now: array [lane_t] of boolean;
  new_done: array [lane_t] of boolean;
begin
  owner := slot;
  for k: lane_t do
    done_now[k] := lane[k].done;
    new_done[k] := false;
  endfor;

  -- slot cycle
  owner_new := lane[owner].state = LANE_ASK;
  owner_replay := lane[owner].state = LANE_REPLAY;
  take_lane := (owner_new & (NEW_LOOKUP_TAKEN | can_take())) |
               (owner_replay & (!REPLAY_CHECKS_ROOM | can_take()));
  take_pf := false;
  tag_write := false;
  if !take_lane & (TAG_WRITE_IN_REFUSED_SLOT | !(owner_new | owner_replay)) then
    for i: entry_t do
      if !tag_write & entry[i].active & !entry[i].tag_written then
        tag_write := true;
        tag_write_entry := i;
      endif;
    endfor;
  endif;
  if !take_lane & !tag_write & !owner_new & !owner_replay & pf_valid & can_take() &
     !replay_held() & !lookup_asks() then
    take_pf := true;
  endif;

  next_stage.valid := take_lane | take_pf;
  undefine next_stage.requester;
  undefine next_stage.replay;
  undefine next_stage.line;
  undefine next_stage.tag_read;
  next_stage.match := false;
  undefine next_stage.match_entry;
  if take_lane | take_pf then
    if take_lane then
      next_stage.requester := owner;
      next_stage.replay := owner_replay;
      next_stage.line := lane[owner].line;
    else
      next_stage.requester := PREFETCH;
      next_stage.replay := false;
      next_stage.line := pf_line;
    endif;
    for w: way_t do
      if !isundefined(tag_sram[w]) then
        next_stage.tag_read[w] := tag_sram[w];
      endif;
    endfor;
    for i: entry_t do
      if entry[i].active then
        if entry[i].line = next_stage.line then
          next_stage.match := true;
          next_stage.match_entry := i;
        endif;
      endif;
    endfor;
  endif;

  -- tag cycle: compare
  next_allocation.valid := false;
  undefine next_allocation.line;
  undefine next_allocation.entry;
  hit := false;
  joined := false;
  found := false;
  room := false;
  if tag_stage.valid then
    r := tag_stage.requester;
    for w: way_t do
      if valid[w] & !isundefined(tag_stage.tag_read[w]) then
        if tag_stage.tag_read[w] = tag_stage.line then
          assert !hit "line held in both ways";
          hit := true;
          hit_way := w;
        endif;
      endif;
    endfor;
    if !hit then
      if tag_stage.match then
        joined := true;
        join_entry := tag_stage.match_entry;
        assert entry[join_entry].active & entry[join_entry].line = tag_stage.line "matched entry changed before the tag cycle";
      elsif PREVIOUS_ALLOCATION_COMPARE & last_allocation.valid then
        if last_allocation.line = tag_stage.line then
          joined := true;
          join_entry := last_allocation.entry;
        endif;
      endif;
    endif;
    if r != PREFETCH then
      if !tag_stage.replay & lane[r].present then
        assert hit "a line present at the request misses";
      endif;
    endif;
    if !hit & !joined then
      for i: entry_t do
        if !found & !entry[i].active then
          found := true;
          e := i;
        endif;
      endfor;
      room := found & usable_count() >= 1 & !(ALLOCATION_WAITS_FOR_LOOKUP & lookup_asks());
      if r = PREFETCH then
        assert room | lookup_asks() "prefetch taken without room";
      endif;
      if room then
        if !valid[lru] & usable(lru) then
          victim := lru;
        elsif !valid[1 - lru] & usable(1 - lru) then
          victim := 1 - lru;
        elsif usable(lru) then
          victim := lru;
        else
          victim := 1 - lru;
        endif;
        assert usable(victim) "victim pinned or in fill";
        for i: entry_t do
          if entry[i].active then
            assert entry[i].line != tag_stage.line "line allocated twice";
          endif;
        endfor;
      endif;
    endif;
  endif;

  if joined then
    join_way := entry[join_entry].way;
  endif;

  -- tag write
  if tag_write then
    tag_sram[entry[tag_write_entry].way] := entry[tag_write_entry].line;
    entry[tag_write_entry].tag_written := true;
  endif;

  -- fill completion
  if fill_in != ENTRIES then
    valid[entry[fill_in].way] := true;
    for k: lane_t do
      if lane[k].state = LANE_WAIT & lane[k].entry = fill_in then
        new_done[k] := true;
      endif;
    endfor;
    entry[fill_in].active := false;
    undefine entry[fill_in].line;
    undefine entry[fill_in].way;
    undefine entry[fill_in].tag_written;
  endif;

  -- tag cycle: pin, join or allocate
  if tag_stage.valid then
    if hit then
      lru := 1 - hit_way;
      if r != PREFETCH then
        lane[r].way := hit_way;
        if tag_stage.replay then
          lane[r].state := LANE_WAIT;
          new_done[r] := true;
        else
          lane[r].state := LANE_OWN;
        endif;
      endif;
    elsif joined then
      lru := 1 - join_way;
      if r != PREFETCH then
        lane[r].state := LANE_WAIT;
        lane[r].way := join_way;
        lane[r].entry := join_entry;
        if DONE_IN_COMPLETION_CYCLE & fill_in = join_entry then
          new_done[r] := true;
        endif;
      endif;
    elsif !room then
      if r != PREFETCH then
        lane[r].state := LANE_REPLAY;
      endif;
    else
      entry[e].active := true;
      entry[e].line := tag_stage.line;
      entry[e].way := victim;
      entry[e].tag_written := false;
      valid[victim] := false;
      lru := 1 - victim;
      next_allocation.valid := true;
      next_allocation.line := tag_stage.line;
      next_allocation.entry := e;
      if r != PREFETCH then
        lane[r].state := LANE_WAIT;
        lane[r].way := victim;
        lane[r].entry := e;
      endif;
    endif;
  endif;

  -- registered lookup_done from the previous cycle
  for k: lane_t do
    if done_now[k] then
      assert lane[k].state = LANE_WAIT "lookup_done to a lane that does not wait";
      lane[k].state := LANE_OWN;
      lane[k].done := false;
      undefine lane[k].entry;
    endif;
    if new_done[k] then
      lane[k].done := true;
    endif;
  endfor;

  -- slot wait, counted from the request
  for k: lane_t do
    if lane[k].state = LANE_ASK & !(take_lane & owner = k) then
      assert lane[k].wait_cycles < LANES - 1 "lookup waits past its slot";
      lane[k].wait_cycles := lane[k].wait_cycles + 1;
    endif;
    if lane[k].state != LANE_ASK & lane[k].state != LANE_TAG then
      lane[k].present := false;
    endif;
  endfor;
  if take_lane then
    lane[owner].state := LANE_TAG;
    lane[owner].wait_cycles := 0;
  endif;
  if take_pf then
    pf_valid := false;
    undefine pf_line;
  endif;

  -- lane inputs: a new line or a release
  for k: lane_t do
    if lane_in[k] != NONE then
      if lane[k].state = LANE_IDLE then
        lane[k].state := LANE_ASK;
        lane[k].line := lane_in[k];
        lane[k].wait_cycles := 0;
        lane[k].present := present(lane_in[k]);
      elsif lane[k].state = LANE_OWN & !done_now[k] then
        lane[k].state := LANE_IDLE;
        undefine lane[k].line;
        undefine lane[k].way;
        undefine lane[k].entry;
      endif;
    endif;
  endfor;
  if pf_in != NONE & !pf_valid then
    pf_valid := true;
    pf_line := pf_in;
  endif;

  tag_stage := next_stage;
  last_allocation := next_allocation;
  if owner = LANES - 1 then
    slot := 0;
  else
    slot := owner + 1;
  endif;
end;

-- environment: any lane input, prefetch and fill completion in each cycle

ruleset in0: line_input_t; in1: line_input_t; p: line_input_t; f: entry_input_t do
  rule "clock"
    (in0 = NONE | lane[0].state = LANE_OWN | !line_busy(in0, 0)) &
    (in1 = NONE | lane[1].state = LANE_OWN | !line_busy(in1, 1)) &
    (in0 = NONE | in1 = NONE | in0 != in1 | lane[0].state != LANE_IDLE | lane[1].state != LANE_IDLE) &
    (f = ENTRIES | (entry[f].active & (!FILL_WAITS_TAG_WRITE | entry[f].tag_written)))
  ==>
  var inputs: array [lane_t] of line_input_t;
  begin
    inputs[0] := in0;
    inputs[1] := in1;
    cycle(inputs, p, f);
  end;
end;

startstate
begin
  for k: lane_t do
    lane[k].state := LANE_IDLE;
    undefine lane[k].line;
    undefine lane[k].way;
    undefine lane[k].entry;
    lane[k].done := false;
    lane[k].present := false;
    lane[k].wait_cycles := 0;
  endfor;
  pf_valid := false;
  undefine pf_line;
  slot := 0;
  undefine tag_sram;
  for w: way_t do
    valid[w] := false;
  endfor;
  lru := 0;
  for e: entry_t do
    entry[e].active := false;
    undefine entry[e].line;
    undefine entry[e].way;
    undefine entry[e].tag_written;
  endfor;
  tag_stage.valid := false;
  undefine tag_stage.requester;
  undefine tag_stage.replay;
  undefine tag_stage.line;
  undefine tag_stage.tag_read;
  tag_stage.match := false;
  undefine tag_stage.match_entry;
  last_allocation.valid := false;
  undefine last_allocation.line;
  undefine last_allocation.entry;
end;

-- properties

invariant "an owned way holds its line"
  forall k: lane_t do
    lane[k].state != LANE_OWN | (valid[lane[k].way] & tag_sram[lane[k].way] = lane[k].line & !filling(lane[k].way))
  endforall;

invariant "a valid way is not filled"
  forall e: entry_t do
    !entry[e].active | !valid[entry[e].way]
  endforall;

invariant "a line fills once"
  forall e: entry_t do
    forall f: entry_t do
      e = f | !entry[e].active | !entry[f].active | entry[e].line != entry[f].line
    endforall
  endforall;

invariant "a filling line is not also held"
  forall e: entry_t do
    forall w: way_t do
      !entry[e].active | !valid[w] | isundefined(tag_sram[w]) | tag_sram[w] != entry[e].line
    endforall
  endforall;

invariant "a waiting lane waits on its own line"
  forall k: lane_t do
    lane[k].state != LANE_WAIT | isundefined(lane[k].entry) |
    (entry[lane[k].entry].active & entry[lane[k].entry].line = lane[k].line) | lane[k].done
  endforall;

liveness "every waiting lane gets its line"
  forall k: lane_t do lane[k].state != LANE_WAIT & lane[k].state != LANE_REPLAY endforall;

liveness "every prefetch is taken"
  !pf_valid;
