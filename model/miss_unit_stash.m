-- CONSTANTS

const
  LINES: 4;
  TOKENS: 4;          -- requests in flight at once
  ROWS: 4;            -- subentry rows
  ROW_SUBS: 2;        -- subentries in a row
  QUEUE: 2;           -- miss queue entries
  STASH_ENTRIES: 1;
  MAX_LIMIT: 1;       -- displacement limit, chosen at start from 0 to MAX_LIMIT

  -- Each rule below can be turned off to watch the checker find the failure
  -- that it prevents (see make mutants).
  MISS_BYPASS: true;            -- miss lookups and insertion steps compare the entry being written this cycle
  FILL_BYPASS: true;            -- so do fill lookups
  STEP_COMPARE: true;           -- lookups compare the displacement step register
  HELD_COMPARE: true;           -- lookups compare the held entry
  FILLS_BETWEEN_RUNS: true;     -- a waiting fill never enters an insertion run
  STASH_COMPARE: true;          -- lookups compare the stash, registered in the issue cycle
  STASH_VALID_AT_COMPARE: true; -- the registered stash hit is masked by the valid bit of the compare cycle
  MOVE_IN_EMPTY_CYCLE: true;    -- the held entry moves into the stash only while the lookup stage is empty
  NO_ISSUE_WHILE_MOVING: true;  -- nothing issues while the held entry can move
  COMPARE_WHEN_DISABLED: true;  -- the stash is compared while stash_enable is 0

-- TYPES

type
  Line: scalarset(LINES);
  Table: 0..1;
  Index: 0..0;
  WayIndex: 0..1;
  StashIndex: 0..STASH_ENTRIES-1;
  Token: scalarset(TOKENS);
  Row: scalarset(ROWS);
  SubIndex: 0..ROW_SUBS-1;
  Waiters: 1..TOKENS;
  Moves: 0..MAX_LIMIT;

  Entry: record
    line: Line;
    head: Row;
    tail: Row;
    count: Waiters;
  end;

  Slot: record
    valid: boolean;
    e: Entry;
  end;

  TableWrite: record
    valid: boolean;
    tbl: Table;
    idx: Index;
    slot: Slot;
  end;

  StepRegister: record
    valid: boolean;
    e: Entry;
    tbl: Table;       -- table the entry goes into next
    moves: Moves;
  end;

  HeldEntry: record
    valid: boolean;
    e: Entry;
  end;

  Miss: record
    token: Token;
    line: Line;
  end;

  LineRef: record
    valid: boolean;
    line: Line;
  end;

  Walker: record
    busy: boolean;
    line: Line;
    row: Row;
    sub: SubIndex;
    left: Waiters;
  end;

  SubentryRow: record
    free: boolean;
    next: Row;
    sub: array [SubIndex] of Token;
  end;

  Requester: record
    waiting: boolean;
    line: Line;
  end;

  Bank: record
    tables: array [Table] of array [Index] of Slot;
    wr: TableWrite;
    step: StepRegister;
    held: HeldEntry;
    stash: array [StashIndex] of Slot;
    compared: array [StashIndex] of LineRef;   -- stash keys as the issue cycle saw them
    quiet_issue: boolean;           -- nothing was issued last cycle, so no lookup now
    held_at_issue: boolean;         -- an entry was held in the issue cycle of this cycle's lookup
    stash_enable: boolean;
    queue: array [0..QUEUE-1] of Miss;
    queued: 0..QUEUE;
    fill: LineRef;                  -- one-line fill queue
    walker: Walker;
    install: LineRef;               -- tag write of the last fill, one cycle after its lookup
    ways: array [WayIndex] of LineRef;
    rows: array [Row] of SubentryRow;
    read_out: array [Line] of boolean;
    req: array [Token] of Requester;
    next_req: record valid: boolean; token: Token; line: Line; end;
    next_fill: LineRef;
  end;

  Place: enum { NOWHERE, IN_TABLE, IN_STEP, IN_HELD, IN_STASH };

  Found: record
    place: Place;
    tbl: Table;
    idx: Index;
    entry: StashIndex;
    e: Entry;
  end;

-- STATE

var
  limit: Moves;
  b: Bank;

-- HASHES

-- One slot a table, so every line shares both slots with every other line
-- and the lines are symmetric.
function Hash(t: Table; l: Line): Index;
begin
  return 0;
end;

-- TABLE VIEWS

-- A lookup sees the registered read data and valid bits of this cycle,
-- overridden by the write that is performed in this cycle.
function Seen(var s: Bank; t: Table; i: Index; bypass: boolean): Slot;
begin
  if bypass & s.wr.valid & s.wr.tbl = t & s.wr.idx = i then
    return s.wr.slot;
  endif;
  return s.tables[t][i];
end;

-- The slot once the write in flight has landed, used by the checks.
function Actual(var s: Bank; t: Table; i: Index): Slot;
begin
  if s.wr.valid & s.wr.tbl = t & s.wr.idx = i then
    return s.wr.slot;
  endif;
  return s.tables[t][i];
end;

-- The stash hit was registered in the issue cycle, a cycle before this one,
-- and the entry's valid bit is read again now.
function StashHit(var s: Bank; k: StashIndex; l: Line): boolean;
begin
  if !STASH_COMPARE | (!COMPARE_WHEN_DISABLED & !s.stash_enable) then
    return false;
  endif;
  return s.compared[k].valid & s.compared[k].line = l
       & (s.stash[k].valid | !STASH_VALID_AT_COMPARE);
end;

function Find(var s: Bank; l: Line; bypass: boolean): Found;
var found: Found;
    view: Slot;
begin
  found.place := NOWHERE;
  for t: Table do
    view := Seen(s, t, Hash(t, l), bypass);
    if found.place = NOWHERE & view.valid & view.e.line = l then
      found.place := IN_TABLE;
      found.tbl := t;
      found.idx := Hash(t, l);
      found.e := view.e;
    endif;
  end;
  if found.place = NOWHERE & STEP_COMPARE & s.step.valid & s.step.e.line = l then
    found.place := IN_STEP;
    found.e := s.step.e;
  endif;
  if found.place = NOWHERE & HELD_COMPARE & s.held.valid & s.held.e.line = l then
    found.place := IN_HELD;
    found.e := s.held.e;
  endif;
  for k: StashIndex do
    if found.place = NOWHERE & StashHit(s, k, l) then
      found.place := IN_STASH;
      found.entry := k;
      found.e := s.stash[k].e;
    endif;
  end;
  return found;
end;

function Present(var s: Bank; l: Line): boolean;
begin
  return exists w: WayIndex do s.ways[w].valid & s.ways[w].line = l endexists;
end;

function StashRoom(var s: Bank): boolean;
begin
  return exists k: StashIndex do !s.stash[k].valid endexists;
end;

function MoveWanted(var s: Bank): boolean;
begin
  return s.held.valid & s.stash_enable & StashRoom(s);
end;

-- REGISTER HELPERS

procedure SetWrite(t: Table; i: Index; valid: boolean; e: Entry);
begin
  b.wr.valid := true;
  b.wr.tbl := t;
  b.wr.idx := i;
  b.wr.slot.valid := valid;
  if valid then
    b.wr.slot.e := e;
  else
    undefine b.wr.slot.e;
  endif;
end;

procedure ClearStep();
begin
  b.step.valid := false;
  undefine b.step.e;
  undefine b.step.tbl;
  undefine b.step.moves;
end;

procedure ClearHeld();
begin
  b.held.valid := false;
  undefine b.held.e;
end;

-- A freed entry keeps its fields, as the flip-flops do, only where a check
-- without the valid mask can read them.
procedure FreeStash(k: StashIndex);
begin
  b.stash[k].valid := false;
  if STASH_VALID_AT_COMPARE then
    undefine b.stash[k].e;
  endif;
end;

procedure TakeRow(var r: Row; var ok: boolean);
begin
  ok := false;
  for k: Row do
    if !ok & b.rows[k].free then
      r := k;
      ok := true;
    endif;
  end;
  if ok then
    b.rows[r].free := false;
  endif;
end;

procedure FreeRow(r: Row);
begin
  assert !b.rows[r].free "row freed twice";
  b.rows[r].free := true;
  undefine b.rows[r].next;
  undefine b.rows[r].sub;
end;

procedure PopQueue();
begin
  for k: 0..QUEUE-2 do
    b.queue[k] := b.queue[k+1];
  end;
  undefine b.queue[QUEUE-1];
  b.queued := b.queued - 1;
end;

procedure Answer(t: Token; l: Line);
begin
  assert b.req[t].waiting "answer to a request that is not waiting";
  assert b.req[t].line = l "answer from the fill of another line";
  b.req[t].waiting := false;
  undefine b.req[t].line;
end;

-- CONTROLLER

procedure RunStep(var o: Bank);
var e: Entry;
    t: Table;
    i: Index;
    view: Slot;
begin
  e := o.step.e;
  t := o.step.tbl;
  i := Hash(t, e.line);
  view := Seen(o, t, i, MISS_BYPASS);
  ClearStep();

  if !view.valid then
    SetWrite(t, i, true, e);
  elsif o.step.moves < limit then
    SetWrite(t, i, true, e);
    b.step.valid := true;
    b.step.e := view.e;
    b.step.tbl := 1 - t;
    b.step.moves := o.step.moves + 1;
  else
    assert !o.held.valid "second held entry";
    cover "run leaves an entry over" true;
    b.held.valid := true;
    b.held.e := e;
  endif;
end;

procedure FillLookup(var o: Bank);
var found: Found;
    l: Line;
    stored: Slot;
begin
  l := o.fill.line;
  found := Find(o, l, FILL_BYPASS);
  assert found.place != NOWHERE "fill finds no miss entry";

  if found.place = IN_TABLE then
    stored := o.tables[found.tbl][found.idx];
    cover "fill looked up in the cycle after a merge into its entry"
      o.wr.valid & o.wr.tbl = found.tbl & o.wr.idx = found.idx
      & stored.valid & stored.e.line = l & stored.e.count < found.e.count;
    SetWrite(found.tbl, found.idx, false, found.e);
  elsif found.place = IN_STEP then
    ClearStep();
  elsif found.place = IN_HELD then
    cover "fill answers the held entry" true;
    cover "fill answers the held entry while it waits to move" MoveWanted(o);
    ClearHeld();
  else
    assert o.stash[found.entry].valid "fill answers a freed stash entry";
    cover "fill answers a stash entry" true;
    cover "fill answers a stash entry with two waiters" found.e.count > 1;
    cover "fill answers a stash entry while the stash is disabled" !o.stash_enable;
    cover "fill answers a stash entry while an entry is held" o.held.valid;
    FreeStash(found.entry);
  endif;

  b.walker.busy := true;
  b.walker.line := l;
  b.walker.row := found.e.head;
  b.walker.sub := 0;
  b.walker.left := found.e.count;
  b.install.valid := true;
  b.install.line := l;
  b.fill.valid := false;
  undefine b.fill.line;
end;

function HeldHasRoom(var o: Bank): boolean;
var view: Slot;
begin
  for t: Table do
    view := Seen(o, t, Hash(t, o.held.e.line), MISS_BYPASS);
    if !view.valid then return true; endif;
  end;
  return false;
end;

procedure PlaceHeld(var o: Bank);
var placed: boolean;
    i: Index;
    view: Slot;
begin
  placed := false;
  for t: Table do
    i := Hash(t, o.held.e.line);
    view := Seen(o, t, i, MISS_BYPASS);
    if !placed & !view.valid then
      SetWrite(t, i, true, o.held.e);
      placed := true;
    endif;
  end;
  cover "held entry placed after a fill" placed;
  cover "held entry placed in a table with the stash full" placed & o.stash_enable & !StashRoom(o);
  ClearHeld();
end;

procedure MoveHeld(var o: Bank);
var moved: boolean;
begin
  moved := false;
  for k: StashIndex do
    if !moved & !o.stash[k].valid then
      cover "held entry moves into a stash entry that a fill freed" o.compared[k].valid;
      b.stash[k].valid := true;
      b.stash[k].e := o.held.e;
      moved := true;
    endif;
  end;
  cover "leftover moves into the stash" true;
  ClearHeld();
end;

-- Returns true when the lookup found both slots of its line full, which
-- cancels the issue of the same cycle.
function MissLookup(var o: Bank; pick: Table): boolean;
var m: Miss;
    found: Found;
    e: Entry;
    r: Row;
    ok: boolean;
    i0: Index;
    i1: Index;
    view0: Slot;
    view1: Slot;
    both_full: boolean;
begin
  m := o.queue[0];

  -- no miss lookup issues while an entry is held
  if o.held.valid | o.held_at_issue then
    return false;
  endif;
  found := Find(o, m.line, MISS_BYPASS);
  i0 := Hash(0, m.line);
  i1 := Hash(1, m.line);
  view0 := Seen(o, 0, i0, MISS_BYPASS);
  view1 := Seen(o, 1, i1, MISS_BYPASS);
  both_full := view0.valid & view1.valid;

  cover "miss finds its stash entry freed by the fill of the cycle before"
    exists k: StashIndex do
      o.compared[k].valid & o.compared[k].line = m.line & !o.stash[k].valid
    endexists;

  -- merge
  if found.place != NOWHERE then
    e := found.e;
    if e.count % ROW_SUBS = 0 then
      TakeRow(r, ok);
      if !ok then
        return both_full & found.place != IN_STASH;
      endif;
      b.rows[e.tail].next := r;
      b.rows[r].sub[0] := m.token;
      e.tail := r;
    else
      b.rows[e.tail].sub[e.count % ROW_SUBS] := m.token;
    endif;
    e.count := e.count + 1;

    if found.place = IN_TABLE then
      SetWrite(found.tbl, found.idx, true, e);
    elsif found.place = IN_STEP then
      b.step.e := e;
    else
      assert found.place = IN_STASH "merge into the held entry";
      cover "merge into a stash entry" true;
      cover "merge into a stash entry while the stash is disabled" !o.stash_enable;
      b.stash[found.entry].e := e;
    endif;
    PopQueue();
    return both_full & found.place != IN_STASH;
  endif;

  -- insert
  TakeRow(r, ok);
  if !ok then
    return both_full;
  endif;
  e.line := m.line;
  e.head := r;
  e.tail := r;
  e.count := 1;
  b.rows[r].sub[0] := m.token;

  cover "miss allocates again after the fill freed its entry"
    Present(o, m.line) | (o.install.valid & o.install.line = m.line);
  assert !o.read_out[m.line] "second read of a line outstanding";
  b.read_out[m.line] := true;

  if !view0.valid & (pick = 0 | view1.valid) then
    SetWrite(0, i0, true, e);
  elsif !view1.valid then
    SetWrite(1, i1, true, e);
  elsif limit = 0 then
    cover "insertion leaves its own entry over" true;
    b.held.valid := true;
    b.held.e := e;
  else
    cover "insertion starts a displacement run" true;
    SetWrite(0, i0, true, e);
    b.step.valid := true;
    b.step.e := view0.e;
    b.step.tbl := 1;
    b.step.moves := 1;
  endif;
  PopQueue();
  return both_full;
end;

-- ONE CLOCK CYCLE

function FillReady(var s: Bank): boolean;
begin
  return s.fill.valid & !s.walker.busy & !s.install.valid;
end;

function LookupWaiting(var s: Bank): boolean;
begin
  return FillReady(s) | s.queued > 0;
end;

procedure Clock(var o: Bank; lane: boolean; victim: WayIndex; pick: Table; move_first: boolean);
var w: Walker;
    t: Token;
    l: Line;
    way: WayIndex;
    want: boolean;
    moved: boolean;
    full: boolean;
begin
  -- table write decided last cycle lands
  b.wr.valid := false;
  undefine b.wr.tbl;
  undefine b.wr.idx;
  undefine b.wr.slot;
  if o.wr.valid then
    b.tables[o.wr.tbl][o.wr.idx] := o.wr.slot;
  endif;

  -- stash compare of the next lookup's issue cycle
  for k: StashIndex do
    b.compared[k].valid := o.stash[k].valid;
    if o.stash[k].valid then
      b.compared[k].line := o.stash[k].e.line;
    else
      undefine b.compared[k].line;
    endif;
  end;

  b.held_at_issue := o.held.valid;

  -- table port owner
  want := MoveWanted(o);
  moved := false;
  full := false;
  b.quiet_issue := false;
  if o.step.valid & !(FillReady(o) & !FILLS_BETWEEN_RUNS) then
    RunStep(o);
    b.quiet_issue := true;
  elsif want & (o.quiet_issue | move_first | !LookupWaiting(o)) then
    MoveHeld(o);
    moved := true;
  elsif !o.quiet_issue then
    if FillReady(o) then
      FillLookup(o);
    elsif o.held.valid & !want & HeldHasRoom(o) then
      PlaceHeld(o);
    elsif o.queued > 0 then
      full := MissLookup(o, pick);
    endif;
  endif;
  if full | (NO_ISSUE_WHILE_MOVING & want) then
    b.quiet_issue := true;
  endif;

  -- without the rule the held entry can also move beside a lookup, with the
  -- fields it had at the start of the cycle
  if !MOVE_IN_EMPTY_CYCLE & want & !moved & !o.step.valid & !o.quiet_issue then
    MoveHeld(o);
  endif;

  -- chain walker
  w := o.walker;
  if w.busy & lane then
    t := b.rows[w.row].sub[w.sub];
    Answer(t, w.line);
    if w.left = 1 then
      FreeRow(w.row);
      b.walker.busy := false;
      undefine b.walker.line;
      undefine b.walker.row;
      undefine b.walker.sub;
      undefine b.walker.left;
    else
      b.walker.left := w.left - 1;
      if w.sub = ROW_SUBS - 1 then
        b.walker.row := b.rows[w.row].next;
        b.walker.sub := 0;
        FreeRow(w.row);
      else
        b.walker.sub := w.sub + 1;
      endif;
    endif;
  endif;

  -- tag write of the fill
  if o.install.valid then
    l := o.install.line;
    if Present(o, l) then
      cover "second fill finds its line present" true;
    else
      if !o.ways[0].valid then
        way := 0;
      elsif !o.ways[1].valid then
        way := 1;
      else
        way := victim;
      endif;
      b.ways[way].valid := true;
      b.ways[way].line := l;
    endif;
    b.install.valid := false;
    undefine b.install.line;
  endif;
end;

procedure Accept(t: Token; l: Line);
begin
  b.queue[b.queued].token := t;
  b.queue[b.queued].line := l;
  b.queued := b.queued + 1;
  b.req[t].waiting := true;
  b.req[t].line := l;
end;

procedure Arrive(f: Line);
begin
  b.fill.valid := true;
  b.fill.line := f;
  b.read_out[f] := false;
end;

-- Guards on the free inputs of a cycle. A lane stall only matters while the
-- walker is busy, a victim choice only when both ways hold other lines, the
-- table pick only for an insertion that finds both slots free, and an early
-- move only when a lookup could take the cycle instead.
function Accepting(t: Token; l: Line): boolean;
begin
  return !b.req[t].waiting & !(b.held.valid & !MoveWanted(b))
       & b.queued < QUEUE & !Present(b, l);
end;

function Arriving(f: Line): boolean;
begin
  return b.read_out[f] & !b.fill.valid;
end;

function Choices(lane: boolean; victim: WayIndex; pick: Table; move_first: boolean): boolean;
begin
  return (lane | b.walker.busy)
       & (pick = 0 | b.queued > 0)
       & (victim = 0 | (b.install.valid & b.ways[0].valid & b.ways[1].valid
                        & !Present(b, b.install.line)))
       & (!move_first | (MoveWanted(b) & !b.step.valid & !b.quiet_issue & LookupWaiting(b)));
end;

-- START

ruleset lim: Moves do
  startstate "empty bank"
  begin
    limit := lim;
    for t: Table do
      for i: Index do
        b.tables[t][i].valid := false;
        undefine b.tables[t][i].e;
      end;
    end;
    b.wr.valid := false;
    undefine b.wr.tbl;
    undefine b.wr.idx;
    undefine b.wr.slot;
    ClearStep();
    ClearHeld();
    for k: StashIndex do
      b.stash[k].valid := false;
      undefine b.stash[k].e;
      b.compared[k].valid := false;
      undefine b.compared[k].line;
    end;
    b.quiet_issue := false;
    b.held_at_issue := false;
    b.stash_enable := true;
    undefine b.queue;
    b.queued := 0;
    b.fill.valid := false;
    undefine b.fill.line;
    b.walker.busy := false;
    undefine b.walker.line;
    undefine b.walker.row;
    undefine b.walker.sub;
    undefine b.walker.left;
    b.install.valid := false;
    undefine b.install.line;
    for w: WayIndex do
      b.ways[w].valid := false;
      undefine b.ways[w].line;
    end;
    for r: Row do
      b.rows[r].free := true;
      undefine b.rows[r].next;
      undefine b.rows[r].sub;
    end;
    for l: Line do b.read_out[l] := false; end;
    for t: Token do
      b.req[t].waiting := false;
      undefine b.req[t].line;
    end;
    b.next_req.valid := false;
    undefine b.next_req.token;
    undefine b.next_req.line;
    b.next_fill.valid := false;
    undefine b.next_fill.line;
  end;
end;

-- INPUTS AND CLOCK

-- A request or a fill is presented before the edge that takes it, so the
-- inputs of one cycle are chosen one at a time rather than as a product.
ruleset t: Token; l: Line do
  rule "request presented"
    !b.next_req.valid & Accepting(t, l)
  ==>
  begin
    b.next_req.valid := true;
    b.next_req.token := t;
    b.next_req.line := l;
  end;
end;

ruleset f: Line do
  rule "fill presented"
    !b.next_fill.valid & Arriving(f)
  ==>
  begin
    b.next_fill.valid := true;
    b.next_fill.line := f;
  end;
end;

-- A CTRL write reaches the bank at any edge, with entries in the stash or not.
rule "stash enable written"
  true
==>
begin
  b.stash_enable := !b.stash_enable;
end;

ruleset lane: boolean; victim: WayIndex; pick: Table; move_first: boolean do
  rule "clock"
    Choices(lane, victim, pick, move_first)
  ==>
  var o: Bank;
  begin
    o := b;
    Clock(o, lane, victim, pick, move_first);
    if o.next_req.valid then
      Accept(o.next_req.token, o.next_req.line);
      b.next_req.valid := false;
      undefine b.next_req.token;
      undefine b.next_req.line;
    endif;
    if o.next_fill.valid then
      Arrive(o.next_fill.line);
      b.next_fill.valid := false;
      undefine b.next_fill.line;
    endif;
  end;
end;

-- CHECK HELPERS

function Places(l: Line): 0..8;
var n: 0..8;
    s: Slot;
begin
  n := 0;
  for t: Table do
    for i: Index do
      s := Actual(b, t, i);
      if s.valid & s.e.line = l then n := n + 1; endif;
    end;
  end;
  if b.step.valid & b.step.e.line = l then n := n + 1; endif;
  if b.held.valid & b.held.e.line = l then n := n + 1; endif;
  for k: StashIndex do
    if b.stash[k].valid & b.stash[k].e.line = l then n := n + 1; endif;
  end;
  return n;
end;

-- Subentries first .. first+n-1 of a chain that starts in row head.
function RowInChain(head: Row; first: SubIndex; n: Waiters; r: Row): boolean;
var cur: Row;
    rows_left: 0..TOKENS;
begin
  cur := head;
  rows_left := (first + n + ROW_SUBS - 1) / ROW_SUBS;
  while rows_left > 0 do
    if cur = r then return true; endif;
    rows_left := rows_left - 1;
    if rows_left > 0 then cur := b.rows[cur].next; endif;
  end;
  return false;
end;

function TokenInChain(head: Row; first: SubIndex; n: Waiters; t: Token): 0..TOKENS;
var cur: Row;
    idx: SubIndex;
    c: 0..TOKENS;
begin
  cur := head;
  idx := first;
  c := 0;
  for k := 1 to n do
    if b.rows[cur].sub[idx] = t then c := c + 1; endif;
    if k < n then
      if idx = ROW_SUBS - 1 then
        cur := b.rows[cur].next;
        idx := 0;
      else
        idx := idx + 1;
      endif;
    endif;
  end;
  return c;
end;

function RowOwners(r: Row): 0..8;
var n: 0..8;
    s: Slot;
begin
  n := 0;
  for t: Table do
    for i: Index do
      s := Actual(b, t, i);
      if s.valid & RowInChain(s.e.head, 0, s.e.count, r) then n := n + 1; endif;
    end;
  end;
  if b.step.valid & RowInChain(b.step.e.head, 0, b.step.e.count, r) then n := n + 1; endif;
  if b.held.valid & RowInChain(b.held.e.head, 0, b.held.e.count, r) then n := n + 1; endif;
  for k: StashIndex do
    if b.stash[k].valid & RowInChain(b.stash[k].e.head, 0, b.stash[k].e.count, r) then n := n + 1; endif;
  end;
  if b.walker.busy & RowInChain(b.walker.row, b.walker.sub, b.walker.left, r) then n := n + 1; endif;
  return n;
end;

function Mentions(t: Token): 0..20;
var n: 0..20;
    s: Slot;
begin
  n := 0;
  for k: 0..QUEUE-1 do
    if k < b.queued & b.queue[k].token = t then n := n + 1; endif;
  end;
  for tb: Table do
    for i: Index do
      s := Actual(b, tb, i);
      if s.valid then n := n + TokenInChain(s.e.head, 0, s.e.count, t); endif;
    end;
  end;
  if b.step.valid then n := n + TokenInChain(b.step.e.head, 0, b.step.e.count, t); endif;
  if b.held.valid then n := n + TokenInChain(b.held.e.head, 0, b.held.e.count, t); endif;
  for k: StashIndex do
    if b.stash[k].valid then n := n + TokenInChain(b.stash[k].e.head, 0, b.stash[k].e.count, t); endif;
  end;
  if b.walker.busy then n := n + TokenInChain(b.walker.row, b.walker.sub, b.walker.left, t); endif;
  return n;
end;

-- PROPERTIES

invariant "a line is in one place at most"
  forall l: Line do Places(l) <= 1 endforall;

invariant "a row is free or in exactly one chain"
  forall r: Row do
    RowOwners(r) = (b.rows[r].free ? 0 : 1)
  endforall;

invariant "a waiting request is in the queue or in one live subentry"
  forall t: Token do
    Mentions(t) = (b.req[t].waiting ? 1 : 0)
  endforall;

invariant "a read is outstanding exactly while its line is pending"
  forall l: Line do
    (Places(l) = 1) = (b.read_out[l] | (b.fill.valid & b.fill.line = l))
  endforall;

invariant "a line is in one way at most"
  !(b.ways[0].valid & b.ways[1].valid & b.ways[0].line = b.ways[1].line);

invariant "held entry and step register are never both in use"
  b.held.valid -> !b.step.valid;

cover "fill for the line in the step register waits for the run"
  b.step.valid & b.fill.valid & b.fill.line = b.step.e.line;

cover "queue full"
  b.queued = QUEUE;

cover "entry held with the stash full"
  b.held.valid & b.stash_enable & !StashRoom(b);

cover "entry held with the stash disabled"
  b.held.valid & !b.stash_enable;

cover "stash disabled while it holds an entry"
  !b.stash_enable & !StashRoom(b);

cover "request taken while an entry waits to move into the stash"
  b.held.valid & b.next_req.valid;

liveness "every miss is answered"
  forall t: Token do !b.req[t].waiting endforall;
