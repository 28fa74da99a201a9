-- State cache message model

const
  LANES: 2;
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  BEATS: 1;
  WQ_DEPTH: 2;

  -- design rules, each can be turned off to see its check fail
  VICTIM_SKIPS_PINNED: true;
  FILL_WAITS_READOUT: true;
  FILL_WAITS_B: true;
  JOIN_SETS_DIRTY: true;
  LOOKUP_MATCHES_MISS: true;
  FLUSH_WAITS_B: true;

type
  lane_t: scalarset(LANES);
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  source_t: 0..ENTRIES;
  wq_count_t: 0..WQ_DEPTH;
  rq_count_t: 0..ENTRIES;

  lane_state_t: enum { LANE_IDLE, LANE_ASK, LANE_WAIT, LANE_OWN };

  lane_rec: record
    state: lane_state_t;
    line: line_t;
    way: way_t;
    entry: entry_t;
    done_msg: boolean;
  end;

  -- data is tracked as freshness: true while a copy holds the last write
  way_rec: record
    valid: boolean;
    dirty: boolean;
    tag: line_t;
    data: array [beat_t] of boolean;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_FILL, ENTRY_WAIT_B };

  entry_rec: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    readout: beat_count_t;
    victim_data: array [beat_t] of boolean;
    wb_pending: boolean;
    w_sent: boolean;
    ar_sent: boolean;
    filled: beat_count_t;
  end;

  burst_rec: record
    source: source_t;
    line: line_t;
    data: array [beat_t] of boolean;
  end;

var
  lane: array [lane_t] of lane_rec;
  pf_asking: boolean;
  pf_line: line_t;
  way: array [way_t] of way_rec;
  lru: way_t;
  entry: array [entry_t] of entry_rec;
  mem: array [line_t] of array [beat_t] of boolean;

  ar_queue: array [entry_t] of entry_t;
  ar_count: rq_count_t;
  r_queue: array [entry_t] of burst_rec;
  r_count: rq_count_t;
  w_queue: array [0..WQ_DEPTH-1] of burst_rec;
  w_count: wq_count_t;
  b_queue: array [0..WQ_DEPTH-1] of source_t;
  b_count: wq_count_t;

  flushing: boolean;
  flush_way: 0..WAYS;
  flush_b: 0..WAYS;
  flush_done_msg: boolean;
  drain: boolean;

-- helpers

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
    if entry[e].state = ENTRY_FILL & entry[e].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function usable(w: way_t): boolean;
begin
  if VICTIM_SKIPS_PINNED then
    return !pinned(w) & !filling(w);
  else
    return !filling(w);
  endif;
end;

function hit_way_exists(l: line_t): boolean;
begin
  for w: way_t do
    if way[w].valid & way[w].tag = l then
      return true;
    endif;
  endfor;
  return false;
end;

function hit_way(l: line_t): way_t;
begin
  for w: way_t do
    if way[w].valid & way[w].tag = l then
      return w;
    endif;
  endfor;
  error "hit_way without a hit";
end;

function match_exists(l: line_t): boolean;
begin
  if !LOOKUP_MATCHES_MISS then
    return false;
  endif;
  for e: entry_t do
    if entry[e].state = ENTRY_FILL & entry[e].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function match_entry(l: line_t): entry_t;
begin
  for e: entry_t do
    if entry[e].state = ENTRY_FILL & entry[e].line = l then
      return e;
    endif;
  endfor;
  error "match_entry without a match";
end;

function free_entry_exists(): boolean;
begin
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      return true;
    endif;
  endfor;
  return false;
end;

function free_entry(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function victim_exists(): boolean;
begin
  return usable(0) | usable(1);
end;

-- prefer an empty way, then the LRU way, then the other one
function victim(): way_t;
begin
  for w: way_t do
    if !way[w].valid & usable(w) then
      return w;
    endif;
  endfor;
  if usable(lru) then
    return lru;
  endif;
  return 1 - lru;
end;

function lookup_possible(l: line_t): boolean;
begin
  return hit_way_exists(l) | match_exists(l) | (free_entry_exists() & victim_exists());
end;

function wb_outstanding(l: line_t): boolean;
begin
  for e: entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].wb_pending then
      if entry[e].victim = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function cache_idle(): boolean;
begin
  for e: entry_t do
    if entry[e].state != ENTRY_FREE then
      return false;
    endif;
  endfor;
  return ar_count = 0 & r_count = 0 & w_count = 0 & b_count = 0;
end;

function lanes_idle(): boolean;
begin
  for k: lane_t do
    if lane[k].state != LANE_IDLE then
      return false;
    endif;
  endfor;
  return true;
end;

-- a lane write makes every other copy of the mixture stale
procedure make_stale(l: line_t; b: beat_t);
begin
  mem[l][b] := false;
  for e: entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].wb_pending then
      if entry[e].victim = l then
        entry[e].victim_data[b] := false;
      endif;
    endif;
  endfor;
  for i: 0..WQ_DEPTH-1 do
    if i < w_count then
      if w_queue[i].line = l then
        w_queue[i].data[b] := false;
      endif;
    endif;
  endfor;
  for i: entry_t do
    if i < r_count then
      if r_queue[i].line = l then
        r_queue[i].data[b] := false;
      endif;
    endif;
  endfor;
end;

procedure push_w(s: source_t; l: line_t; d: array [beat_t] of boolean);
begin
  assert w_count < WQ_DEPTH "write queue overflow";
  w_queue[w_count].source := s;
  w_queue[w_count].line := l;
  w_queue[w_count].data := d;
  w_count := w_count + 1;
end;

procedure free_entry_fields(e: entry_t);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].victim;
  undefine entry[e].readout;
  undefine entry[e].victim_data;
  entry[e].wb_pending := false;
  undefine entry[e].w_sent;
  undefine entry[e].ar_sent;
  undefine entry[e].filled;
end;

-- environment: lanes and sequencer

ruleset k: lane_t; l: line_t do
  rule "lane asks for a line"
    lane[k].state = LANE_IDLE & !lane[k].done_msg & !flushing & !drain &
    (forall j: lane_t do j = k | lane[j].state = LANE_IDLE | lane[j].line != l endforall)
  ==>
  begin
    lane[k].state := LANE_ASK;
    lane[k].line := l;
  end;
end;

ruleset l: line_t do
  rule "sequencer prefetches a line"
    !pf_asking & !flushing & !drain
  ==>
  begin
    pf_asking := true;
    pf_line := l;
  end;
end;

rule "sequencer starts a flush"
  !flushing & !drain & !pf_asking & lanes_idle() & cache_idle() & !flush_done_msg
==>
begin
  flushing := true;
  flush_way := 0;
  flush_b := 0;
end;

rule "sequencer takes flush_done"
  flush_done_msg
==>
begin
  assert !flushing "flush_done while the flush runs";
  flush_done_msg := false;
end;

rule "sequencer starts an abort"
  !drain & !flushing
==>
begin
  drain := true;
  pf_asking := false;
  undefine pf_line;
end;

rule "sequencer sees the drained cache"
  drain & !pf_asking & cache_idle() & lanes_idle()
==>
begin
  drain := false;
end;

ruleset k: lane_t; b: beat_t do
  rule "lane reads a mixture"
    lane[k].state = LANE_OWN
  ==>
  begin
    assert way[lane[k].way].valid & way[lane[k].way].tag = lane[k].line "lane reads another line's way";
    assert way[lane[k].way].data[b] "lane reads stale data";
  end;

  rule "lane writes a mixture"
    lane[k].state = LANE_OWN
  ==>
  begin
    assert way[lane[k].way].valid & way[lane[k].way].tag = lane[k].line "lane writes another line's way";
    assert !filling(lane[k].way) "lane and fill write one way";
    make_stale(lane[k].line, b);
    way[lane[k].way].data[b] := true;
  end;
end;

ruleset k: lane_t do
  rule "lane releases its line"
    lane[k].state = LANE_OWN
  ==>
  begin
    lane[k].state := LANE_IDLE;
    undefine lane[k].line;
    undefine lane[k].way;
    undefine lane[k].entry;
  end;

  rule "lane takes lookup_done"
    lane[k].done_msg
  ==>
  begin
    assert lane[k].state = LANE_WAIT "lookup_done to a lane that does not wait";
    lane[k].done_msg := false;
    lane[k].state := LANE_OWN;
    undefine lane[k].entry;
  end;
end;

-- cache: lookup port

ruleset k: lane_t do
  rule "cache looks up a lane's line"
    lane[k].state = LANE_ASK & !flushing & lookup_possible(lane[k].line)
  ==>
  var l: line_t; w: way_t; e: entry_t;
  begin
    l := lane[k].line;
    if hit_way_exists(l) then
      w := hit_way(l);
      lane[k].state := LANE_OWN;
      lane[k].way := w;
      way[w].dirty := true;
      lru := 1 - w;
    elsif match_exists(l) then
      e := match_entry(l);
      lane[k].state := LANE_WAIT;
      lane[k].way := entry[e].way;
      lane[k].entry := e;
      if JOIN_SETS_DIRTY then
        way[entry[e].way].dirty := true;
      endif;
      lru := 1 - entry[e].way;
    else
      e := free_entry();
      w := victim();
      assert !pinned(w) "pinned line chosen as victim";
      entry[e].state := ENTRY_FILL;
      entry[e].line := l;
      entry[e].way := w;
      entry[e].filled := 0;
      entry[e].ar_sent := false;
      entry[e].w_sent := false;
      if way[w].valid & way[w].dirty then
        entry[e].victim := way[w].tag;
        entry[e].readout := 0;
        entry[e].wb_pending := true;
        for b: beat_t do
          entry[e].victim_data[b] := false;
        endfor;
      else
        entry[e].readout := BEATS;
        entry[e].wb_pending := false;
      endif;
      way[w].valid := false;
      way[w].dirty := true;
      way[w].tag := l;
      lru := 1 - w;
      lane[k].state := LANE_WAIT;
      lane[k].way := w;
      lane[k].entry := e;
    endif;
  end;
end;

rule "cache looks up a prefetch"
  pf_asking & !flushing & lookup_possible(pf_line)
==>
var l: line_t; w: way_t; e: entry_t;
begin
  l := pf_line;
  if hit_way_exists(l) then
    lru := 1 - hit_way(l);
  elsif match_exists(l) then
  else
    e := free_entry();
    w := victim();
    assert !pinned(w) "pinned line chosen as victim";
    entry[e].state := ENTRY_FILL;
    entry[e].line := l;
    entry[e].way := w;
    entry[e].filled := 0;
    entry[e].ar_sent := false;
    entry[e].w_sent := false;
    if way[w].valid & way[w].dirty then
      entry[e].victim := way[w].tag;
      entry[e].readout := 0;
      entry[e].wb_pending := true;
      for b: beat_t do
        entry[e].victim_data[b] := false;
      endfor;
    else
      entry[e].readout := BEATS;
      entry[e].wb_pending := false;
    endif;
    way[w].valid := false;
    way[w].dirty := false;
    way[w].tag := l;
    lru := 1 - w;
  endif;
  pf_asking := false;
  undefine pf_line;
end;

-- A prefetch that would allocate while a lane asks is dropped, so that it cannot evict the
-- lane's line. Nothing may depend on a prefetch being done.
rule "cache drops a prefetch"
  pf_asking & !flushing & !hit_way_exists(pf_line) & !match_exists(pf_line) &
  exists k: lane_t do lane[k].state = LANE_ASK endexists
==>
begin
  pf_asking := false;
  undefine pf_line;
end;

-- cache: victim read-out and write-back

ruleset e: entry_t do
  rule "cache reads a victim mixture"
    entry[e].state = ENTRY_FILL & entry[e].readout < BEATS
  ==>
  begin
    entry[e].victim_data[entry[e].readout] := way[entry[e].way].data[entry[e].readout];
    entry[e].readout := entry[e].readout + 1;
  end;

  rule "cache sends a write-back"
    entry[e].state != ENTRY_FREE & entry[e].wb_pending & !entry[e].w_sent &
    entry[e].readout = BEATS & w_count < WQ_DEPTH
  ==>
  begin
    push_w(e, entry[e].victim, entry[e].victim_data);
    entry[e].w_sent := true;
  end;

  rule "cache sends a fill read"
    entry[e].state = ENTRY_FILL & !entry[e].ar_sent &
    (!FILL_WAITS_B | !wb_outstanding(entry[e].line))
  ==>
  begin
    assert !wb_outstanding(entry[e].line) "fill read before the B of its write-back";
    ar_queue[ar_count] := e;
    ar_count := ar_count + 1;
    entry[e].ar_sent := true;
  end;
end;

-- cache: fill beats, in AR order

rule "cache writes a fill beat"
  r_count > 0 &
  (!FILL_WAITS_READOUT | entry[r_queue[0].source].readout = BEATS)
==>
var e: entry_t; b: beat_t; w: way_t;
begin
  e := r_queue[0].source;
  assert entry[e].state = ENTRY_FILL "fill beat for an entry that does not fill";
  assert entry[e].readout = BEATS "fill beat before the victim read-out";
  b := entry[e].filled;
  w := entry[e].way;
  way[w].data[b] := r_queue[0].data[b];
  entry[e].filled := entry[e].filled + 1;
  if entry[e].filled = BEATS then
    for i: entry_t do
      if i < r_count - 1 then
        r_queue[i] := r_queue[i + 1];
      endif;
    endfor;
    undefine r_queue[r_count - 1];
    r_count := r_count - 1;
    way[w].valid := true;
    for k: lane_t do
      if lane[k].state = LANE_WAIT & lane[k].entry = e then
        lane[k].done_msg := true;
      endif;
    endfor;
    if entry[e].wb_pending then
      entry[e].state := ENTRY_WAIT_B;
    else
      free_entry_fields(e);
    endif;
  endif;
end;

rule "cache takes a B response"
  b_count > 0
==>
var s: source_t;
begin
  s := b_queue[0];
  for i: 0..WQ_DEPTH-1 do
    if i < b_count - 1 then
      b_queue[i] := b_queue[i + 1];
    endif;
  endfor;
  undefine b_queue[b_count - 1];
  b_count := b_count - 1;
  if s = ENTRIES then
    assert flushing & flush_b > 0 "flush B while no flush write-back is open";
    flush_b := flush_b - 1;
  else
    assert entry[s].state != ENTRY_FREE & entry[s].wb_pending "B for an entry without a write-back";
    entry[s].wb_pending := false;
    if entry[s].state = ENTRY_WAIT_B then
      free_entry_fields(s);
    endif;
  endif;
end;

-- cache: flush

rule "cache flushes a way"
  flushing & flush_way < WAYS & w_count < WQ_DEPTH
==>
begin
  if way[flush_way].valid & way[flush_way].dirty then
    push_w(ENTRIES, way[flush_way].tag, way[flush_way].data);
    flush_b := flush_b + 1;
    way[flush_way].dirty := false;
  endif;
  flush_way := flush_way + 1;
end;

rule "cache ends the flush"
  flushing & flush_way = WAYS & (!FLUSH_WAITS_B | flush_b = 0)
==>
begin
  for l: line_t do
    for b: beat_t do
      assert mem[l][b] "flush ends before memory holds the last write";
    endfor;
  endfor;
  for w: way_t do
    way[w].valid := false;
    way[w].dirty := false;
    undefine way[w].tag;
    undefine way[w].data;
  endfor;
  flushing := false;
  flush_done_msg := true;
  undefine flush_way;
end;

-- memory: reads and writes are not ordered against each other

rule "memory answers a read"
  ar_count > 0
==>
var e: entry_t;
begin
  e := ar_queue[0];
  for i: entry_t do
    if i < ar_count - 1 then
      ar_queue[i] := ar_queue[i + 1];
    endif;
  endfor;
  undefine ar_queue[ar_count - 1];
  ar_count := ar_count - 1;
  r_queue[r_count].source := e;
  r_queue[r_count].line := entry[e].line;
  r_queue[r_count].data := mem[entry[e].line];
  r_count := r_count + 1;
end;

rule "memory takes a write"
  w_count > 0
==>
begin
  mem[w_queue[0].line] := w_queue[0].data;
  b_queue[b_count] := w_queue[0].source;
  b_count := b_count + 1;
  for i: 0..WQ_DEPTH-1 do
    if i < w_count - 1 then
      w_queue[i] := w_queue[i + 1];
    endif;
  endfor;
  undefine w_queue[w_count - 1];
  w_count := w_count - 1;
end;

startstate
begin
  for k: lane_t do
    lane[k].state := LANE_IDLE;
    undefine lane[k].line;
    undefine lane[k].way;
    undefine lane[k].entry;
    lane[k].done_msg := false;
  endfor;
  pf_asking := false;
  undefine pf_line;
  for w: way_t do
    way[w].valid := false;
    way[w].dirty := false;
    undefine way[w].tag;
    undefine way[w].data;
  endfor;
  lru := 0;
  for e: entry_t do
    free_entry_fields(e);
  endfor;
  for l: line_t do
    for b: beat_t do
      mem[l][b] := true;
    endfor;
  endfor;
  undefine ar_queue;
  ar_count := 0;
  undefine r_queue;
  r_count := 0;
  undefine w_queue;
  w_count := 0;
  undefine b_queue;
  b_count := 0;
  flushing := false;
  undefine flush_way;
  flush_b := 0;
  flush_done_msg := false;
  drain := false;
end;

-- properties

invariant "one writer to a pinned way"
  forall k: lane_t do
    forall j: lane_t do
      j = k | lane[k].state != LANE_OWN | lane[j].state != LANE_OWN | lane[k].way != lane[j].way
    endforall
  endforall;

invariant "an owned way holds its line"
  forall k: lane_t do
    lane[k].state != LANE_OWN | (way[lane[k].way].valid & way[lane[k].way].tag = lane[k].line)
  endforall;

invariant "a line is held once"
  !(way[0].valid & way[1].valid & way[0].tag = way[1].tag);

invariant "a line fills once"
  forall e: entry_t do
    forall f: entry_t do
      e = f | entry[e].state != ENTRY_FILL | entry[f].state != ENTRY_FILL | entry[e].line != entry[f].line
    endforall
  endforall;

invariant "a way being filled is not valid"
  forall e: entry_t do
    entry[e].state != ENTRY_FILL | !way[entry[e].way].valid
  endforall;

invariant "a lane's line is dirty"
  forall k: lane_t do
    lane[k].state != LANE_OWN | way[lane[k].way].dirty
  endforall;

liveness "every waiting lane gets its line"
  forall k: lane_t do lane[k].state != LANE_WAIT endforall;

liveness "drain completes"
  !drain;

liveness "flush completes"
  !flushing;
