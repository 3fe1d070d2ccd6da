const
  TAGS: 2;
  WAYS: 2;
  QUEUE: 4;
  WAIT_LIMIT: 6;
  GAP: 3;
  LINES: 3;
  SIGNATURES: 2;
  SHADOW_WAYS: 2;

type
  tag_t: 0..TAGS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  wait_t: 0..WAIT_LIMIT;
  gap_t: 0..GAP;
  age_t: 0..4;
  line_t: 0..LINES-1;
  signature_t: 0..SIGNATURES-1;
  shadow_way_t: 0..SHADOW_WAYS-1;

  word_t: record
    known: boolean;
    tag: tag_t;
  end;

  queue_entry_t: record
    present: boolean;
    ours: boolean;
    tag: tag_t;
    way: way_t;
    wait: wait_t;
  end;

  lookup_t: record
    active: boolean;
    tag: tag_t;
    queue_hit: array[way_t] of boolean;
    pending: array[way_t] of boolean;
    required: boolean;
  end;

  owner_kind_t: enum { OWNER_NONE, OWNER_LIVE, OWNER_ORPHAN };
  owner_t: record
    kind: owner_kind_t;
    tag: tag_t;
  end;

  read_t: record
    outstanding: boolean;
    tracked: boolean;
    age: age_t;
  end;

  slot_kind_t: enum { SLOT_EMPTY, SLOT_OURS, SLOT_OTHER };
  s2m_kind_t: enum { S2M_NONE, S2M_DRS, S2M_LOST };

  shadow_word_t: record
    line: line_t;
    signature: signature_t;
  end;

  shadow_entry_t: record
    valid: boolean;
    line: line_t;
    signature: signature_t;
  end;

  op_kind_t: enum { OP_NONE, OP_CHECK, OP_DRAIN, OP_PURGE };
  stage_t: record
    kind: op_kind_t;
    line: line_t;
    signature: signature_t;
    data: array[shadow_way_t] of shadow_word_t;
    expect_hit: boolean;
    expect_signature: signature_t;
  end;

  write_t: record
    active: boolean;
    way: shadow_way_t;
    line: line_t;
    signature: signature_t;
  end;

var
  shadow_mode: boolean;
  burst: boolean;

  -- request table, one set
  valid: array[way_t] of boolean;
  old: array[way_t] of boolean;
  word: array[way_t] of word_t;
  queue: array[slot_t] of queue_entry_t;
  lookup: lookup_t;
  m2s_gap: gap_t;
  s2m_gap: gap_t;
  owner: array[way_t] of owner_t;
  read: array[tag_t] of read_t;

  -- shadow table, one set
  shadow_valid: array[shadow_way_t] of boolean;
  shadow_word: array[shadow_way_t] of shadow_word_t;
  victim: shadow_way_t;
  stage: stage_t;
  last_write: write_t;
  reference: array[shadow_way_t] of shadow_entry_t;
  reference_victim: shadow_way_t;

-- request table helpers

procedure clear_queue_entry(s: slot_t);
begin
  undefine queue[s];
  queue[s].present := false;
end;

procedure compact_queue();
begin
  for i: slot_t do
    for s: slot_t do
      if s + 1 < QUEUE then
        if !queue[s].present & queue[s + 1].present then
          queue[s] := queue[s + 1];
          clear_queue_entry(s + 1);
        endif;
      endif;
    endfor;
  endfor;
end;

function queue_count(): count_t;
var
  count: count_t;
begin
  count := 0;
  for s: slot_t do
    if queue[s].present then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function queued(w: way_t): boolean;
begin
  return exists s: slot_t do queue[s].present & queue[s].ours & queue[s].way = w endexists;
end;

function live_entry_of(t: tag_t): boolean;
begin
  return exists w: way_t do owner[w].kind = OWNER_LIVE & owner[w].tag = t endexists;
end;

procedure clear_owner(w: way_t);
begin
  undefine owner[w];
  owner[w].kind := OWNER_NONE;
end;

procedure push(ours: boolean; t: tag_t; w: way_t);
var
  placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !queue[s].present then
      queue[s].present := true;
      queue[s].ours := ours;
      queue[s].tag := t;
      if !ours then
        undefine queue[s].tag;
      endif;
      queue[s].way := w;
      queue[s].wait := 0;
      placed := true;
    endif;
  endfor;
  assert placed "push into a full queue";
end;

-- slot k prefers way k, then k+1 onwards
procedure insert(slot: way_t; t: tag_t; var taken: array[way_t] of boolean;
                 var count: count_t; var accepted: boolean; var chosen: way_t);
var
  found: boolean;
  w: way_t;
begin
  found := false;
  for i: way_t do
    w := (slot + i) % WAYS;
    if !found & !valid[w] & !taken[w] then
      chosen := w;
      found := true;
    endif;
  endfor;
  read[t].outstanding := true;
  read[t].age := 0;
  accepted := found & count < QUEUE;
  read[t].tracked := accepted;
  if accepted then
    assert owner[chosen].kind = OWNER_NONE "way allocated twice";
    taken[chosen] := true;
    count := count + 1;
    owner[chosen].kind := OWNER_LIVE;
    owner[chosen].tag := t;
  endif;
end;

-- shadow table helpers

procedure reference_apply(kind: op_kind_t; l: line_t; s: signature_t);
var
  hit: boolean;
  way: shadow_way_t;
  free_found: boolean;
begin
  hit := false;
  for w: shadow_way_t do
    if reference[w].valid then
      if reference[w].line = l then
        hit := true;
        way := w;
      endif;
    endif;
  endfor;
  stage.expect_hit := hit;
  if hit then
    stage.expect_signature := reference[way].signature;
  endif;

  if kind = OP_PURGE & hit then
    undefine reference[way];
    reference[way].valid := false;
  elsif kind = OP_DRAIN then
    if !hit then
      free_found := false;
      for w: shadow_way_t do
        if !free_found & !reference[w].valid then
          way := w;
          free_found := true;
        endif;
      endfor;
      if !free_found then
        way := reference_victim;
        reference_victim := (reference_victim + 1) % SHADOW_WAYS;
      endif;
    endif;
    reference[way].valid := true;
    reference[way].line := l;
    reference[way].signature := s;
  endif;
end;

-- start

ruleset mode: 0..2; tag0: tag_t; known0: boolean; tag1: tag_t; known1: boolean do
  startstate "reset"
  begin
    shadow_mode := mode = 2;
    burst := mode = 1;

    -- power-up words: a tag of this set or another value
    for w: way_t do
      valid[w] := false;
      old[w] := false;
      clear_owner(w);
    endfor;
    word[0].known := known0;
    word[0].tag := tag0;
    word[1].known := known1;
    word[1].tag := tag1;
    for w: way_t do
      if !word[w].known | shadow_mode then
        undefine word[w].tag;
      endif;
    endfor;
    for s: slot_t do
      clear_queue_entry(s);
    endfor;
    undefine lookup;
    lookup.active := false;
    for t: tag_t do
      undefine read[t];
      read[t].outstanding := false;
    endfor;
    m2s_gap := GAP;
    s2m_gap := GAP;

    undefine shadow_word;
    for w: shadow_way_t do
      shadow_valid[w] := false;
      undefine reference[w];
      reference[w].valid := false;
    endfor;
    victim := 0;
    reference_victim := 0;
    undefine stage;
    stage.kind := OP_NONE;
    undefine last_write;
    last_write.active := false;
  end;
end;

-- request table, one core cycle
--
-- An M2S flit releases up to two MemRd (slot 0 and 1) of this set or of
-- another set, which only compete for the queue and the write ports. An S2M
-- flit releases a DRS header, whose lookup drives the SRAM address in the
-- release cycle and compares in the next. Releases of one direction are four
-- cycles apart, except in burst mode, which stands for the backlog that
-- four-slot flits can build on one way of the full-size queue.

ruleset kind0: slot_kind_t; tag0: tag_t; kind1: slot_kind_t; tag1: tag_t;
        s2m: s2m_kind_t; drs_tag: tag_t; sweep: boolean do
  rule "cycle"
    !shadow_mode &
    (kind0 = SLOT_OURS | tag0 = 0) &
    (kind1 = SLOT_OURS | tag1 = 0) &
    (s2m != S2M_NONE | drs_tag = 0) &
    (kind0 = SLOT_EMPTY & kind1 = SLOT_EMPTY | m2s_gap = GAP | burst) &
    (s2m = S2M_NONE | s2m_gap = GAP) &
    (s2m != S2M_LOST | read[drs_tag].outstanding) &
    (kind0 != SLOT_OURS | (!read[tag0].outstanding & !live_entry_of(tag0))) &
    (kind1 != SLOT_OURS | (!read[tag1].outstanding & !live_entry_of(tag1))) &
    !(kind0 = SLOT_OURS & kind1 = SLOT_OURS & tag0 = tag1) &
    -- sweeps of one set are 256 or more cycles apart, far longer than an insert waits
    (!sweep | !exists w: way_t do valid[w] & old[w] & queued(w) endexists)
  ==>
  var
    t: tag_t;
    w: way_t;
    match: array[way_t] of boolean;
    matches: count_t;
    clearing: array[way_t] of boolean;
    taken: array[way_t] of boolean;
    count: count_t;
    accepted: array[way_t] of boolean;
    target: array[way_t] of way_t;
    writing: array[way_t] of boolean;
    written: array[slot_t] of boolean;
    drs: boolean;
  begin
    drs := s2m = S2M_DRS;
    for x: way_t do
      clearing[x] := false;
      taken[x] := false;
      writing[x] := false;
    endfor;

    -- compare cycle of the lookup released last cycle
    if lookup.active then
      t := lookup.tag;
      matches := 0;
      for x: way_t do
        match[x] := lookup.queue_hit[x];
        if !match[x] & valid[x] & !lookup.pending[x] & word[x].known then
          match[x] := word[x].tag = t;
        endif;
        if match[x] then
          matches := matches + 1;
          assert valid[x] "lookup matched a free way";
          assert owner[x].kind != OWNER_NONE & owner[x].tag = t
            "lookup returned a stale or removed entry";
          clearing[x] := true;
          clear_owner(x);
        endif;
      endfor;
      assert !lookup.required | matches > 0 "lookup missed an entry that it must see";
      for x: way_t do
        if owner[x].kind = OWNER_LIVE then
          if owner[x].tag = t then
            assert !lookup.required & matches = 0 "lookup left a stale valid entry";
            owner[x].kind := OWNER_ORPHAN;
          endif;
        endif;
      endfor;

      -- a removed insert loses its queued write
      for s: slot_t do
        if queue[s].present then
          if queue[s].ours & match[queue[s].way] & queue[s].tag = t then
            clear_queue_entry(s);
          endif;
        endif;
      endfor;
      compact_queue();
      undefine lookup;
      lookup.active := false;
    endif;

    -- inserts, against the queue occupancy at the start of the cycle
    count := queue_count();
    for k: way_t do
      accepted[k] := false;
      target[k] := k;
    endfor;
    if kind0 = SLOT_OURS then
      insert(0, tag0, taken, count, accepted[0], target[0]);
    elsif kind0 = SLOT_OTHER & count < QUEUE then
      accepted[0] := true;
      count := count + 1;
    endif;
    if kind1 = SLOT_OURS then
      insert(1, tag1, taken, count, accepted[1], target[1]);
    elsif kind1 = SLOT_OTHER & count < QUEUE then
      accepted[1] := true;
      count := count + 1;
    endif;

    -- address cycle: the queue and this cycle's inserts are compared now
    if drs then
      lookup.active := true;
      lookup.tag := drs_tag;
      for x: way_t do
        lookup.queue_hit[x] := exists s: slot_t do
          queue[s].present & queue[s].ours & queue[s].way = x & queue[s].tag = drs_tag
        endexists;
        lookup.pending[x] := queued(x);
        if taken[x] then
          lookup.pending[x] := true;
          if owner[x].tag = drs_tag then
            lookup.queue_hit[x] := true;
          endif;
        endif;
      endfor;
      lookup.required := read[drs_tag].outstanding & read[drs_tag].tracked &
                         (read[drs_tag].age = 0 | read[drs_tag].age = 4);
    endif;

    -- SRAM writes, oldest first per way, none in an address cycle
    for s: slot_t do
      written[s] := false;
    endfor;
    if !drs then
      for s: slot_t do
        if queue[s].present then
          w := queue[s].way;
          if !writing[w] then
            writing[w] := true;
            written[s] := true;
            if queue[s].ours then
              word[w].known := true;
              word[w].tag := queue[s].tag;
            endif;
          endif;
        endif;
      endfor;
      for s: slot_t do
        if written[s] then
          clear_queue_entry(s);
        endif;
      endfor;
      compact_queue();
    endif;

    -- queue this cycle's inserts in slot order
    for k: way_t do
      if accepted[k] then
        if (k = 0 & kind0 = SLOT_OURS) | (k = 1 & kind1 = SLOT_OURS) then
          push(true, owner[target[k]].tag, target[k]);
        else
          push(false, 0, k);
        endif;
      endif;
    endfor;

    -- age sweep of this set
    if sweep then
      for x: way_t do
        if valid[x] & !clearing[x] then
          if old[x] then
            clearing[x] := true;
            if owner[x].kind = OWNER_LIVE then
              read[owner[x].tag].tracked := false;
            endif;
            clear_owner(x);
          else
            old[x] := true;
          endif;
        endif;
      endfor;
    endif;

    -- a DRS lost on S2M leaves its entry to expire
    if s2m = S2M_LOST then
      for x: way_t do
        if owner[x].kind = OWNER_LIVE then
          if owner[x].tag = drs_tag then
            owner[x].kind := OWNER_ORPHAN;
          endif;
        endif;
      endfor;
      undefine read[drs_tag];
      read[drs_tag].outstanding := false;
    endif;

    -- an expiry in the address cycle wins over the lookup
    if drs then
      lookup.required := lookup.required & read[drs_tag].tracked;
      if read[drs_tag].outstanding then
        undefine read[drs_tag];
        read[drs_tag].outstanding := false;
      endif;
    endif;

    -- valid and age flops
    for x: way_t do
      if clearing[x] then
        valid[x] := false;
        old[x] := false;
      endif;
      if taken[x] then
        valid[x] := true;
        old[x] := false;
      endif;
    endfor;

    -- counters
    for r: tag_t do
      if read[r].outstanding then
        if read[r].age < 4 then
          read[r].age := read[r].age + 1;
        endif;
      endif;
    endfor;
    for s: slot_t do
      if queue[s].present then
        assert queue[s].wait < WAIT_LIMIT "insert waited too long for its write";
        queue[s].wait := queue[s].wait + 1;
      endif;
    endfor;
    if kind0 != SLOT_EMPTY | kind1 != SLOT_EMPTY then
      m2s_gap := 0;
    elsif m2s_gap < GAP then
      m2s_gap := m2s_gap + 1;
    endif;
    if s2m != S2M_NONE then
      s2m_gap := 0;
    elsif s2m_gap < GAP then
      s2m_gap := s2m_gap + 1;
    endif;
  end;
end;

-- shadow table, one core cycle
--
-- An operation reads the set at the edge that ends its start cycle and
-- decides in the next cycle, when a drain writes its way and a purge clears
-- its valid bit. The next operation reads at that same edge, before the
-- write lands, so it takes the written word from a bypass.

ruleset kind: op_kind_t; l: line_t; signature: signature_t; lost: boolean do
  rule "shadow cycle"
    shadow_mode &
    (kind != OP_NONE | l = 0) &
    (kind = OP_DRAIN | signature = 0)
  ==>
  var
    data: array[shadow_way_t] of shadow_word_t;
    hit: boolean;
    way: shadow_way_t;
    free_found: boolean;
    new_write: write_t;
    clearing: array[shadow_way_t] of boolean;
    setting: array[shadow_way_t] of boolean;
  begin
    undefine new_write;
    new_write.active := false;
    for w: shadow_way_t do
      clearing[w] := false;
      setting[w] := false;
    endfor;

    -- second cycle of the operation started last cycle
    if stage.kind != OP_NONE then
      data := stage.data;
      if last_write.active then
        data[last_write.way].line := last_write.line;
        data[last_write.way].signature := last_write.signature;
      endif;
      hit := false;
      for w: shadow_way_t do
        if shadow_valid[w] then
          if data[w].line = stage.line then
            hit := true;
            way := w;
          endif;
        endif;
      endfor;
      assert hit = stage.expect_hit "operation saw the wrong hit";
      if hit then
        assert data[way].signature = stage.expect_signature "operation read a stale signature";
      endif;

      if stage.kind = OP_PURGE & hit then
        clearing[way] := true;
      elsif stage.kind = OP_DRAIN then
        if !hit then
          free_found := false;
          for w: shadow_way_t do
            if !free_found & !shadow_valid[w] then
              way := w;
              free_found := true;
            endif;
          endfor;
          if !free_found then
            way := victim;
            victim := (victim + 1) % SHADOW_WAYS;
          endif;
        endif;
        setting[way] := true;
        new_write.active := true;
        new_write.way := way;
        new_write.line := stage.line;
        new_write.signature := stage.signature;
      endif;
    endif;

    -- M2S content lost, ahead of the operation that starts in this cycle
    if lost then
      for w: shadow_way_t do
        undefine reference[w];
        reference[w].valid := false;
        clearing[w] := true;
      endfor;
    endif;

    -- new operation
    undefine stage;
    stage.kind := kind;
    if kind != OP_NONE then
      stage.line := l;
      stage.data := shadow_word;
      if kind = OP_DRAIN then
        stage.signature := signature;
      endif;
      reference_apply(kind, l, signature);
    endif;

    -- edge: a clear wins over a valid bit set by the drain that ends now
    if new_write.active then
      shadow_word[new_write.way].line := new_write.line;
      shadow_word[new_write.way].signature := new_write.signature;
    endif;
    for w: shadow_way_t do
      if setting[w] then
        shadow_valid[w] := true;
      endif;
      if clearing[w] then
        shadow_valid[w] := false;
      endif;
    endfor;
    last_write := new_write;
  end;
end;

-- request table

invariant "a valid way has exactly one owner"
  forall w: way_t do valid[w] = (owner[w].kind != OWNER_NONE) endforall;

invariant "a written valid way holds its own tag"
  forall w: way_t do
    (valid[w] & !queued(w)) -> (word[w].known & word[w].tag = owner[w].tag)
  endforall;

invariant "a way has at most one queued write"
  forall s: slot_t do forall x: slot_t do
    (s != x & queue[s].present & queue[x].present & queue[s].ours & queue[x].ours) ->
    queue[s].way != queue[x].way
  endforall endforall;

invariant "a live entry belongs to a tracked read"
  forall w: way_t do
    owner[w].kind = OWNER_LIVE ->
    ((read[owner[w].tag].outstanding & read[owner[w].tag].tracked) |
     (lookup.active & lookup.tag = owner[w].tag))
  endforall;

invariant "a tracked read has its entry"
  forall t: tag_t do
    (read[t].outstanding & read[t].tracked) -> live_entry_of(t)
  endforall;

-- shadow table

invariant "shadow table matches the in-order table"
  (shadow_mode & stage.kind = OP_NONE) ->
  (victim = reference_victim &
   forall w: shadow_way_t do
     shadow_valid[w] = reference[w].valid &
     (shadow_valid[w] ->
      (shadow_word[w].line = reference[w].line &
       shadow_word[w].signature = reference[w].signature))
   endforall);

invariant "a line is in one shadow way"
  forall w: shadow_way_t do forall x: shadow_way_t do
    (shadow_mode & w != x & shadow_valid[w] & shadow_valid[x]) ->
    shadow_word[w].line != shadow_word[x].line
  endforall endforall;
