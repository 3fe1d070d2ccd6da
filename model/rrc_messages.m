const
  TAGS: 2;
  LINES: 2;
  VALUES: 3;
  WAYS: 2;
  ENTRIES: 2;
  SHADOW_WAYS: 1;
  STAMP_MAX: 7;

  -- reads are of the observed line; the other line only competes for shadow
  -- ways and buffer entries, so its data never changes
  OBSERVED: 0;
  OTHER: 1;

type
  tag_t: scalarset(TAGS);
  line_t: 0..LINES-1;
  value_t: scalarset(VALUES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  shadow_way_t: 0..SHADOW_WAYS-1;
  stamp_t: 0..STAMP_MAX;
  count_t: 0..ENTRIES;
  work_t: 0..2 * TAGS + 2 * ENTRIES + WAYS;
  value_set_t: array[value_t] of boolean;

  host_state_t: enum { HOST_IDLE, READ_OUTSTANDING, READ_ANSWERING, WRITE_ISSUED, WRITE_APPLIED };
  host_t: record
    state: host_state_t;
    tag: tag_t;
    line: line_t;
    tracked: boolean;
    legal: value_set_t;
    allowed: value_set_t;
    lost: boolean;
    new_entry: boolean;
    value: value_t;
    rank: count_t;
    entry: entry_t;
  end;

  request_entry_t: record
    valid: boolean;
    tag: tag_t;
    line: line_t;
    stamp: stamp_t;
    live: boolean;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_COMPLETED, ENTRY_DRAINED };
  buffer_entry_t: record
    state: entry_state_t;
    tag: tag_t;
    line: line_t;
    signature: value_t;
    rank: count_t;
    has_prev: boolean;
    prev: entry_t;
    stale: boolean;
    stamp: stamp_t;
    has_displaced: boolean;
    displaced: value_t;
    owned: boolean;
    owner: tag_t;
  end;

  shadow_entry_t: record
    valid: boolean;
    line: line_t;
    signature: value_t;
  end;

  lookup_t: enum { LOOKUP_MISS, LOOKUP_HIT, LOOKUP_DUPLICATE };
  verdict_t: enum { MATCHED, UNCHECKED, MISMATCH };
  drs_t: record
    open: boolean;
    tag: tag_t;
    value: value_t;
    lookup: lookup_t;
    line: line_t;
    stamp: stamp_t;
    shadow_hit: boolean;
    shadow_signature: value_t;
  end;

  drained_value_t: record
    valid: boolean;
    value: value_t;
  end;

var
  expiry: boolean;
  reuse: boolean;
  m2s_loss: boolean;
  s2m_loss: boolean;
  s2m_loss_left: boolean;
  memory: array[line_t] of value_t;
  host: array[tag_t] of host_t;
  drained_value: array[line_t] of drained_value_t;

  request_table: array[way_t] of request_entry_t;
  buffer: array[entry_t] of buffer_entry_t;
  drain_queue: array[count_t] of entry_t;
  drained_count: count_t;
  shadow: array[shadow_way_t] of shadow_entry_t;
  victim: shadow_way_t;
  drain_counter: stamp_t;
  line_loss: array[line_t] of stamp_t;
  global_loss: stamp_t;
  drs: drs_t;

-- predicates

function is_read(t: tag_t): boolean;
begin
  return host[t].state = READ_OUTSTANDING | host[t].state = READ_ANSWERING;
end;

function is_write(t: tag_t): boolean;
begin
  return host[t].state = WRITE_ISSUED | host[t].state = WRITE_APPLIED;
end;

function undrained(e: entry_t): boolean;
begin
  return buffer[e].state = ENTRY_PENDING | buffer[e].state = ENTRY_COMPLETED;
end;

function count_undrained(): count_t;
var
  count: count_t;
begin
  count := 0;
  for e: entry_t do
    if undrained(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function count_writes(): count_t;
var
  count: count_t;
begin
  count := 0;
  for t: tag_t do
    if is_write(t) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A write may carry the tag of another outstanding write, so writes are
-- indexed by host slot and carry their own tag. Reads always use their slot
-- as their tag.

function tag_in_use(g: tag_t): boolean;
begin
  return exists u: tag_t do is_write(u) & host[u].tag = g endexists;
end;

function reusable(g: tag_t): boolean;
begin
  return tag_in_use(g) &
    forall u: tag_t do (is_write(u) & host[u].tag = g) -> host[u].tracked endforall;
end;

-- The device answers the writes of one tag in MemWr order. In any other order
-- the block cannot tell which write an NDR answers.
function ndr_ready(t: tag_t): boolean;
begin
  return host[t].state = WRITE_APPLIED &
    !exists u: tag_t do
      u != t & is_write(u) & host[u].tag = host[t].tag & host[u].rank < host[t].rank
    endexists;
end;

-- work left for the device and the block

function work(): work_t;
var
  total: work_t;
begin
  total := 0;
  for t: tag_t do
    if host[t].state = WRITE_ISSUED | host[t].state = READ_OUTSTANDING then
      total := total + 2;
    elsif host[t].state = WRITE_APPLIED | host[t].state = READ_ANSWERING then
      total := total + 1;
    endif;
  endfor;
  for e: entry_t do
    if buffer[e].state = ENTRY_PENDING then
      total := total + 2;
    elsif buffer[e].state = ENTRY_COMPLETED then
      total := total + 1;
    endif;
  endfor;
  for w: way_t do
    if request_table[w].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- idle fields

procedure clear_host(t: tag_t);
begin
  if is_write(t) then
    for u: tag_t do
      if is_write(u) then
        if host[u].rank > host[t].rank then
          host[u].rank := host[u].rank - 1;
        endif;
      endif;
    endfor;
  endif;
  undefine host[t];
  host[t].state := HOST_IDLE;
end;

procedure clear_request(w: way_t);
begin
  undefine request_table[w];
  request_table[w].valid := false;
end;

procedure clear_drs();
begin
  undefine drs;
  drs.open := false;
end;

procedure clear_shadow(s: shadow_way_t);
begin
  undefine shadow[s];
  shadow[s].valid := false;
end;

procedure retire_rank(e: entry_t);
begin
  for f: entry_t do
    if undrained(f) & f != e then
      if buffer[f].rank > buffer[e].rank then
        buffer[f].rank := buffer[f].rank - 1;
      endif;
    endif;
  endfor;
  undefine buffer[e].rank;
end;

procedure free_entry(e: entry_t);
var
  position: count_t;
begin
  if undrained(e) then
    retire_rank(e);
  endif;
  if buffer[e].state = ENTRY_DRAINED then
    position := 0;
    for i: count_t do
      if i < drained_count then
        if drain_queue[i] = e then
          position := i;
        endif;
      endif;
    endfor;
    for i: count_t do
      if i >= position & i + 1 < drained_count then
        drain_queue[i] := drain_queue[i + 1];
      endif;
    endfor;
    drained_count := drained_count - 1;
    undefine drain_queue[drained_count];
  endif;
  undefine buffer[e];
  buffer[e].state := ENTRY_FREE;
end;

-- stamps
--
-- A drain stamp or a loss record is only ever compared with the insert
-- stamps of live reads, so each is replaced by the newest insert stamp at or
-- below it (0 when below all of them) and the stamps are renumbered after
-- every step. The counter never wraps in this form.

procedure normalise_stamps();
var
  used: array[stamp_t] of boolean;
  rank: array[stamp_t] of stamp_t;
  next: stamp_t;
  floor: stamp_t;
begin
  for s: stamp_t do
    used[s] := false;
  endfor;
  for w: way_t do
    if request_table[w].valid then
      used[request_table[w].stamp] := true;
    endif;
  endfor;
  if drs.open then
    if drs.lookup = LOOKUP_HIT then
      used[drs.stamp] := true;
    endif;
  endif;
  used[drain_counter] := true;

  next := 1;
  floor := 0;
  for s: stamp_t do
    if s = 0 then
      rank[s] := 0;
    elsif used[s] then
      rank[s] := next;
      next := next + 1;
      floor := s;
    else
      rank[s] := rank[floor];
    endif;
  endfor;

  for w: way_t do
    if request_table[w].valid then
      request_table[w].stamp := rank[request_table[w].stamp];
    endif;
  endfor;
  if drs.open then
    if drs.lookup = LOOKUP_HIT then
      drs.stamp := rank[drs.stamp];
    endif;
  endif;
  for e: entry_t do
    if buffer[e].state = ENTRY_DRAINED then
      buffer[e].stamp := rank[buffer[e].stamp];
    endif;
  endfor;
  for l: line_t do
    line_loss[l] := rank[line_loss[l]];
  endfor;
  global_loss := rank[global_loss];
  drain_counter := rank[drain_counter];
end;

-- a drained entry older than every live read only matters for its place in
-- the drain queue and the loss that its freeing records
procedure canonicalise();
begin
  if !s2m_loss then
    line_loss[OTHER] := 0;
  endif;
  drained_value[OTHER].valid := false;
  undefine drained_value[OTHER].value;
  for e: entry_t do
    if buffer[e].state = ENTRY_DRAINED then
      if buffer[e].stamp = 0 then
        undefine buffer[e].signature;
        undefine buffer[e].has_displaced;
        undefine buffer[e].displaced;
      endif;
    endif;
  endfor;
  for t: tag_t do
    if is_read(t) then
      if !host[t].tracked then
        undefine host[t].allowed;
        undefine host[t].lost;
        undefine host[t].new_entry;
      endif;
    endif;
  endfor;
end;

procedure settle();
begin
  normalise_stamps();
  canonicalise();
end;

procedure advance_counter();
begin
  assert drain_counter < STAMP_MAX "drain counter out of model range";
  drain_counter := drain_counter + 1;
end;

-- losses

-- The host marks a lost old value apart from the block's loss record, so
-- that a record left out by the block shows as a verdict the host rejects.

procedure note_line_loss(l: line_t);
begin
  line_loss[l] := drain_counter;
  advance_counter();
end;

procedure note_global_loss();
begin
  global_loss := drain_counter;
  advance_counter();
end;

procedure old_value_lost(l: line_t);
begin
  for t: tag_t do
    if is_read(t) then
      if host[t].line = l then
        host[t].lost := true;
      endif;
    endif;
  endfor;
end;

procedure every_old_value_lost();
begin
  for t: tag_t do
    if is_read(t) then
      host[t].lost := true;
    endif;
  endfor;
end;

-- A write that the block does not hold may reach memory after the undrained
-- writes that it does hold, so these drain without touching the shadow table.
procedure mark_stale(l: line_t; every_line: boolean);
begin
  for e: entry_t do
    if undrained(e) then
      if every_line | buffer[e].line = l then
        buffer[e].stale := true;
      endif;
    endif;
  endfor;
end;

procedure purge_line(l: line_t);
begin
  for s: shadow_way_t do
    if shadow[s].valid then
      if shadow[s].line = l then
        clear_shadow(s);
      endif;
    endif;
  endfor;
  old_value_lost(l);
  note_line_loss(l);
  mark_stale(l, false);
end;

procedure m2s_lost();
begin
  for s: shadow_way_t do
    clear_shadow(s);
  endfor;
  every_old_value_lost();
  note_global_loss();
  mark_stale(OBSERVED, true);
end;

-- a lost DRS leaves its entry, which a later read of another line with the
-- same tag would take as its own
procedure s2m_lost();
begin
  s2m_loss_left := false;
  every_old_value_lost();
  note_global_loss();
end;

-- host

procedure issue_read(t: tag_t; l: line_t);
begin
  host[t].state := READ_OUTSTANDING;
  host[t].line := l;
  host[t].tracked := false;
  for v: value_t do
    host[t].legal[v] := v = memory[l];
    host[t].allowed[v] := false;
  endfor;
  if drained_value[l].valid then
    host[t].allowed[drained_value[l].value] := true;
  endif;
  for e: entry_t do
    if undrained(e) then
      if buffer[e].line = l then
        host[t].allowed[buffer[e].signature] := true;
      endif;
    endif;
  endfor;
  host[t].lost := false;
  host[t].new_entry := false;
end;

procedure issue_write(t: tag_t; g: tag_t; l: line_t; v: value_t);
begin
  host[t].rank := count_writes();
  host[t].state := WRITE_ISSUED;
  host[t].tag := g;
  host[t].line := l;
  host[t].value := v;
  host[t].tracked := false;
  for r: tag_t do
    if is_read(r) then
      if host[r].line = l then
        host[r].allowed[v] := true;
      endif;
    endif;
  endfor;
end;

-- request table

procedure insert_read(t: tag_t; l: line_t);
var
  placed: boolean;
begin
  placed := false;
  for w: way_t do
    if !placed & !request_table[w].valid then
      request_table[w].valid := true;
      request_table[w].tag := t;
      request_table[w].line := l;
      request_table[w].stamp := drain_counter;
      request_table[w].live := true;
      placed := true;
    endif;
  endfor;
  host[t].tracked := placed;
end;

-- write buffer

procedure youngest_undrained(l: line_t; var found: boolean; var best: entry_t);
begin
  found := false;
  for e: entry_t do
    if undrained(e) then
      if buffer[e].line = l then
        if !found then
          best := e;
          found := true;
        elsif buffer[e].rank > buffer[best].rank then
          best := e;
        endif;
      endif;
    endif;
  endfor;
end;

procedure track_write(t: tag_t; l: line_t; v: value_t);
var
  chosen: entry_t;
  found: boolean;
  prev: entry_t;
  has_prev: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & buffer[e].state = ENTRY_FREE then
      chosen := e;
      found := true;
    endif;
  endfor;
  if !found & drained_count > 0 then
    chosen := drain_queue[0];
    old_value_lost(buffer[chosen].line);
    note_line_loss(buffer[chosen].line);
    free_entry(chosen);
    found := true;
  endif;

  if !found then
    purge_line(l);
  else
    youngest_undrained(l, has_prev, prev);
    buffer[chosen].rank := count_undrained();
    buffer[chosen].state := ENTRY_PENDING;
    buffer[chosen].tag := host[t].tag;
    buffer[chosen].line := l;
    buffer[chosen].signature := v;
    buffer[chosen].has_prev := has_prev;
    if has_prev then
      buffer[chosen].prev := prev;
    endif;
    buffer[chosen].stale := false;
    buffer[chosen].owned := true;
    buffer[chosen].owner := t;
    host[t].tracked := true;
    host[t].entry := chosen;
  endif;
end;

procedure unlink(e: entry_t);
begin
  for f: entry_t do
    if undrained(f) & f != e then
      if buffer[f].has_prev then
        if buffer[f].prev = e then
          buffer[f].has_prev := buffer[e].has_prev;
          if buffer[e].has_prev then
            buffer[f].prev := buffer[e].prev;
          else
            undefine buffer[f].prev;
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

procedure disown(t: tag_t);
begin
  if host[t].tracked then
    buffer[host[t].entry].owned := false;
    undefine buffer[host[t].entry].owner;
  endif;
end;

procedure drain(e: entry_t);
var
  l: line_t;
  hit: boolean;
  slot: shadow_way_t;
  free_found: boolean;
begin
  l := buffer[e].line;

  for f: entry_t do
    if undrained(f) & f != e then
      assert !(buffer[f].line = l & buffer[f].rank < buffer[e].rank)
        "writes to one line drain out of MemWr order";
    endif;
  endfor;

  buffer[e].has_displaced := false;
  if !buffer[e].stale then
    hit := false;
    for s: shadow_way_t do
      if shadow[s].valid then
        if shadow[s].line = l then
          hit := true;
          slot := s;
        endif;
      endif;
    endfor;
    if hit then
      buffer[e].has_displaced := true;
      buffer[e].displaced := shadow[slot].signature;
    else
      free_found := false;
      for s: shadow_way_t do
        if !free_found & !shadow[s].valid then
          slot := s;
          free_found := true;
        endif;
      endfor;
      if !free_found then
        slot := victim;
        victim := (victim + 1) % SHADOW_WAYS;
        old_value_lost(shadow[slot].line);
        note_line_loss(shadow[slot].line);
      endif;
      for t: tag_t do
        if is_read(t) then
          if host[t].line = l then
            host[t].new_entry := true;
          endif;
        endif;
      endfor;
    endif;
    shadow[slot].valid := true;
    shadow[slot].line := l;
    shadow[slot].signature := buffer[e].signature;
  endif;

  buffer[e].stamp := drain_counter;
  advance_counter();
  unlink(e);
  retire_rank(e);
  buffer[e].state := ENTRY_DRAINED;
  undefine buffer[e].has_prev;
  undefine buffer[e].prev;
  undefine buffer[e].stale;
  drain_queue[drained_count] := e;
  drained_count := drained_count + 1;
  drained_value[l].valid := true;
  drained_value[l].value := buffer[e].signature;
end;

-- read check

procedure check_return(t: tag_t);
var
  allowed: value_set_t;
  unknown: boolean;
  verdict: verdict_t;
  known: boolean;
  v: value_t;
begin
  v := drs.value;
  for x: value_t do
    allowed[x] := false;
  endfor;
  unknown := !drs.shadow_hit;
  if drs.shadow_hit then
    allowed[drs.shadow_signature] := true;
  endif;
  for e: entry_t do
    if buffer[e].state != ENTRY_FREE then
      if buffer[e].line = drs.line then
        if undrained(e) then
          allowed[buffer[e].signature] := true;
        elsif buffer[e].stamp >= drs.stamp then
          allowed[buffer[e].signature] := true;
          if buffer[e].has_displaced then
            allowed[buffer[e].displaced] := true;
          else
            unknown := true;
          endif;
        endif;
      endif;
    endif;
  endfor;
  if line_loss[drs.line] >= drs.stamp | global_loss >= drs.stamp then
    unknown := true;
  endif;
  if allowed[v] then
    verdict := MATCHED;
  elsif unknown then
    verdict := UNCHECKED;
  else
    verdict := MISMATCH;
  endif;

  assert !(verdict = MISMATCH & host[t].legal[v]) "false mismatch";

  if host[t].tracked then
    known := drs.shadow_hit & !host[t].lost & !host[t].new_entry;
    if known then
      for x: value_t do
        assert !(host[t].legal[x] & !host[t].allowed[x])
          "specification rejects a legal return";
      endfor;
      assert (verdict = MISMATCH) = !host[t].allowed[v]
        "verdict differs from the specification";
    else
      assert verdict != MISMATCH "mismatch with an unknown old value";
    endif;
  endif;
end;

procedure drs_header(t: tag_t; v: value_t);
var
  matches: count_t;
  way: way_t;
begin
  host[t].state := READ_ANSWERING;
  drs.open := true;
  drs.tag := t;
  drs.value := v;
  matches := 0;
  for w: way_t do
    if request_table[w].valid then
      if request_table[w].tag = t then
        matches := matches + 1;
        way := w;
      endif;
    endif;
  endfor;

  if matches = 0 then
    drs.lookup := LOOKUP_MISS;
    assert !host[t].tracked "false orphan";
  elsif matches = 1 then
    drs.lookup := LOOKUP_HIT;
    assert request_table[way].live | !host[t].tracked "tracked read took a stale entry";
    drs.line := request_table[way].line;
    drs.stamp := request_table[way].stamp;
    drs.shadow_hit := false;
    for s: shadow_way_t do
      if shadow[s].valid then
        if shadow[s].line = drs.line then
          drs.shadow_hit := true;
          drs.shadow_signature := shadow[s].signature;
        endif;
      endif;
    endfor;
    clear_request(way);
  else
    drs.lookup := LOOKUP_DUPLICATE;
    assert exists w: way_t do
      request_table[w].valid & request_table[w].tag = t & !request_table[w].live
    endexists "duplicate tag without a lost DRS";
    for w: way_t do
      if request_table[w].valid then
        if request_table[w].tag = t then
          clear_request(w);
        endif;
      endif;
    endfor;
  endif;
end;

-- start
--
-- mode 0: M2S losses, no expiry
-- mode 1: expiry, no losses
-- mode 2: expiry and one S2M loss
-- mode 3: write tags reused while outstanding, no expiry, no losses
--
-- A reused tag is only taken while every write that carries it is tracked,
-- and never with expiry or losses. An NDR whose write the block dropped would
-- otherwise complete a younger write of the tag before it reaches memory, and
-- a read inserted after its drain is flagged for returning the memory value.

ruleset mode: 0..3; initial: value_t do
  startstate "reset"
  begin
    m2s_loss := mode = 0;
    expiry := mode = 1 | mode = 2;
    s2m_loss := mode = 2;
    s2m_loss_left := mode = 2;
    reuse := mode = 3;
    for l: line_t do
      memory[l] := initial;
      drained_value[l].valid := false;
      undefine drained_value[l].value;
      line_loss[l] := 0;
    endfor;
    for t: tag_t do
      undefine host[t];
      host[t].state := HOST_IDLE;
    endfor;
    for w: way_t do
      clear_request(w);
    endfor;
    for e: entry_t do
      undefine buffer[e];
      buffer[e].state := ENTRY_FREE;
    endfor;
    undefine drain_queue;
    drained_count := 0;
    for s: shadow_way_t do
      clear_shadow(s);
    endfor;
    victim := 0;
    drain_counter := 1;
    global_loss := 0;
    clear_drs();
  end;
end;

-- host requests

ruleset t: tag_t; l: line_t do
  rule "MemRd"
    host[t].state = HOST_IDLE & l = OBSERVED
  ==>
  begin
    issue_read(t, l);
    insert_read(t, l);
    settle();
  end;

  rule "MemRd not inserted (queue or set full)"
    host[t].state = HOST_IDLE & (l = OBSERVED | s2m_loss)
  ==>
  begin
    issue_read(t, l);
    settle();
  end;

  rule "MemRd lost on M2S"
    host[t].state = HOST_IDLE & m2s_loss & l = OBSERVED
  ==>
  begin
    issue_read(t, l);
    m2s_lost();
    settle();
  end;
end;

ruleset t: tag_t; g: tag_t; l: line_t; v: value_t do
  rule "MemWr"
    host[t].state = HOST_IDLE & (l = OBSERVED | (v = memory[OTHER] & !s2m_loss)) &
    ((g = t & !tag_in_use(t)) | (reuse & reusable(g)))
  ==>
  begin
    issue_write(t, g, l, v);
    track_write(t, l, v);
    settle();
  end;
end;

ruleset t: tag_t; l: line_t; v: value_t do
  rule "MemWr lost on M2S"
    host[t].state = HOST_IDLE & m2s_loss & (l = OBSERVED | (v = memory[OTHER] & !s2m_loss))
  ==>
  begin
    issue_write(t, t, l, v);
    m2s_lost();
    settle();
  end;
end;

-- device

ruleset t: tag_t do
  rule "write reaches memory"
    host[t].state = WRITE_ISSUED &
    !exists u: tag_t do
      u != t & host[u].state = WRITE_ISSUED &
      host[u].line = host[t].line & host[u].rank < host[t].rank
    endexists
  ==>
  var
    l: line_t;
    before: work_t;
  begin
    before := work();
    l := host[t].line;
    host[t].state := WRITE_APPLIED;
    memory[l] := host[t].value;
    for r: tag_t do
      if host[r].state = READ_OUTSTANDING then
        if host[r].line = l then
          host[r].legal[memory[l]] := true;
        endif;
      endif;
    endfor;
    assert work() < before "progress rule left as much work";
  end;

  rule "NDR"
    ndr_ready(t) & !drs.open
  ==>
  var
    found: boolean;
    oldest: entry_t;
    before: work_t;
  begin
    before := work();
    found := false;
    for e: entry_t do
      if buffer[e].state = ENTRY_PENDING then
        if buffer[e].tag = host[t].tag then
          if !found then
            oldest := e;
            found := true;
          elsif buffer[e].rank < buffer[oldest].rank then
            oldest := e;
          endif;
        endif;
      endif;
    endfor;
    if found then
      assert !buffer[oldest].owned | buffer[oldest].owner = t "NDR completes another live write";
      buffer[oldest].state := ENTRY_COMPLETED;
      undefine buffer[oldest].tag;
    else
      assert !host[t].tracked "NDR of a tracked write found no entry";
    endif;
    disown(t);
    clear_host(t);
    settle();
    assert work() < before "progress rule left as much work";
  end;

  rule "NDR lost on S2M"
    ndr_ready(t) & !drs.open & s2m_loss_left
  ==>
  var
    before: work_t;
  begin
    before := work();
    disown(t);
    clear_host(t);
    s2m_lost();
    settle();
    assert work() < before "progress rule left as much work";
  end;
end;

ruleset t: tag_t; v: value_t do
  rule "DRS header"
    host[t].state = READ_OUTSTANDING & !drs.open & host[t].legal[v]
  ==>
  var
    before: work_t;
  begin
    before := work();
    drs_header(t, v);
    settle();
    assert work() < before "progress rule left as much work";
  end;

  rule "DRS header, faulty device"
    host[t].state = READ_OUTSTANDING & !drs.open & !host[t].legal[v]
  ==>
  var
    before: work_t;
  begin
    before := work();
    drs_header(t, v);
    settle();
    assert work() < before "progress rule left as much work";
  end;
end;

ruleset t: tag_t do
  rule "DRS lost on S2M"
    host[t].state = READ_OUTSTANDING & !drs.open & s2m_loss_left
  ==>
  var
    before: work_t;
  begin
    before := work();
    for w: way_t do
      if request_table[w].valid then
        if request_table[w].tag = t then
          request_table[w].live := false;
        endif;
      endif;
    endfor;
    clear_host(t);
    s2m_lost();
    settle();
    assert work() < before "progress rule left as much work";
  end;
end;

rule "DRS body"
  drs.open
==>
var
  t: tag_t;
  before: work_t;
begin
  before := work();
  t := drs.tag;
  if drs.lookup = LOOKUP_HIT then
    check_return(t);
  endif;
  clear_host(t);
  clear_drs();
  settle();
  assert work() < before "progress rule left as much work";
end;

-- drain and expiry

ruleset e: entry_t do
  rule "drain"
    buffer[e].state = ENTRY_COMPLETED & !buffer[e].has_prev
  ==>
  var
    before: work_t;
  begin
    before := work();
    drain(e);
    settle();
    assert work() < before "progress rule left as much work";
  end;

  rule "write expires"
    expiry & undrained(e)
  ==>
  var
    l: line_t;
    before: work_t;
  begin
    before := work();
    l := buffer[e].line;
    if buffer[e].owned then
      host[buffer[e].owner].tracked := false;
      undefine host[buffer[e].owner].entry;
    endif;
    unlink(e);
    free_entry(e);
    purge_line(l);
    settle();
    assert work() < before "progress rule left as much work";
  end;
end;

ruleset w: way_t do
  rule "read expires"
    expiry & request_table[w].valid
  ==>
  var
    before: work_t;
  begin
    before := work();
    if request_table[w].live then
      host[request_table[w].tag].tracked := false;
    endif;
    clear_request(w);
    settle();
    assert work() < before "progress rule left as much work";
  end;
end;

-- ownership

invariant "a tag has at most one live request entry"
  forall w: way_t do forall x: way_t do
    (w != x & request_table[w].valid & request_table[x].valid) ->
    !(request_table[w].live & request_table[x].live & request_table[w].tag = request_table[x].tag)
  endforall endforall;

invariant "a live request entry belongs to its outstanding read"
  forall w: way_t do
    (request_table[w].valid & request_table[w].live) ->
    (host[request_table[w].tag].state = READ_OUTSTANDING &
     host[request_table[w].tag].tracked &
     host[request_table[w].tag].line = request_table[w].line)
  endforall;

invariant "a tracked read has a live entry"
  forall t: tag_t do
    (host[t].state = READ_OUTSTANDING & host[t].tracked) ->
    exists w: way_t do
      request_table[w].valid & request_table[w].tag = t & request_table[w].live
    endexists
  endforall;

invariant "a buffer entry belongs to one write"
  forall e: entry_t do
    (buffer[e].state != ENTRY_FREE & buffer[e].owned) ->
    (is_write(buffer[e].owner) &
     host[buffer[e].owner].tracked &
     host[buffer[e].owner].entry = e &
     host[buffer[e].owner].line = buffer[e].line &
     host[buffer[e].owner].value = buffer[e].signature &
     host[buffer[e].owner].tag = buffer[e].tag)
  endforall;

invariant "a tracked write owns its entry"
  forall t: tag_t do
    (is_write(t) & host[t].tracked) ->
    (buffer[host[t].entry].state = ENTRY_PENDING &
     buffer[host[t].entry].owned &
     buffer[host[t].entry].owner = t)
  endforall;

invariant "the predecessor is an older undrained entry of the line"
  forall e: entry_t do
    (undrained(e) & buffer[e].has_prev) ->
    (undrained(buffer[e].prev) &
     buffer[buffer[e].prev].line = buffer[e].line &
     buffer[buffer[e].prev].rank < buffer[e].rank)
  endforall;

-- progress
--
-- every rule below the host requests lowers work(), so the host can finish
-- without new requests when one of them is enabled in every busy state

invariant "a busy state has a progress rule"
  (!drs.open &
   (forall t: tag_t do host[t].state = HOST_IDLE endforall) &
   (forall e: entry_t do !undrained(e) endforall)) |
  drs.open |
  (exists t: tag_t do
     (host[t].state = WRITE_ISSUED &
      !exists u: tag_t do
        u != t & host[u].state = WRITE_ISSUED &
        host[u].line = host[t].line & host[u].rank < host[t].rank
      endexists) |
     ndr_ready(t) |
     host[t].state = READ_OUTSTANDING
   endexists) |
  (exists e: entry_t do
     (buffer[e].state = ENTRY_COMPLETED & !buffer[e].has_prev) |
     (expiry & undrained(e))
   endexists) |
  (exists w: way_t do expiry & request_table[w].valid endexists);
