-- Lookup pipeline of one pipe against its insert engine, one rule per clock cycle.

const
  SLOTS: 2;
  STASH: 1;
  CIDS: 5;
  RESULTS: 2;
  WALK_LIMIT: 3;           -- the design walks 8 steps
  COMMANDS: 15;            -- 10 installs, 5 removes

  -- Design review R1 failing cases, both false in the design.
  LATE_INFLIGHT_COMPARE: false;
  LATE_STASH_COMPARE: false;

type
  cid_t: 0..CIDS-1;
  result_t: 0..RESULTS-1;
  table_t: 0..1;
  bucket_t: 0..1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH-1;
  step_t: 1..WALK_LIMIT;
  command_t: 0..COMMANDS;

  entry_t: record
    valid: boolean;
    cid: cid_t;
    result: result_t;
  end;

  lookup_kind_t: enum { NO_LOOKUP, WATCHED, OTHER };

  lookup_t: record
    kind: lookup_kind_t;
    hit: boolean;
    result: result_t;
    expect_hit: boolean;
    expect_result: result_t;
  end;

  phase_t: enum { IDLE, WALK, MOVE };

var
  -- TABLES
  key_table: array [table_t] of array [bucket_t] of array [slot_t] of entry_t;
  stash: array [stash_t] of entry_t;

  -- INSERT ENGINE
  phase: phase_t;
  inflight: entry_t;
  walk_step: step_t;
  walk_table: table_t;
  freed_table: table_t;
  freed_bucket: bucket_t;
  freed_slot: slot_t;

  -- LOOKUP STAGES
  watched: cid_t;
  data_stage: lookup_t;      -- cycle 4, SRAM data registered
  compare_stage: lookup_t;   -- cycle 5, nine-way compare

  -- ARCHITECTURAL STATE
  installed: array [cid_t] of boolean;
  expected: array [cid_t] of result_t;

-- HASHES

-- Table 0 has one bucket and table 1 two, so that CIDs 0 to 3 collide in
-- both tables and a walk can end early through CID 4.
function Bucket(t: table_t; c: cid_t): bucket_t;
begin
  if t = 1 & c = CIDS-1 then
    return 1;
  endif;
  return 0;
end;

function TableBuckets(t: table_t): bucket_t;
begin
  return t;
end;

-- HELPERS

procedure Invalidate(var e: entry_t);
begin
  e.valid := false;
  undefine e.cid;
  undefine e.result;
end;

procedure Set(var e: entry_t; c: cid_t; r: result_t);
begin
  e.valid := true;
  e.cid := c;
  e.result := r;
end;

function Holds(e: entry_t; c: cid_t): boolean;
begin
  return e.valid & e.cid = c;
end;

procedure ClearLookup(var l: lookup_t);
begin
  l.kind := NO_LOOKUP;
  undefine l.hit;
  undefine l.result;
  undefine l.expect_hit;
  undefine l.expect_result;
end;

function FreeSlot(t: table_t; b: bucket_t): boolean;
begin
  for s: slot_t do
    if !key_table[t][b][s].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function LowestFreeSlot(t: table_t; b: bucket_t): slot_t;
begin
  for s: slot_t do
    if !key_table[t][b][s].valid then
      return s;
    endif;
  endfor;
  error "no free slot";
end;

function StashFull(): boolean;
begin
  for i: stash_t do
    if !stash[i].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- One pass over every place, so that the invariant stays cheap.
procedure Count(e: entry_t; var places: array [cid_t] of 0..8; var good: boolean);
begin
  if e.valid then
    places[e.cid] := places[e.cid] + 1;
    if !installed[e.cid] then
      good := false;
    elsif e.result != expected[e.cid] then
      good := false;
    endif;
  endif;
end;

function Owned(): boolean;
var
  places: array [cid_t] of 0..8;
  good: boolean;
begin
  good := true;
  for c: cid_t do
    places[c] := 0;
  endfor;
  for t: table_t do
    for b: bucket_t do
      for s: slot_t do
        Count(key_table[t][b][s], places, good);
      endfor;
    endfor;
  endfor;
  for i: stash_t do
    Count(stash[i], places, good);
  endfor;
  Count(inflight, places, good);
  for c: cid_t do
    if places[c] != (installed[c] ? 1 : 0) then
      good := false;
    endif;
  endfor;
  return good;
end;

-- LOOKUP COMPARES

-- A late compare (the R1 switches) can see an entry that the SRAM read
-- already returned. The hit vector then ORs two copies of one entry, which
-- is harmless while their results agree.
procedure Merge(e: entry_t; c: cid_t; late: boolean; var l: lookup_t);
begin
  if Holds(e, c) then
    if l.hit & !late then
      error "two places hit in one snapshot";
    endif;
    if l.hit & l.result != e.result then
      error "two places hit with different results";
    endif;
    l.hit := true;
    l.result := e.result;
  endif;
end;

procedure CompareTables(c: cid_t; var l: lookup_t);
begin
  for t: table_t do
    for s: slot_t do
      Merge(key_table[t][Bucket(t, c)][s], c, false, l);
    endfor;
  endfor;
end;

procedure CompareStash(c: cid_t; late: boolean; var l: lookup_t);
begin
  for i: stash_t do
    Merge(stash[i], c, late, l);
  endfor;
end;

procedure CompareInflight(c: cid_t; late: boolean; var l: lookup_t);
begin
  Merge(inflight, c, late, l);
end;

-- INSERT ENGINE

procedure Install(c: cid_t; r: result_t);
var
  done: boolean;
  b: bucket_t;
  s: slot_t;
begin
  -- update in place
  done := false;
  for t: table_t do
    for s: slot_t do
      if Holds(key_table[t][Bucket(t, c)][s], c) then
        key_table[t][Bucket(t, c)][s].result := r;
        done := true;
      endif;
    endfor;
  endfor;
  for i: stash_t do
    if Holds(stash[i], c) then
      stash[i].result := r;
      done := true;
    endif;
  endfor;
  if done then
    expected[c] := r;
    return;
  endif;

  -- free slot in either bucket
  for t: table_t do
    if !done & FreeSlot(t, Bucket(t, c)) then
      Set(key_table[t][Bucket(t, c)][LowestFreeSlot(t, Bucket(t, c))], c, r);
      done := true;
    endif;
  endfor;
  if done then
    installed[c] := true;
    expected[c] := r;
    return;
  endif;

  -- rejected
  if StashFull() then
    return;
  endif;

  -- first displacement: the victim moves into the in-flight register at the same edge
  b := Bucket(0, c);
  s := 0;
  inflight := key_table[0][b][s];
  Set(key_table[0][b][s], c, r);
  installed[c] := true;
  expected[c] := r;
  phase := WALK;
  walk_step := 1;
  walk_table := 1;
end;

procedure Walk();
var
  b: bucket_t;
  s: slot_t;
  victim: entry_t;
  placed: boolean;
begin
  b := Bucket(walk_table, inflight.cid);

  -- free slot ends the walk
  if FreeSlot(walk_table, b) then
    key_table[walk_table][b][LowestFreeSlot(walk_table, b)] := inflight;
    Invalidate(inflight);
    phase := IDLE;
    undefine walk_step;
    undefine walk_table;
    return;
  endif;

  -- walk limit reached: the stash must have room, because the walk began only with a free entry
  if walk_step = WALK_LIMIT then
    placed := false;
    for i: stash_t do
      if !placed & !stash[i].valid then
        stash[i] := inflight;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "walk ended with the stash full";
    endif;
    Invalidate(inflight);
    phase := IDLE;
    undefine walk_step;
    undefine walk_table;
    return;
  endif;

  -- next displacement
  walk_step := walk_step + 1;
  s := (walk_step - 1) % SLOTS;
  victim := key_table[walk_table][b][s];
  key_table[walk_table][b][s] := inflight;
  inflight := victim;
  walk_table := 1 - walk_table;
end;

procedure Remove(c: cid_t);
begin
  for i: stash_t do
    if Holds(stash[i], c) then
      Invalidate(stash[i]);
      installed[c] := false;
      undefine expected[c];
      return;
    endif;
  endfor;

  for t: table_t do
    for s: slot_t do
      if Holds(key_table[t][Bucket(t, c)][s], c) then
        Invalidate(key_table[t][Bucket(t, c)][s]);
        installed[c] := false;
        undefine expected[c];
        for i: stash_t do
          if stash[i].valid & phase = IDLE then
            if Bucket(t, stash[i].cid) = Bucket(t, c) then
              phase := MOVE;
              freed_table := t;
              freed_bucket := Bucket(t, c);
              freed_slot := s;
            endif;
          endif;
        endfor;
        return;
      endif;
    endfor;
  endfor;
end;

-- The stash entry is cleared at the edge that writes the freed slot, so it
-- is in exactly one place at every edge.
procedure MoveBack();
var
  moved: boolean;
begin
  moved := false;
  for i: stash_t do
    if !moved & stash[i].valid then
      if Bucket(freed_table, stash[i].cid) = freed_bucket then
        key_table[freed_table][freed_bucket][freed_slot] := stash[i];
        Invalidate(stash[i]);
        moved := true;
      endif;
    endif;
  endfor;
  assert moved "no stash entry to move back";
  phase := IDLE;
  undefine freed_table;
  undefine freed_bucket;
  undefine freed_slot;
end;

procedure StartCommand(command: command_t);
var
  c: cid_t;
begin
  if command <= CIDS * RESULTS then
    c := (command - 1) / RESULTS;
    Install(c, (command - 1) % RESULTS);
  else
    c := command - CIDS * RESULTS - 1;
    Remove(c);
  endif;
end;

-- START

ruleset w: cid_t do
  startstate "empty tables"
  begin
    for t: table_t do
      for b: bucket_t do
        for s: slot_t do
          Invalidate(key_table[t][b][s]);
        endfor;
      endfor;
    endfor;
    for i: stash_t do
      Invalidate(stash[i]);
    endfor;
    Invalidate(inflight);
    phase := IDLE;
    undefine walk_step;
    undefine walk_table;
    undefine freed_table;
    undefine freed_bucket;
    undefine freed_slot;
    watched := w;
    ClearLookup(data_stage);
    ClearLookup(compare_stage);
    for c: cid_t do
      installed[c] := false;
      undefine expected[c];
    endfor;
  end;
end;

-- CLOCK CYCLE

-- issue: lookup in its address cycle (cycle 3). command: with the engine
-- idle, 0 waits and 1 to COMMANDS starts that command; with it busy, 0
-- waits and 1 takes the next write.
ruleset issue: lookup_kind_t; command: command_t do
  rule "cycle"
    (issue = NO_LOOKUP | data_stage.kind = NO_LOOKUP)
    & (phase = IDLE | command <= 1)
  ==>
  var
    address: lookup_t;
    final: lookup_t;
  begin
    -- compare stage, cycle 5
    if compare_stage.kind = WATCHED then
      final := compare_stage;
      if LATE_STASH_COMPARE then
        CompareStash(watched, true, final);
      endif;
      if LATE_INFLIGHT_COMPARE then
        CompareInflight(watched, true, final);
      endif;
      if final.hit != final.expect_hit then
        error "lookup hit differs from the table state at its address cycle";
      endif;
      if final.hit & final.result != final.expect_result then
        error "lookup result differs from the table state at its address cycle";
      endif;
    endif;

    -- address stage, cycle 3
    ClearLookup(address);
    if issue = WATCHED then
      address.kind := WATCHED;
      address.hit := false;
      CompareTables(watched, address);
      if !LATE_STASH_COMPARE then
        CompareStash(watched, false, address);
      endif;
      if !LATE_INFLIGHT_COMPARE then
        CompareInflight(watched, false, address);
      endif;
      if !address.hit then
        undefine address.result;
      endif;
      address.expect_hit := installed[watched];
      if installed[watched] then
        address.expect_result := expected[watched];
      endif;
    elsif issue = OTHER then
      address.kind := OTHER;
      undefine address.hit;
    endif;

    -- insert engine, free cycles only
    if issue = NO_LOOKUP & command != 0 then
      if phase = IDLE then
        StartCommand(command);
      elsif phase = WALK then
        Walk();
      else
        MoveBack();
      endif;
    endif;

    -- advance
    compare_stage := data_stage;
    if compare_stage.kind = OTHER then
      ClearLookup(compare_stage);
    endif;
    data_stage := address;
  end;
end;

-- PROPERTIES

invariant "every installed entry is in exactly one place with its own result"
  Owned();

invariant "every table entry is in its own bucket"
  forall t: table_t do forall b: bucket_t do forall s: slot_t do
    key_table[t][b][s].valid ->
      (b <= TableBuckets(t) & Bucket(t, key_table[t][b][s].cid) = b)
  endforall endforall endforall;

invariant "an entry is in flight only during a walk"
  inflight.valid = (phase = WALK);

liveness "the engine returns to idle"
  phase = IDLE;
