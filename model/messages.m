-- CONSTANTS

const
  TOKENS: 2;          -- requests in flight at once, over all ports
  LINES: 2;
  SLOTS: 2;           -- miss entries of the bank, in replay scan order
  AR_DEPTH: 2;
  R_DEPTH: 2;         -- beats
  CORE_RESETS: 2;
  FABRIC_RESETS: 2;

  -- Each rule below can be turned off to watch the checker find the failure
  -- that it prevents (see make mutants).
  DRAIN_AFTER_CORE_RESET: true;
  NO_INSERT_DURING_REPLAY: true;
  NO_AR_DURING_REPLAY: true;
  CLEAR_FILLS_WITH_CROSSING: true;

  -- With a router that keeps depth 1, a last beat without its first beat and
  -- a fill without a miss entry never occur, so they stop the check. Set
  -- false to drop and count them as the slice does, and see what follows.
  UNEXPECTED_IS_ERROR: true;

-- TYPES

type
  Token: scalarset(TOKENS);
  Line: scalarset(LINES);
  SlotIndex: 0..SLOTS-1;
  Bit: 0..1;

  Phase: enum { IDLE, TAG, MISS, WAIT };

  Request: record
    phase: Phase;
    line: Line;
  end;

  TagLine: record
    valid: boolean;
    data: Bit;
  end;

  MissEntry: record
    valid: boolean;
    line: Line;
    waiters: array [Token] of boolean;
    need_ar: boolean;
  end;

  -- Checking aid only, set on a read issued before the last core reset
  ArRequest: record
    line: Line;
    old: boolean;
  end;

  Beat: record
    line: Line;
    last: boolean;
    data: Bit;
    old: boolean;
  end;

  ReadState: enum { NONE, ACCEPTED, FIRST_SENT };

  RouterRead: record
    state: ReadState;
    data: Bit;
    old: boolean;
  end;

  LineBuffer: record
    valid: boolean;
    line: Line;
    data: Bit;
    old: boolean;
  end;

-- STATE

var
  core_rst: boolean;
  fabric_rst: boolean;
  core_resets_left: 0..CORE_RESETS;
  fabric_resets_left: 0..FABRIC_RESETS;

  mem: array [Line] of Bit;

  -- core side
  req: array [Token] of Request;
  tags: array [Line] of TagLine;
  mshr: array [SlotIndex] of MissEntry;
  replay: boolean;
  replay_slot: SlotIndex;

  -- crossing
  core_end_rst: boolean;
  fabric_end_rst: boolean;
  cross_pending: boolean;      -- one end has entered reset, the other has not yet
  ar_count: 0..AR_DEPTH;
  ar_fifo: array [0..AR_DEPTH-1] of ArRequest;
  r_count: 0..R_DEPTH;
  r_fifo: array [0..R_DEPTH-1] of Beat;
  open_line: LineBuffer;
  fill_queue: LineBuffer;

  -- fabric side
  ar_valid: boolean;
  ar_out: ArRequest;
  outstanding: 0..LINES;
  drain: boolean;

  -- router, which keeps read interleaving depth 1
  router: array [Line] of RouterRead;

-- HELPERS

procedure ClearFifos();
begin
  ar_count := 0;
  undefine ar_fifo;
  r_count := 0;
  undefine r_fifo;
end;

procedure ClearEntry(s: SlotIndex);
begin
  mshr[s].valid := false;
  undefine mshr[s].line;
  for t: Token do mshr[s].waiters[t] := false; end;
  mshr[s].need_ar := false;
end;

procedure Respond(t: Token; data: Bit);
begin
  assert req[t].phase != IDLE "response to a request that is not outstanding";
  assert data = mem[req[t].line] "response with wrong data";
  req[t].phase := IDLE;
  undefine req[t].line;
end;

procedure CoreEndEnters();
begin
  core_end_rst := true;
  cross_pending := !fabric_end_rst;
  ClearFifos();
  replay := false;
  replay_slot := 0;
  if CLEAR_FILLS_WITH_CROSSING then
    open_line.valid := false;
    undefine open_line.line;
    undefine open_line.data;
    undefine open_line.old;
    fill_queue.valid := false;
    undefine fill_queue.line;
    undefine fill_queue.data;
    undefine fill_queue.old;
  endif;
end;

procedure FabricEndEnters();
begin
  fabric_end_rst := true;
  cross_pending := !core_end_rst;
  ClearFifos();
  if DRAIN_AFTER_CORE_RESET & !fabric_rst then
    drain := drain | outstanding > 0 | ar_valid;
  endif;
end;

procedure PushBeat(l: Line; last: boolean);
begin
  if !drain then
    r_fifo[r_count].line := l;
    r_fifo[r_count].last := last;
    r_fifo[r_count].data := router[l].data;
    r_fifo[r_count].old := router[l].old;
    r_count := r_count + 1;
  endif;
end;

function HasEntry(l: Line): boolean;
begin
  return exists s: SlotIndex do mshr[s].valid & mshr[s].line = l endexists;
end;

function ReadOnTheWay(l: Line): boolean;
begin
  return (exists i: 0..AR_DEPTH-1 do i < ar_count & ar_fifo[i].line = l endexists)
       | (ar_valid & ar_out.line = l & !ar_out.old)
       | (router[l].state != NONE & !router[l].old)
       | (exists i: 0..R_DEPTH-1 do i < r_count & r_fifo[i].line = l endexists)
       | (open_line.valid & open_line.line = l)
       | (fill_queue.valid & fill_queue.line = l);
end;

function EntriesHolding(t: Token): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: SlotIndex do
    if mshr[s].valid & mshr[s].waiters[t] then n := n + 1; endif;
  end;
  return n;
end;

function ReadsInRouter(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if router[l].state != NONE then n := n + 1; endif;
  end;
  return n;
end;

-- START

startstate "both resets released"
begin
  core_rst := false;
  fabric_rst := false;
  core_resets_left := CORE_RESETS;
  fabric_resets_left := FABRIC_RESETS;
  for l: Line do
    mem[l] := 0;
    tags[l].valid := false;
    undefine tags[l].data;
    router[l].state := NONE;
    undefine router[l].data;
    undefine router[l].old;
  end;
  for t: Token do
    req[t].phase := IDLE;
    undefine req[t].line;
  end;
  for s: SlotIndex do ClearEntry(s); end;
  replay := false;
  replay_slot := 0;
  core_end_rst := false;
  fabric_end_rst := false;
  cross_pending := false;
  ClearFifos();
  open_line.valid := false;
  undefine open_line.line;
  undefine open_line.data;
  undefine open_line.old;
  fill_queue.valid := false;
  undefine fill_queue.line;
  undefine fill_queue.data;
  undefine fill_queue.old;
  ar_valid := false;
  undefine ar_out;
  outstanding := 0;
  drain := false;
end;

-- ENGINES AND BANK PIPELINE

ruleset t: Token; l: Line do
  rule "request accepted"
    !core_rst & req[t].phase = IDLE
  ==>
  begin
    req[t].phase := TAG;
    req[t].line := l;
  end;
end;

ruleset t: Token do
  rule "tag lookup"
    !core_rst & req[t].phase = TAG
  ==>
  begin
    if tags[req[t].line].valid then
      Respond(t, tags[req[t].line].data);
    else
      req[t].phase := MISS;
    endif;
  end;
end;

ruleset l: Line do
  rule "line evicted"
    !core_rst & tags[l].valid
  ==>
  begin
    tags[l].valid := false;
    undefine tags[l].data;
  end;
end;

-- MISS UNIT

ruleset t: Token do
  rule "miss merges"
    !core_rst & req[t].phase = MISS & HasEntry(req[t].line)
  ==>
  begin
    for s: SlotIndex do
      if mshr[s].valid & mshr[s].line = req[t].line then
        mshr[s].waiters[t] := true;
      endif;
    end;
    req[t].phase := WAIT;
  end;
end;

-- An insertion either takes a free slot or moves one pending entry into
-- another free slot and takes its place, which stands for a displacement run.
ruleset t: Token; s: SlotIndex; moved: SlotIndex do
  rule "miss inserts"
    !core_rst & req[t].phase = MISS & !HasEntry(req[t].line)
    & !(NO_INSERT_DURING_REPLAY & replay)
    & ((s = moved & !mshr[s].valid)
       | (s != moved & mshr[s].valid & !mshr[moved].valid))
  ==>
  begin
    if s != moved then
      mshr[moved] := mshr[s];
    endif;
    ClearEntry(s);
    mshr[s].valid := true;
    mshr[s].line := req[t].line;
    mshr[s].waiters[t] := true;
    mshr[s].need_ar := true;
    req[t].phase := WAIT;
  end;
end;

ruleset s: SlotIndex do
  rule "read sent to crossing"
    !core_rst & !core_end_rst & !(NO_AR_DURING_REPLAY & replay)
    & mshr[s].valid & mshr[s].need_ar & ar_count < AR_DEPTH
  ==>
  begin
    ar_fifo[ar_count].line := mshr[s].line;
    ar_fifo[ar_count].old := false;
    ar_count := ar_count + 1;
    mshr[s].need_ar := false;
  end;
end;

rule "replay scan"
  !core_rst & !core_end_rst & replay
==>
begin
  if mshr[replay_slot].valid then
    mshr[replay_slot].need_ar := true;
  endif;
  if replay_slot = SLOTS - 1 then
    replay := false;
    replay_slot := 0;
  else
    replay_slot := replay_slot + 1;
  endif;
end;

-- LINE ASSEMBLY AND FILLS

rule "beat leaves crossing"
  !core_rst & !core_end_rst & r_count > 0 & !(r_fifo[0].last & fill_queue.valid)
==>
var b: Beat;
begin
  b := r_fifo[0];
  for i: 0..R_DEPTH-2 do r_fifo[i] := r_fifo[i+1]; end;
  undefine r_fifo[R_DEPTH-1];
  r_count := r_count - 1;

  if !b.last then
    open_line.valid := true;
    open_line.line := b.line;
    open_line.data := b.data;
    open_line.old := b.old;
  elsif !(open_line.valid & open_line.line = b.line) then
    assert !UNEXPECTED_IS_ERROR "last beat without its first beat";
  else
    assert !open_line.old & !b.old "line built from a read issued before the core reset";
    assert open_line.data = b.data "line built from beats of two reads";
    fill_queue := open_line;
    open_line.valid := false;
    undefine open_line.line;
    undefine open_line.data;
    undefine open_line.old;
  endif;
end;

rule "fill looked up"
  !core_rst & fill_queue.valid
==>
var l: Line;
begin
  l := fill_queue.line;
  if !HasEntry(l) then
    assert !UNEXPECTED_IS_ERROR "fill matches no miss entry";
    fill_queue.valid := false;
    undefine fill_queue.line;
    undefine fill_queue.data;
    undefine fill_queue.old;
    return;
  endif;
  assert fill_queue.data = mem[l] "fill carries stale data";

  for s: SlotIndex do
    if mshr[s].valid & mshr[s].line = l then
      for t: Token do
        if mshr[s].waiters[t] then
          assert req[t].phase = WAIT & req[t].line = l "fill answers a request of another line";
          Respond(t, fill_queue.data);
        endif;
      end;
      ClearEntry(s);
    endif;
  end;

  if tags[l].valid then
    cover "second fill finds its line present" true;
  else
    tags[l].valid := true;
    tags[l].data := fill_queue.data;
  endif;

  fill_queue.valid := false;
  undefine fill_queue.line;
  undefine fill_queue.data;
  undefine fill_queue.old;
end;

-- FABRIC SIDE

rule "read leaves crossing"
  !fabric_rst & !fabric_end_rst & !drain & !ar_valid & ar_count > 0
==>
begin
  ar_valid := true;
  ar_out := ar_fifo[0];
  for i: 0..AR_DEPTH-2 do ar_fifo[i] := ar_fifo[i+1]; end;
  undefine ar_fifo[AR_DEPTH-1];
  ar_count := ar_count - 1;
end;

rule "router takes read"
  !fabric_rst & ar_valid
==>
var l: Line;
begin
  l := ar_out.line;
  assert router[l].state = NONE "two reads of one line outstanding";
  router[l].state := ACCEPTED;
  router[l].data := mem[l];
  router[l].old := ar_out.old;
  outstanding := outstanding + 1;
  ar_valid := false;
  undefine ar_out;
end;

ruleset l: Line do
  rule "router sends first beat"
    !fabric_rst & !fabric_end_rst & (drain | r_count < R_DEPTH)
    & router[l].state = ACCEPTED
    & !(exists k: Line do router[k].state = FIRST_SENT endexists)
  ==>
  begin
    PushBeat(l, false);
    router[l].state := FIRST_SENT;
  end;

  rule "router sends last beat"
    !fabric_rst & !fabric_end_rst & (drain | r_count < R_DEPTH)
    & router[l].state = FIRST_SENT
  ==>
  begin
    PushBeat(l, true);
    router[l].state := NONE;
    undefine router[l].data;
    undefine router[l].old;
    outstanding := outstanding - 1;
  end;
end;

rule "drain ends"
  drain & outstanding = 0 & !ar_valid
==>
begin
  drain := false;
end;

-- RESETS

rule "core reset asserted"
  !core_rst & core_resets_left > 0
==>
begin
  core_rst := true;
  core_resets_left := core_resets_left - 1;

  for t: Token do
    req[t].phase := IDLE;
    undefine req[t].line;
  end;
  for l: Line do
    tags[l].valid := false;
    undefine tags[l].data;
  end;
  for s: SlotIndex do ClearEntry(s); end;

  cover "core reset with a first beat held" open_line.valid;
  CoreEndEnters();
  open_line.valid := false;
  undefine open_line.line;
  undefine open_line.data;
  undefine open_line.old;
  fill_queue.valid := false;
  undefine fill_queue.line;
  undefine fill_queue.data;
  undefine fill_queue.old;

  if ar_valid then ar_out.old := true; endif;
  for l: Line do
    if router[l].state != NONE then router[l].old := true; endif;
  end;
end;

ruleset l: Line do
  rule "memory changes under core reset"
    core_rst
  ==>
  begin
    mem[l] := 1 - mem[l];
  end;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
end;

rule "fabric reset asserted"
  !fabric_rst & fabric_resets_left > 0
==>
begin
  fabric_rst := true;
  fabric_resets_left := fabric_resets_left - 1;
  for l: Line do
    router[l].state := NONE;
    undefine router[l].data;
    undefine router[l].old;
  end;
  outstanding := 0;
  drain := false;
  ar_valid := false;
  undefine ar_out;
  FabricEndEnters();
end;

rule "fabric reset released"
  fabric_rst
==>
begin
  fabric_rst := false;
end;

rule "core end follows into reset"
  cross_pending & !core_end_rst
==>
begin
  cover "crossing reset finds a line in the fill queue" fill_queue.valid;
  CoreEndEnters();
end;

rule "fabric end follows into reset"
  cross_pending & !fabric_end_rst
==>
begin
  FabricEndEnters();
end;

rule "core end leaves reset"
  core_end_rst & !cross_pending & !core_rst & !fabric_rst
==>
begin
  core_end_rst := false;
  replay := true;
  replay_slot := 0;
end;

rule "fabric end leaves reset"
  fabric_end_rst & !cross_pending & !core_rst & !fabric_rst
==>
begin
  fabric_end_rst := false;
end;

-- PROPERTIES

invariant "outstanding count matches the router"
  outstanding = ReadsInRouter();

invariant "every pending miss has a read on the way"
  forall s: SlotIndex do
    mshr[s].valid ->
      (mshr[s].need_ar | ReadOnTheWay(mshr[s].line)
       | core_end_rst | cross_pending | (replay & s >= replay_slot))
  endforall;

invariant "a line has at most one entry"
  forall s: SlotIndex do forall u: SlotIndex do
    (s != u & mshr[s].valid & mshr[u].valid) -> mshr[s].line != mshr[u].line
  endforall endforall;

invariant "a waiting request sits in exactly one entry of its line"
  forall t: Token do
    EntriesHolding(t) = (req[t].phase = WAIT ? 1 : 0)
    & forall s: SlotIndex do
        (mshr[s].valid & mshr[s].waiters[t]) -> mshr[s].line = req[t].line
      endforall
  endforall;

cover "core reset between the two beats of a read"
  core_rst & exists l: Line do router[l].state = FIRST_SENT endexists;

cover "drain after a core reset"
  drain & outstanding > 0;

cover "fabric reset with a first beat held"
  fabric_rst & open_line.valid;

cover "replay scan over a pending entry"
  replay & exists s: SlotIndex do mshr[s].valid endexists;

cover "both resets at once"
  core_rst & fabric_rst;

liveness "every request is answered"
  forall t: Token do req[t].phase = IDLE endforall;
