-- Table commands from the command hub to the command queues and insert engines of the pipes.

const
  PIPES: 2;
  DEPTH: 2;                -- the design queues 4
  CIDS: 1;
  KEYS: 2;
  HASHES: 1;               -- the design has 2

  -- Design review R4 failing case, false in the design. Hash keys are then
  -- written by the register bus to every pipe at once, and each pipe takes
  -- the write only while its own tables and stash are empty.
  KEYS_BY_REGISTER: false;

type
  pipe_t: 0..PIPES-1;
  cid_t: 0..CIDS-1;
  key_t: 0..KEYS-1;
  hash_t: 0..HASHES-1;
  count_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  pending_t: 0..2*DEPTH+1;

  opcode_t: enum { INSTALL, REMOVE, STAGE_KEY, LOAD_KEYS };

  command_t: record
    opcode: opcode_t;
    cid: cid_t;
    select: hash_t;
    key: key_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [position_t] of command_t;
  end;

  tables_t: record
    present: array [cid_t] of boolean;
    placed: array [cid_t] of array [hash_t] of key_t;   -- keys in use when installed
    active: array [hash_t] of key_t;
    staged: array [hash_t] of key_t;
  end;

var
  -- TOP
  port_valid: boolean;          -- command input register
  port: command_t;
  credits: array [pipe_t] of count_t;
  link: array [pipe_t] of queue_t;      -- hub to slice to pipe
  credit_link: array [pipe_t] of count_t;

  -- PIPES
  queue: array [pipe_t] of queue_t;
  busy: array [pipe_t] of boolean;
  current: array [pipe_t] of command_t;
  tables: array [pipe_t] of tables_t;

-- HELPERS

procedure Push(var q: queue_t; c: command_t);
begin
  if q.count = DEPTH then
    error "command arrives at a full queue";
  endif;
  q.entry[q.count] := c;
  q.count := q.count + 1;
end;

procedure Pop(var q: queue_t; var c: command_t);
begin
  c := q.entry[0];
  for i: position_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function Empty(t: tables_t): boolean;
begin
  for c: cid_t do
    if t.present[c] then
      return false;
    endif;
  endfor;
  return true;
end;

-- TABLE UPDATE

procedure Apply(var t: tables_t; c: command_t);
begin
  switch c.opcode
  case INSTALL:
    if !t.present[c.cid] then
      t.present[c.cid] := true;
      t.placed[c.cid] := t.active;
    endif;
  case REMOVE:
    t.present[c.cid] := false;
    undefine t.placed[c.cid];
  case STAGE_KEY:
    t.staged[c.select] := c.key;
  case LOAD_KEYS:
    if Empty(t) then
      t.active := t.staged;
    endif;
  endswitch;
end;

-- REPLICA CHECK

-- Commands that pipe p holds and has not applied, oldest first.
function Pending(p: pipe_t): pending_t;
begin
  return (busy[p] ? 1 : 0) + queue[p].count + link[p].count;
end;

function PendingCommand(p: pipe_t; n: pending_t): command_t;
var
  i: pending_t;
begin
  i := n;
  if busy[p] then
    if i = 0 then
      return current[p];
    endif;
    i := i - 1;
  endif;
  if i < queue[p].count then
    return queue[p].entry[i];
  endif;
  return link[p].entry[i - queue[p].count];
end;

function SameTables(a: tables_t; b: tables_t): boolean;
begin
  for c: cid_t do
    if a.present[c] != b.present[c] then
      return false;
    endif;
    if a.present[c] then
      for h: hash_t do
        if a.placed[c][h] != b.placed[c][h] then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  for h: hash_t do
    if a.active[h] != b.active[h] | a.staged[h] != b.staged[h] then
      return false;
    endif;
  endfor;
  return true;
end;

-- Pipe p, which lags behind pipe q, must reach the tables of q by applying
-- the commands that q has applied and p still holds.
function Replica(p: pipe_t; q: pipe_t): boolean;
var
  t: tables_t;
begin
  t := tables[p];
  for n: pending_t do
    if n < Pending(p) - Pending(q) then
      Apply(t, PendingCommand(p, n));
    endif;
  endfor;
  return SameTables(t, tables[q]);
end;

-- START

startstate "reset"
begin
  port_valid := false;
  undefine port;
  for p: pipe_t do
    credits[p] := DEPTH;
    link[p].count := 0;
    undefine link[p].entry;
    credit_link[p] := 0;
    queue[p].count := 0;
    undefine queue[p].entry;
    busy[p] := false;
    undefine current[p];
    for c: cid_t do
      tables[p].present[c] := false;
      undefine tables[p].placed[c];
    endfor;
    for h: hash_t do
      tables[p].active[h] := 0;
      tables[p].staged[h] := 0;
    endfor;
  endfor;
end;

-- COMMAND PORT

ruleset c: cid_t do
  rule "port: install"
    !port_valid
  ==>
  begin
    port_valid := true;
    undefine port;
    port.opcode := INSTALL;
    port.cid := c;
  end;

  rule "port: remove"
    !port_valid
  ==>
  begin
    port_valid := true;
    undefine port;
    port.opcode := REMOVE;
    port.cid := c;
  end;
end;

ruleset h: hash_t; k: key_t do
  rule "port: stage key"
    !port_valid
  ==>
  begin
    port_valid := true;
    undefine port;
    port.opcode := STAGE_KEY;
    port.select := h;
    port.key := k;
  end;
end;

rule "port: load keys"
  !port_valid
==>
begin
  port_valid := true;
  undefine port;
  port.opcode := LOAD_KEYS;
end;

-- COMMAND HUB

rule "hub: issue to every pipe"
  port_valid & forall p: pipe_t do credits[p] > 0 endforall
==>
begin
  for p: pipe_t do
    credits[p] := credits[p] - 1;
    Push(link[p], port);
  endfor;
  port_valid := false;
  undefine port;
end;

ruleset p: pipe_t do
  rule "hub: credit returns"
    credit_link[p] > 0
  ==>
  begin
    if credits[p] = DEPTH then
      error "credit returns to a hub that holds every credit";
    endif;
    credit_link[p] := credit_link[p] - 1;
    credits[p] := credits[p] + 1;
  end;

  -- PIPE

  rule "pipe: command reaches the queue"
    link[p].count > 0
  ==>
  var
    c: command_t;
  begin
    Pop(link[p], c);
    Push(queue[p], c);
  end;

  rule "pipe: engine takes a command"
    !busy[p] & queue[p].count > 0
  ==>
  begin
    Pop(queue[p], current[p]);
    busy[p] := true;
    if credit_link[p] = DEPTH then
      error "credit link overruns";
    endif;
    credit_link[p] := credit_link[p] + 1;
  end;

  rule "pipe: engine applies the command"
    busy[p]
  ==>
  begin
    Apply(tables[p], current[p]);
    busy[p] := false;
    undefine current[p];
  end;
end;

-- REGISTER BUS

ruleset h: hash_t; k: key_t do
  rule "register: hash key to every pipe"
    KEYS_BY_REGISTER
  ==>
  begin
    for p: pipe_t do
      if Empty(tables[p]) then
        tables[p].active[h] := k;
        tables[p].staged[h] := k;
      endif;
    endfor;
  end;
end;

-- PROPERTIES

invariant "credits, links and queues account for every queue entry"
  forall p: pipe_t do
    credits[p] + link[p].count + queue[p].count + credit_link[p] = DEPTH
  endforall;

invariant "every pipe applies the same commands in the same order"
  forall p: pipe_t do forall q: pipe_t do
    Pending(p) >= Pending(q) -> Replica(p, q)
  endforall endforall;

invariant "every entry is placed under the keys in use"
  forall p: pipe_t do forall c: cid_t do
    tables[p].present[c] ->
      forall h: hash_t do tables[p].placed[c][h] = tables[p].active[h] endforall
  endforall endforall;

liveness "every command is applied and every credit returns"
  !port_valid & forall p: pipe_t do
    !busy[p] & queue[p].count = 0 & link[p].count = 0 & credits[p] = DEPTH
  endforall;
