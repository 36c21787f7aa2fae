-- =============================================================================
-- update_messages.m   Update protocol as messages, two keys
-- =============================================================================

-- K1 and K2 share both buckets and the fingerprint, so a fingerprint hit
-- never proves a key. Each bucket has one way and the stash one entry. An
-- unrelated flow (KO) holds subtable 0 and the stash at the start, so the
-- table can be full, and ages out like any entry. Each rule is one message
-- or one access. Cycle timing is left to update_engine.m.

const
  QUEUE_DEPTH   : 1;
  FIFO_DEPTH    : 1;
  HOST_DEPTH    : 3;
  AGE_LIMIT     : 1;
  LEARN_ACTION  : 0;
  INSERT_ACTION : 1;

  -- Rules as first planned. The findings run sets one of them at a time to
  -- true and must fail.
  PLAN_AGE_COMPARE    : false;
  PLAN_REFRESH_WINDOW : false;
  PLAN_LEARN_DEDUP    : false;
  PLAN_NO_REUSE_GAP   : false;

  K1    : 0;
  K2    : 1;
  KO    : 2;
  STASH : 2;
  MISS  : 0;

type
  Key        : 0..2;
  Flow       : 0..1;
  Act        : 0..1;
  Age        : 0..AGE_LIMIT;
  Loc        : 0..2;
  TableLoc   : 0..1;
  Outcome    : 0..2;
  Fp         : enum { FP_FLOW, FP_OTHER };
  OpKind     : enum { OP_LEARN, OP_INSERT, OP_DELETE };
  PacketKind : enum { P_LOOKUP, P_INSERT, P_DELETE };
  EventKind  : enum { EV_LEARN, EV_AGE_OUT, EV_INSERT_DONE, EV_DELETE_DONE,
                      EV_LEARN_FAILED, EV_INSERT_FAILED, EV_DELETE_NOT_FOUND };
  Phase      : enum { E_IDLE, E_WRITE_KEY, E_WRITE_FP };

  -- Key words stay after a delete. Fingerprint and age are idle then.
  Entry: record
    valid : boolean;
    fp    : Fp;
    age   : Age;
    key   : Key;
    act   : Act;
  end;

  Packet: record
    kind  : PacketKind;
    key   : Flow;
    epoch : boolean;
    fphit : array [TableLoc] of boolean;
    fpage : array [TableLoc] of Age;
    seen  : array [Outcome] of boolean;
  end;

  Operation: record
    kind  : OpKind;
    key   : Flow;
    act   : Act;
    epoch : boolean;
  end;

  Event: record
    kind : EventKind;
    key  : Key;
  end;

  Accepted: record
    kind : OpKind;
    key  : Flow;
  end;

var
  -- Table and stash
  entry          : array [Loc] of Entry;

  -- Packet between fingerprint read and resolve
  packet         : Packet;
  in_flight      : boolean;

  -- Insertion queue and engine
  queue          : array [0..QUEUE_DEPTH-1] of Operation;
  qcount         : 0..QUEUE_DEPTH;
  phase          : Phase;
  op             : Operation;
  found          : boolean;
  target         : Loc;
  reserved       : boolean;
  recent_learn   : array [Flow] of boolean;

  -- Refresh queue
  refresh_queued : array [Loc] of boolean;
  recent_refresh : array [Loc] of boolean;

  -- Event FIFO
  fifo           : array [0..FIFO_DEPTH-1] of Event;
  fcount         : 0..FIFO_DEPTH;

  -- Configuration
  epoch          : boolean;
  learn_on       : boolean;

  -- Host: table as told by events, accepted inserts and deletes
  mirror         : array [Key] of 0..3;
  host           : array [0..HOST_DEPTH-1] of Accepted;
  hcount         : 0..HOST_DEPTH;

  -- Checks: a miss owes a learn, a hit since the last scan step
  owed           : array [Flow] of boolean;
  hit_since      : array [Loc] of boolean;

-- =============================================================================
-- Table views
-- =============================================================================

function holds(l: Loc; k: Key): boolean;
begin
  return entry[l].valid & entry[l].key = k;
end;

function present(k: Key): boolean;
begin
  return exists l: Loc do holds(l, k) end;
end;

function copies(k: Key): 0..3;
var n: 0..3;
begin
  n := 0;
  for l: Loc do
    if holds(l, k) then n := n + 1; end;
  end;
  return n;
end;

function value(k: Flow): Outcome;
begin
  for l: Loc do
    if holds(l, k) then return entry[l].act + 1; end;
  end;
  return MISS;
end;

function free_loc(): Loc;
begin
  for l: Loc do
    if !entry[l].valid then return l; end;
  end;
  return STASH;
end;

function table_full(): boolean;
begin
  return forall l: Loc do entry[l].valid end;
end;

function room(): boolean;
begin
  return fcount + (reserved ? 1 : 0) < FIFO_DEPTH;
end;

-- The lookup in flight may report the value k has now
procedure observe(k: Key);
begin
  if in_flight & k != KO then
    if packet.kind = P_LOOKUP & packet.key = k then
      packet.seen[value(k)] := true;
    end;
  end;
end;

procedure push_event(kind: EventKind; k: Key);
begin
  assert fcount < FIFO_DEPTH "event FIFO overflow";
  fifo[fcount].kind := kind;
  fifo[fcount].key := k;
  fcount := fcount + 1;
end;

procedure clear_entry(l: Loc);
begin
  entry[l].valid := false;
  undefine entry[l].fp;
  undefine entry[l].age;
  if l = STASH then
    undefine entry[l].key;
    undefine entry[l].act;
  end;
end;

-- =============================================================================
-- Duplicate checks
-- =============================================================================

-- A learn of k is already pending when the youngest operation on k of the
-- same epoch, in the queue or the engine, is a learn, or with none there,
-- when k is among the recent learns.
function learn_pending(k: Flow; e: boolean): boolean;
begin
  if PLAN_LEARN_DEDUP then
    return recent_learn[k]
         | (phase != E_IDLE & op.key = k)
         | exists i: 0..QUEUE_DEPTH-1 do i < qcount & queue[i].key = k end;
  end;
  for i := QUEUE_DEPTH - 1 to 0 by -1 do
    if i < qcount & queue[i].key = k & queue[i].epoch = e then
      return queue[i].kind = OP_LEARN;
    end;
  end;
  if phase != E_IDLE & op.key = k & op.epoch = e then
    return op.kind = OP_LEARN;
  end;
  return recent_learn[k];
end;

function adds_pending(k: Flow): boolean;
begin
  return (phase != E_IDLE & op.key = k & op.kind != OP_DELETE)
       | exists i: 0..QUEUE_DEPTH-1 do
           i < qcount & queue[i].key = k & queue[i].kind != OP_DELETE
         end;
end;

procedure enqueue(kind: OpKind; k: Flow; a: Act; e: boolean);
begin
  queue[qcount].kind := kind;
  queue[qcount].key := k;
  queue[qcount].act := a;
  queue[qcount].epoch := e;
  qcount := qcount + 1;
end;

procedure request_refresh(l: Loc);
begin
  if !refresh_queued[l] & !recent_refresh[l] then
    refresh_queued[l] := true;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  for l: Loc do
    if l = 1 then
      entry[l].valid := false;
      undefine entry[l].fp;
      undefine entry[l].age;
    else
      entry[l].valid := true;
      entry[l].fp := FP_OTHER;
      entry[l].age := 0;
    end;
    entry[l].key := KO;
    entry[l].act := 0;
    refresh_queued[l] := false;
    recent_refresh[l] := false;
    hit_since[l] := false;
  end;
  undefine packet;
  in_flight := false;
  undefine queue;
  qcount := 0;
  phase := E_IDLE;
  undefine op;
  undefine found;
  undefine target;
  reserved := false;
  recent_learn[K1] := false;
  recent_learn[K2] := false;
  undefine fifo;
  fcount := 0;
  epoch := false;
  learn_on := false;
  for k: Key do mirror[k] := copies(k); end;
  undefine host;
  hcount := 0;
  owed[K1] := false;
  owed[K2] := false;
end;

-- =============================================================================
-- Packets from the key bus
-- =============================================================================

-- A lookup reads both fingerprint words as it enters
ruleset k: Flow do
rule "lookup"
  !in_flight
==>
begin
  in_flight := true;
  undefine packet;
  packet.kind := P_LOOKUP;
  packet.key := k;
  packet.epoch := epoch;
  for o: Outcome do packet.seen[o] := false; end;
  packet.seen[value(k)] := true;
  for t: TableLoc do
    packet.fphit[t] := entry[t].valid & entry[t].fp = FP_FLOW;
    if packet.fphit[t] then
      packet.fpage[t] := entry[t].age;
    else
      undefine packet.fpage[t];
    end;
  end;
end;
end;

-- Explicit operations are on K1 only
rule "insert"
  !in_flight
==>
begin
  in_flight := true;
  undefine packet;
  packet.kind := P_INSERT;
  packet.key := K1;
  packet.epoch := epoch;
end;

rule "delete"
  !in_flight
==>
begin
  in_flight := true;
  undefine packet;
  packet.kind := P_DELETE;
  packet.key := K1;
  packet.epoch := epoch;
end;

rule "learning on or off"
  true
==>
begin
  learn_on := !learn_on;
end;

-- Two seed writes close together could meet a packet whose epoch bit has
-- wrapped. The 12-cycle rule stands for: no packet of the old epoch is in
-- flight.
rule "seed write"
  !learn_on
  & (forall l: Loc do !entry[l].valid end)
  & qcount = 0
  & phase = E_IDLE
  & (forall l: Loc do !refresh_queued[l] end)
  & !(in_flight & (packet.kind = P_INSERT | packet.epoch != epoch))
==>
begin
  epoch := !epoch;
end;

-- =============================================================================
-- Key read, stash compare and resolve
-- =============================================================================

rule "resolve"
  in_flight
==>
var matches : 0..3;
    hit     : boolean;
    where   : Loc;
    hitact  : Act;
    hitage  : Age;
    k       : Flow;
begin
  k := packet.key;
  switch packet.kind
  case P_LOOKUP:
    matches := 0;
    hit := false;
    for t: TableLoc do
      if packet.fphit[t] & entry[t].key = k then
        matches := matches + 1;
        hit := true;
        where := t;
        hitact := entry[t].act;
        hitage := packet.fpage[t];
      end;
    end;
    if holds(STASH, k) then
      matches := matches + 1;
      hit := true;
      where := STASH;
      hitact := entry[STASH].act;
      hitage := entry[STASH].age;
    end;
    assert matches <= 1 "two matches for one key";

    if hit then
      assert packet.seen[hitact + 1] "hit on a value the key never had";
      hit_since[where] := true;
      if hitage != 0 then
        request_refresh(where);
      end;
    else
      assert packet.seen[MISS] "miss on a key that was present throughout";
      if learn_on then
        if learn_pending(k, packet.epoch) then
          if packet.epoch = epoch & !present(k) then
            owed[k] := true;
          end;
        elsif qcount < QUEUE_DEPTH then
          enqueue(OP_LEARN, k, LEARN_ACTION, packet.epoch);
          if packet.epoch = epoch & !present(k) then
            owed[k] := true;
          end;
        end;
      end;
    end;

  case P_INSERT, P_DELETE:
    if qcount < QUEUE_DEPTH then
      assert hcount < HOST_DEPTH "host table too small";
      host[hcount].key := k;
      if packet.kind = P_INSERT then
        enqueue(OP_INSERT, k, INSERT_ACTION, packet.epoch);
        host[hcount].kind := OP_INSERT;
      else
        enqueue(OP_DELETE, k, 0, packet.epoch);
        host[hcount].kind := OP_DELETE;
      end;
      hcount := hcount + 1;
    end;
  end;

  in_flight := false;
  undefine packet;
end;

-- =============================================================================
-- Update engine: learn, insert and delete, one at a time
-- =============================================================================

procedure engine_done();
begin
  phase := E_IDLE;
  reserved := false;
  undefine op;
  undefine found;
  undefine target;
end;

-- The engine reads both fingerprint words, the key words of fingerprint
-- hits and the stash, and decides, in one step. It takes an operation that
-- gives an event only when the event FIFO has room, and keeps that room.
function needs_room(): boolean;
begin
  return queue[0].kind != OP_LEARN
       | (queue[0].epoch = epoch & !present(queue[0].key) & !table_full());
end;

rule "engine takes operation"
  phase = E_IDLE
  & qcount > 0
  & (!needs_room() | room())
==>
begin
  op := queue[0];
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then queue[i] := queue[i + 1]; end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  qcount := qcount - 1;

  found := false;
  for t: TableLoc do
    if entry[t].valid & entry[t].fp = FP_FLOW & entry[t].key = op.key then
      found := true;
      target := t;
    end;
  end;
  if holds(STASH, op.key) then
    found := true;
    target := STASH;
  end;
  if op.kind = OP_DELETE & op.epoch != epoch then
    assert forall l: Loc do !entry[l].valid end "old-epoch delete meets a new entry";
  end;

  switch op.kind
  case OP_LEARN:
    if op.epoch != epoch then
      engine_done();
    elsif found then
      recent_learn[op.key] := true;
      engine_done();
    elsif table_full() then
      owed[op.key] := false;
      if room() then
        push_event(EV_LEARN_FAILED, op.key);
      end;
      if PLAN_LEARN_DEDUP then
        recent_learn[op.key] := true;
      end;
      engine_done();
    else
      reserved := true;
      target := free_loc();
      phase := (target = STASH) ? E_WRITE_FP : E_WRITE_KEY;
    end;

  case OP_INSERT:
    if op.epoch != epoch | (!found & table_full()) then
      push_event(EV_INSERT_FAILED, op.key);
      engine_done();
    else
      reserved := true;
      if !found then
        target := free_loc();
      end;
      phase := (target = STASH) ? E_WRITE_FP : E_WRITE_KEY;
    end;

  case OP_DELETE:
    if found then
      reserved := true;
      phase := E_WRITE_FP;
    else
      push_event(EV_DELETE_NOT_FOUND, op.key);
      engine_done();
    end;
  end;
end;

-- A lookup that read the old fingerprint of a free slot must read the key
-- banks before new key words land there, or it hits a key that is not
-- valid yet. update_engine.m checks that the engine's latency keeps this
-- gap without a stall.
rule "engine writes key words"
  phase = E_WRITE_KEY
  & (PLAN_NO_REUSE_GAP | entry[target].valid
     | !(in_flight & packet.kind = P_LOOKUP & packet.fphit[target]))
==>
begin
  entry[target].key := op.key;
  entry[target].act := op.act;
  observe(op.key);
  phase := E_WRITE_FP;
end;

rule "engine writes fingerprint"
  phase = E_WRITE_FP
==>
var k: Flow;
begin
  k := op.key;
  if op.kind != OP_DELETE then
    assert op.epoch = epoch "old-epoch entry written";
  end;

  switch op.kind
  case OP_LEARN:
    assert !found "learn of a present key";
    entry[target].valid := true;
    entry[target].fp := FP_FLOW;
    entry[target].age := 0;
    entry[target].key := k;
    entry[target].act := op.act;
    hit_since[target] := false;
    recent_learn[k] := true;
    owed[k] := false;
    push_event(EV_LEARN, k);

  case OP_INSERT:
    if !found then
      entry[target].valid := true;
      entry[target].fp := FP_FLOW;
      hit_since[target] := false;
    end;
    entry[target].age := 0;
    entry[target].key := k;
    entry[target].act := op.act;
    owed[k] := false;
    push_event(EV_INSERT_DONE, k);

  case OP_DELETE:
    clear_entry(target);
    hit_since[target] := false;
    if !PLAN_LEARN_DEDUP then
      recent_learn[k] := false;
    end;
    push_event(EV_DELETE_DONE, k);
  end;

  observe(k);
  engine_done();
end;

-- =============================================================================
-- Refresh, scan step and the end of the duplicate windows
-- =============================================================================

-- A refresh or scan step is one read-modify-write of a slot that the engine
-- does not hold. An engine operation holds both buckets and the stash
-- entry, which is every place here. update_engine.m checks the interlock
-- cycle by cycle.
function engine_holds(l: Loc): boolean;
begin
  return phase != E_IDLE;
end;

ruleset l: Loc do
rule "refresh"
  refresh_queued[l]
  & !engine_holds(l)
==>
begin
  refresh_queued[l] := false;
  if entry[l].valid then
    entry[l].age := 0;
    recent_refresh[l] := true;
  end;
end;
end;

function pipeline_hit(l: Loc): boolean;
begin
  return in_flight & packet.kind = P_LOOKUP
       & (l = STASH & holds(STASH, packet.key) | l != STASH & packet.fphit[l]);
end;

function refreshed(l: Loc): boolean;
begin
  return refresh_queued[l]
       | (!PLAN_REFRESH_WINDOW & recent_refresh[l])
       | pipeline_hit(l);
end;

function ages_out(l: Loc): boolean;
begin
  if !entry[l].valid | refreshed(l) then
    return false;
  elsif PLAN_AGE_COMPARE then
    return entry[l].age + 1 >= AGE_LIMIT;
  else
    return entry[l].age = AGE_LIMIT;
  end;
end;

-- Steps come in any order of places
ruleset l: Loc do
rule "scan step"
  !engine_holds(l)
  & (!ages_out(l) | room())
==>
var k: Key;
begin
  if !entry[l].valid then
  elsif refreshed(l) then
    entry[l].age := 0;
  elsif ages_out(l) then
    k := entry[l].key;
    assert !hit_since[l] "entry hit since the last step is aged out";
    clear_entry(l);
    if k != KO & !PLAN_LEARN_DEDUP then
      recent_learn[k] := false;
    end;
    push_event(EV_AGE_OUT, k);
    observe(k);
  else
    entry[l].age := entry[l].age + 1;
  end;
  hit_since[l] := false;
end;
end;

ruleset l: Loc do
rule "refresh window ends"
  recent_refresh[l]
==>
begin
  recent_refresh[l] := false;
end;
end;

ruleset k: Flow do
rule "learn window ends"
  recent_learn[k]
==>
begin
  recent_learn[k] := false;
end;
end;

-- =============================================================================
-- Host takes events. An event that the host does not expect is an error.
-- =============================================================================

procedure host_completes(kind: OpKind; k: Key);
begin
  assert hcount > 0 "completion event with no operation accepted";
  assert host[0].kind = kind & host[0].key = k "completion event out of order";
  for i: 0..HOST_DEPTH-1 do
    if i + 1 < HOST_DEPTH then host[i] := host[i + 1]; end;
  end;
  undefine host[HOST_DEPTH - 1];
  hcount := hcount - 1;
end;

rule "host takes event"
  fcount > 0
==>
var e: Event;
begin
  e := fifo[0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then fifo[i] := fifo[i + 1]; end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fcount := fcount - 1;

  switch e.kind
  case EV_LEARN:
    assert mirror[e.key] = 0 "learn event for a present key";
    mirror[e.key] := 1;
  case EV_AGE_OUT:
    assert mirror[e.key] > 0 "age-out event for an absent key";
    mirror[e.key] := mirror[e.key] - 1;
  case EV_INSERT_DONE:
    host_completes(OP_INSERT, e.key);
    mirror[e.key] := 1;
  case EV_INSERT_FAILED:
    host_completes(OP_INSERT, e.key);
    assert mirror[e.key] = 0 "insert failed for a present key";
  case EV_DELETE_DONE:
    host_completes(OP_DELETE, e.key);
    assert mirror[e.key] = 1 "delete done for an absent key";
    mirror[e.key] := 0;
  case EV_DELETE_NOT_FOUND:
    host_completes(OP_DELETE, e.key);
    assert mirror[e.key] = 0 "delete not found for a present key";
  case EV_LEARN_FAILED:
    assert mirror[e.key] = 0 "learn failed for a present key";
  end;
end;

-- =============================================================================
-- Checks
-- =============================================================================

invariant "no key stored twice"
  forall k: Flow do copies(k) <= 1 end;

invariant "valid slot holds the key of its fingerprint"
  forall t: TableLoc do
    entry[t].valid -> (entry[t].fp = FP_OTHER) = (entry[t].key = KO)
  end;

invariant "events tell the table"
  fcount = 0 -> forall k: Key do mirror[k] = copies(k) end;

invariant "a missed learn is pending, done or counted"
  forall k: Flow do owed[k] -> (present(k) | adds_pending(k)) end;

-- Drained, every accepted insert and delete has had its completion event
liveness "engine and queues drain"
  phase = E_IDLE & qcount = 0 & fcount = 0 & hcount = 0
  & forall l: Loc do !refresh_queued[l] end;
