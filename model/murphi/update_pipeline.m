-- Partition update pipeline

const
  LEVELS: 3;
  ROWS: 4;
  STAGES: 10;
  KEYS: 2;
  REQUESTS: 12;

type
  Level: 0..LEVELS-1;
  Row: 0..ROWS-1;
  Stage: 0..STAGES-1;
  KeyId: 0..KEYS-1;
  Nibble: 0..1;
  Base: 0..ROWS-1;
  Index: 0..1;
  Action: 0..3;
  Kind: 0..2;
  Step: 0..REQUESTS;
  ReqId: 0..REQUESTS-1;
  Word: 0..15;
  Result: 0..11;

  Slot: record
    child: Base;
    leaf: Index;
  end;

  Entry: record
    action: Action;
    priority: 0..1;
  end;

  Tables: record
    root_enable: boolean;
    root_base: Base;
    level: array [Level] of array [Row] of Slot;
    range: array [Index] of Entry;
    exact: array [Index] of Entry;
    default: Action;
  end;

  Target: enum { ROOT, TRIE, RANGE, EXACT, DEFAULT };

  Req: record
    read: boolean;
    target: Target;
    level: Level;
    row: Row;
    slot: Slot;
    entry: Entry;
    value: Action;
    enable: boolean;
  end;

  -- Undefined fields are not yet known or no longer needed.
  Lookup: record
    key: KeyId;
    expect: Result;
    base: Base;
    range: Index;
    exact: Index;
    action: Action;
    kind: Kind;
  end;

  Cell: record
    valid: boolean;
    lookup: Lookup;
  end;

var
  tables: Tables;
  pipe: array [Stage] of Cell;
  marked: boolean;
  mark_stage: Stage;
  current: ReqId;
  read_data: Word;
  read_pending: boolean;
  next: Step;

-- Keys, three nibbles of one bit

function KeyNibble(key: KeyId; level: Level): Nibble;
begin
  if key = 0 & level < 2 then
    return 1;
  end;
  return 0;
end;

-- Tables as left behind by earlier traffic

procedure InitialTables(var t: Tables);
begin
  t.root_enable := false;
  t.root_base := 0;
  for l: Level do
    for r: Row do
      t.level[l][r].child := 0;
      t.level[l][r].leaf := 0;
    end;
  end;
  t.level[0][1].child := 1;
  t.level[0][1].leaf := 1;
  t.level[1][1].child := 1;
  t.level[1][0].leaf := 1;
  t.level[2][0].leaf := 1;
  t.level[2][1].leaf := 1;
  for i: Index do
    t.range[i].action := 0;
    t.range[i].priority := 0;
    t.exact[i].action := 0;
    t.exact[i].priority := 0;
  end;
  t.range[1].action := 1;
  t.exact[1].action := 2;
  t.default := 0;
end;

-- Request sequence

procedure SlotWrite(var q: Req; level: Level; row: Row; child: Base; leaf: Index);
begin
  q.read := false;
  q.target := TRIE;
  q.level := level;
  q.row := row;
  q.slot.child := child;
  q.slot.leaf := leaf;
end;

procedure Script(i: ReqId; var q: Req);
begin
  undefine q;
  switch i
  case 0:
    q.read := false;
    q.target := ROOT;
    q.enable := true;
    q.row := 1;
  case 1:
    SlotWrite(q, 2, 3, 0, 1);
  case 2:
    SlotWrite(q, 1, 0, 3, 0);
  case 3:
    -- publish the subtree
    SlotWrite(q, 0, 2, 3, 0);
  case 4:
    q.read := true;
    q.target := TRIE;
    q.level := 0;
    q.row := 2;
  case 5:
    q.read := false;
    q.target := EXACT;
    q.row := 1;
    q.entry.action := 3;
    q.entry.priority := 1;
  case 6:
    q.read := false;
    q.target := DEFAULT;
    q.value := 2;
  case 7:
    -- unlink the subtree
    SlotWrite(q, 0, 2, 0, 0);
  case 8:
    -- reuse a freed node with no fence before it
    SlotWrite(q, 1, 0, 1, 1);
  case 9:
    q.read := true;
    q.target := TRIE;
    q.level := LEVELS - 1;
    q.row := 1;
  case 10:
    -- change a row that live lookups read
    SlotWrite(q, LEVELS - 1, 1, 0, 0);
  case 11:
    q.read := false;
    q.target := ROOT;
    q.enable := false;
    q.row := 0;
  end;
end;

function ApplyStage(q: Req): Stage;
begin
  switch q.target
  case ROOT:
    return 1;
  case TRIE:
    return 2 * q.level + 1;
  case RANGE, EXACT:
    return 2 * LEVELS + 1;
  else
    return STAGES - 1;
  end;
end;

procedure Apply(var t: Tables; q: Req);
begin
  if q.read then
    return;
  end;
  switch q.target
  case ROOT:
    t.root_enable := q.enable;
    t.root_base := q.row;
  case TRIE:
    t.level[q.level][q.row] := q.slot;
  case RANGE:
    t.range[q.row] := q.entry;
  case EXACT:
    t.exact[q.row] := q.entry;
  case DEFAULT:
    t.default := q.value;
  end;
end;

function Item(t: Tables; q: Req): Word;
begin
  switch q.target
  case ROOT:
    return (t.root_enable ? 4 : 0) + t.root_base;
  case TRIE:
    return 2 * t.level[q.level][q.row].child + t.level[q.level][q.row].leaf;
  case RANGE:
    return 2 * t.range[q.row].action + t.range[q.row].priority;
  case EXACT:
    return 2 * t.exact[q.row].action + t.exact[q.row].priority;
  else
    return t.default;
  end;
end;

-- Walk one level, as at the stage where the level's SRAM samples its address

procedure WalkLevel(t: Tables; level: Level; var x: Lookup);
var row: Row;
begin
  if x.base = 0 then
    return;
  end;
  row := (x.base + KeyNibble(x.key, level)) % ROWS;
  if level = LEVELS - 1 then
    x.exact := t.level[level][row].leaf;
    x.base := 0;
  else
    if t.level[level][row].leaf != 0 then
      x.range := t.level[level][row].leaf;
    end;
    x.base := t.level[level][row].child;
  end;
end;

procedure EnterWalk(t: Tables; var x: Lookup);
begin
  x.range := 0;
  x.exact := 0;
  if t.root_enable & t.root_base != 0 then
    x.base := t.root_base;
    WalkLevel(t, 0, x);
  else
    x.base := 0;
  end;
end;

procedure ReadActions(t: Tables; var x: Lookup);
begin
  if x.exact != 0 & (x.range = 0 | t.exact[x.exact].priority >= t.range[x.range].priority) then
    x.action := t.exact[x.exact].action;
    x.kind := 2;
  elsif x.range != 0 then
    x.action := t.range[x.range].action;
    x.kind := 1;
  else
    x.kind := 0;
  end;
  undefine x.base;
  undefine x.range;
  undefine x.exact;
end;

procedure Merge(t: Tables; var x: Lookup);
begin
  if x.kind = 0 then
    x.action := t.default;
  end;
end;

-- Reference: the tables after the first `prefix` requests, walked at once

function Expected(key: KeyId; prefix: Step): Result;
var t: Tables;
    q: Req;
    x: Lookup;
begin
  InitialTables(t);
  for i: ReqId do
    if i < prefix then
      Script(i, q);
      Apply(t, q);
    end;
  end;
  undefine x;
  x.key := key;
  EnterWalk(t, x);
  for l: Level do
    if l > 0 then
      WalkLevel(t, l, x);
    end;
  end;
  ReadActions(t, x);
  Merge(t, x);
  return 3 * x.action + x.kind;
end;

function ExpectedItem(i: ReqId): Word;
var t: Tables;
    q: Req;
begin
  InitialTables(t);
  for j: ReqId do
    if j < i then
      Script(j, q);
      Apply(t, q);
    end;
  end;
  Script(i, q);
  return Item(t, q);
end;

startstate "after reset"
begin
  InitialTables(tables);
  for s: Stage do
    pipe[s].valid := false;
    undefine pipe[s].lookup;
  end;
  marked := false;
  undefine mark_stage;
  undefine current;
  read_pending := false;
  undefine read_data;
  next := 0;
end;

-- One clock edge. The input is a key or an idle slot, and the next
-- request is always waiting in the queue.

ruleset input: 0..KEYS do
  rule "clock"
    true
  ==>
  var old: Tables;
      q: Req;
      x: Lookup;
      retired: boolean;
  begin
    old := tables;
    retired := false;

    -- retire a read one edge after its item was read
    if marked & read_pending then
      Script(current, q);
      if q.target = TRIE & q.level = LEVELS - 1 then
        for s: Stage do
          if pipe[s].valid & s > mark_stage & s < 2 * LEVELS then
            error "last-level read answered before an older lookup left the walk";
          end;
        end;
      end;
      if read_data != ExpectedItem(current) then
        error "read returned the wrong data";
      end;
      read_pending := false;
      undefine read_data;
      retired := true;
      marked := false;
      undefine mark_stage;
      undefine current;
    end;

    -- check the result leaving the merge
    if pipe[STAGES - 1].valid then
      x := pipe[STAGES - 1].lookup;
      if 3 * x.action + x.kind != x.expect then
        error "lookup saw tables that no request prefix gives";
      end;
    end;

    -- advance lookups, each reading the tables as they stood before the edge
    for s: Stage do
      if s > 0 then
        pipe[STAGES - s] := pipe[STAGES - 1 - s];
        if pipe[STAGES - s].valid then
          x := pipe[STAGES - s].lookup;
          if STAGES - s = 1 then
            EnterWalk(old, x);
          elsif STAGES - s = 3 then
            WalkLevel(old, 1, x);
          elsif STAGES - s = 5 then
            WalkLevel(old, 2, x);
          elsif STAGES - s = 2 * LEVELS + 1 then
            ReadActions(old, x);
          elsif STAGES - s = STAGES - 1 then
            Merge(old, x);
          end;
          pipe[STAGES - s].lookup := x;
        end;
      end;
    end;

    -- advance the marked slot and apply its request
    if marked then
      if mark_stage = STAGES - 1 then
        error "request left the pipeline unapplied";
      end;
      mark_stage := mark_stage + 1;
      Script(current, q);
      if mark_stage = ApplyStage(q) then
        if q.read then
          read_data := Item(old, q);
          read_pending := true;
        else
          Apply(tables, q);
          retired := true;
          marked := false;
          undefine mark_stage;
          undefine current;
        end;
      end;
    end;

    -- fill the input register
    if input < KEYS then
      pipe[0].valid := true;
      undefine pipe[0].lookup;
      pipe[0].lookup.key := input;
      pipe[0].lookup.expect := Expected(input, next);
    else
      pipe[0].valid := false;
      undefine pipe[0].lookup;
      -- take the slot only after the edge at which the last request retired
      if input = KEYS & !marked & !retired & next < REQUESTS then
        marked := true;
        mark_stage := 0;
        current := next;
        next := next + 1;
      end;
    end;
  end;
end;

liveness "every request retires"
  next = REQUESTS & !marked;
