-- =============================================================================
-- update_engine.m   Update engine and lookup reads, cycle by cycle
-- =============================================================================

-- One rule is one clock edge. Its parameters are the inputs of that cycle:
-- the packet on the key bus, evt_ready and the scanner's step tick. K1 and
-- K2 share their buckets (subtable 0 in bank 0, subtable 1 in bank 2) and
-- their fingerprint, and the stash has one entry. Bank 0 has two more
-- buckets, held by the flows O1 and O2, so that its refresh lane can fill.
-- KO, another flow, holds the subtable 0 bucket at the start. Buckets have
-- one way. The host sends at most PACKETS packets.

const
  -- Host. The lanes run (model.mk) sends three lookups of the other flows
  -- and then one insert, with evt_ready held high.
  PACKETS       : 3;
  FLOW_PACKETS  : 3;
  OTHER_LOOKUPS : 0;
  FLOW_LOOKUPS  : true;
  DELETES       : true;
  EVENT_STALLS  : true;

  QUEUE_DEPTH   : 1;
  FIFO_DEPTH    : 1;
  HOST_DEPTH    : 3;

  -- Age limit at reset, which is also the highest. The ageing runs
  -- (model.mk) let SET_AGEING lower it to LOWEST_LIMIT between any two
  -- edges.
  AGE_LIMIT     : 1;
  LOWEST_LIMIT  : 1;
  LIMIT_CHANGES : false;

  -- Bank 0 held from the start, as after an earlier overrun whose lane has
  -- drained since
  HELD_AT_START : false;

  WINDOW        : 12;
  READ_BACK     : 2;
  LEARN_ACTION  : 0;
  INSERT_ACTION : 1;

  -- Refresh lanes
  LANE_DEPTH       : 1;
  STASH_LANE_DEPTH : 1;

  -- Lookup pipeline edges, counted from the key input register. A packet
  -- enters the model at edge 2, since nothing before reads the banks.
  ENTRY_EDGE    : 2;
  FP_READ_EDGE  : 3;
  RECORD_EDGE   : 4;
  COMMAND_EDGE  : 5;
  KEY_READ_EDGE : 6;
  STASH_EDGE    : 8;
  RESOLVE_EDGE  : 9;
  STATUS_EDGE   : 10;

  -- Rules as first planned, the ageing of release 1.0, which holds no bank
  -- after an overrun, and that of releases 1.1 and 1.2, whose held step
  -- deletes nothing. The findings run sets one of them at a time to true
  -- and must fail.
  PLAN_RECORD_EDGE    : false;
  PLAN_REFRESH_WINDOW : false;
  PLAN_STASH_COMPARE  : false;
  PLAN_NO_HOLD        : false;
  PLAN_HELD_NO_DELETE : false;

  K1    : 0;
  K2    : 1;
  KO    : 2;
  O1    : 3;
  O2    : 4;
  MISS  : 0;

  -- Places: the buckets of K1 and K2, the stash entry, and the buckets of
  -- O1 and O2. Bank 0 holds three buckets, bank 2 one, banks 1 and 3 none.
  STASH       : 2;
  O1_BUCKET   : 3;
  O2_BUCKET   : 4;
  FIRST_STEP  : 0;

type
  Key        : 0..4;
  Flow       : 0..1;
  Act        : 0..1;
  Age        : 0..AGE_LIMIT;
  Limit      : LOWEST_LIMIT..AGE_LIMIT;
  Loc        : 0..4;
  TableLoc   : 0..1;
  Bank       : 0..3;
  HoldCount  : 0..(AGE_LIMIT + 1) * 3;
  Outcome    : 0..2;
  Stage      : ENTRY_EDGE..STATUS_EDGE;
  Timer      : 0..WINDOW;
  Countdown  : 0..READ_BACK;
  Fp         : enum { FP_FLOW, FP_OTHER };
  OpKind     : enum { OP_LEARN, OP_INSERT, OP_DELETE };
  PacketKind : enum { P_NONE, P_LOOKUP_K1, P_LOOKUP_K2, P_LOOKUP_KO,
                      P_LOOKUP_O1, P_LOOKUP_O2, P_INSERT, P_DELETE };
  EventKind  : enum { EV_LEARN, EV_AGE_OUT, EV_INSERT_DONE, EV_DELETE_DONE,
                      EV_LEARN_FAILED, EV_INSERT_FAILED, EV_DELETE_NOT_FOUND };
  Command    : enum { CMD_NONE, CMD_OP_READ, CMD_OP_WRITE, CMD_SCAN_READ };
  OpPhase    : enum { E_IDLE, E_FP_READ, E_CMD_READ, E_WAIT, E_DECIDE,
                      E_CMD_WRITE, E_FP_WRITE, E_STASH_WRITE };
  ScanPhase  : enum { S_IDLE, S_FP_READ, S_CMD_READ, S_WAIT, S_WRITE };
  LanePhase  : enum { L_IDLE, L_START, L_READ, L_TAKE, L_WRITE };

  Entry: record
    valid : boolean;
    fp    : Fp;
    age   : Age;
    key   : Key;
    act   : Act;
  end;

  Slot: record
    valid  : boolean;
    kind   : PacketKind;
    key    : Key;
    fphit  : array [TableLoc] of boolean;
    fpage  : array [TableLoc] of Age;
    hit    : boolean;
    where  : Loc;
    hitact : Act;
    hitage : Age;
    learn  : boolean;
    seen   : array [Outcome] of boolean;
  end;

  Operation: record
    kind  : OpKind;
    key   : Flow;
    act   : Act;
  end;

  Event: record
    kind : EventKind;
    key  : Key;
  end;

  Accepted: record
    kind : OpKind;
    key  : Flow;
  end;

  Lane: record
    phase : LanePhase;
    queue : array [0..LANE_DEPTH-1] of Loc;
    count : 0..LANE_DEPTH;
    slot  : Loc;
    snap  : Entry;
  end;

  StashLane: record
    busy  : boolean;
    queue : array [0..STASH_LANE_DEPTH-1] of Loc;
    count : 0..STASH_LANE_DEPTH;
  end;

var
  -- Banks and stash
  entry          : array [Loc] of Entry;
  command        : Command;

  -- Lookup pipeline, indexed by edges since the key input register
  pipe           : array [Stage] of Slot;
  sent           : 0..PACKETS;
  others         : 0..OTHER_LOOKUPS;

  -- Insertion queue and engine operation
  queue          : array [0..QUEUE_DEPTH-1] of Operation;
  qcount         : 0..QUEUE_DEPTH;
  ophase         : OpPhase;
  op             : Operation;
  op_snap        : array [TableLoc] of Entry;
  op_keys        : array [TableLoc] of Key;
  op_wait        : Countdown;
  found          : boolean;
  target         : Loc;
  reserved       : boolean;
  recent_learn   : array [Flow] of Timer;

  -- Scanner
  scan_pos       : Loc;
  sphase         : ScanPhase;
  scan_snap      : Entry;
  scan_key_read  : boolean;
  scan_wait      : Countdown;

  -- Refresh lanes, their request register and the holds of 1.1
  lane           : array [Bank] of Lane;
  stash_lane     : StashLane;
  request        : boolean;
  request_loc    : Loc;
  recent_refresh : array [Loc] of Timer;
  hold           : array [Bank] of HoldCount;

  -- Age limit, and the one at each bank's last overrun
  limit          : Limit;
  hold_limit     : array [Bank] of Limit;

  -- Event FIFO
  fifo           : array [0..FIFO_DEPTH-1] of Event;
  fcount         : 0..FIFO_DEPTH;

  -- Host and checks
  mirror         : array [Key] of 0..3;
  host           : array [0..HOST_DEPTH-1] of Accepted;
  hcount         : 0..HOST_DEPTH;
  owed           : array [Flow] of boolean;
  hit_since      : array [Loc] of boolean;

  -- Checks of a lowered limit: slots at or over it and not stepped since,
  -- holds that started before it, and slots that their first step kept
  -- over it
  unstepped      : array [Loc] of boolean;
  early_hold     : array [Bank] of boolean;
  kept_high      : array [Loc] of boolean;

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

function is_flow_lookup(s: Slot): boolean;
begin
  return s.valid & (s.kind = P_LOOKUP_K1 | s.kind = P_LOOKUP_K2);
end;

function is_other_lookup(s: Slot): boolean;
begin
  return s.valid & (s.kind = P_LOOKUP_KO | s.kind = P_LOOKUP_O1 | s.kind = P_LOOKUP_O2);
end;

function is_lookup(s: Slot): boolean;
begin
  return is_flow_lookup(s) | is_other_lookup(s);
end;

-- Place of the other flows, which never move
function home(k: Key): Loc;
begin
  return (k = O1) ? O1_BUCKET : ((k = O2) ? O2_BUCKET : 0);
end;

function bank_of(l: Loc): Bank;
begin
  return (l = 1) ? 2 : 0;
end;

-- Buckets of each bank in the model
function bank_buckets(b: Bank): HoldCount;
begin
  if b = 0 then
    return (OTHER_LOOKUPS > 0) ? 3 : 1;
  end;
  return (b = 2) ? 1 : 0;
end;

-- Steps of the bank's buckets that an overrun holds: one per bucket in
-- each of limit + 1 sweeps, the lifetime that a refresh gives
function hold_steps(b: Bank): HoldCount;
begin
  return (limit + 1) * bank_buckets(b);
end;

-- Sweep order: subtable 0 buckets, subtable 1 bucket, stash. The buckets
-- of O1 and O2 are left out of runs without their lookups.
function next_step(l: Loc): Loc;
begin
  switch l
  case 0:         return (OTHER_LOOKUPS > 0) ? O1_BUCKET : 1;
  case O1_BUCKET: return O2_BUCKET;
  case O2_BUCKET: return 1;
  case 1:         return STASH;
  else            return 0;
  end;
end;

function same_word(a: Entry; b: Entry): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.fp = b.fp & a.age = b.age));
end;

function room(): boolean;
begin
  return fcount + (reserved ? 1 : 0) < FIFO_DEPTH;
end;

-- Lookups in flight may report the value k has after this write
procedure observe(k: Key);
begin
  if k = K1 | k = K2 then
    for i: Stage do
      if is_flow_lookup(pipe[i]) & i < RESOLVE_EDGE then
        if pipe[i].key = k then
          pipe[i].seen[value(k)] := true;
        end;
      end;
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
-- Interlocks and the scanner's refreshed test
-- =============================================================================

function op_holds(l: Loc): boolean;
begin
  return ophase != E_IDLE & l < O1_BUCKET;
end;

function scan_holds(l: Loc): boolean;
begin
  return sphase != S_IDLE & scan_pos = l;
end;

-- A bank lane holds its bucket from the read to the write. The stash lane
-- writes in one cycle and holds nothing.
function lane_holds(l: Loc): boolean;
begin
  if l = STASH then
    return false;
  end;
  return lane[bank_of(l)].phase != L_IDLE & lane[bank_of(l)].phase != L_START
         & lane[bank_of(l)].slot = l;
end;

function place_busy(l: Loc): boolean;
begin
  return scan_holds(l) | lane_holds(l);
end;

function queued(l: Loc): boolean;
begin
  if l = STASH then
    return exists i: 0..STASH_LANE_DEPTH-1 do
             i < stash_lane.count & stash_lane.queue[i] = l
           end;
  end;
  return exists i: 0..LANE_DEPTH-1 do
           i < lane[bank_of(l)].count & lane[bank_of(l)].queue[i] = l
         end;
end;

function in_progress(l: Loc): boolean;
begin
  if l = STASH then
    return stash_lane.busy;
  end;
  return lane[bank_of(l)].phase != L_IDLE & lane[bank_of(l)].slot = l;
end;

-- The stash lane cannot fill, so the stash is never held
function held(l: Loc): boolean;
begin
  if PLAN_NO_HOLD | l = STASH then
    return false;
  end;
  return hold[bank_of(l)] > 0;
end;

-- Fingerprint hits in the pipeline, from the fingerprint read until the
-- lane has taken or dropped the refresh request
function pipeline_hit(l: Loc): boolean;
var first: Stage;
begin
  first := PLAN_RECORD_EDGE ? RECORD_EDGE : FP_READ_EDGE;
  for i: Stage do
    if is_lookup(pipe[i]) & i < STATUS_EDGE then
      if is_other_lookup(pipe[i]) then
        if i >= first & pipe[i].hit & pipe[i].where = l then return true; end;
      elsif l != STASH & l < O1_BUCKET & i >= first then
        if pipe[i].fphit[l] then return true; end;
      elsif l = STASH & i >= STASH_EDGE then
        if pipe[i].hit & pipe[i].where = STASH then return true; end;
      end;
    end;
  end;
  return false;
end;

function refreshed(l: Loc): boolean;
begin
  return queued(l) | in_progress(l)
       | (!PLAN_REFRESH_WINDOW & recent_refresh[l] > 0)
       | pipeline_hit(l);
end;

-- A held step deletes only above the limit, or at a limit that SET_AGEING
-- lowered below the one of the hold
-- A step of a held bank is held unless its slot stands above the limit, or
-- at a limit lowered below the hold's own; then it runs as an unheld step
function step_held(l: Loc; e: Entry): boolean;
begin
  if !held(l) then
    return false;
  elsif PLAN_HELD_NO_DELETE | !e.valid then
    return true;
  end;
  return !(e.age > limit | (e.age = limit & limit < hold_limit[bank_of(l)]));
end;

function ages_out(l: Loc; e: Entry): boolean;
begin
  return e.valid & !refreshed(l) & !step_held(l, e) & e.age >= limit;
end;

-- A refresh of the slot is on its way to the lane or in it
function refresh_coming(l: Loc): boolean;
begin
  return queued(l) | in_progress(l) | pipeline_hit(l)
       | (request & request_loc = l);
end;

-- =============================================================================
-- Duplicate checks
-- =============================================================================

function learn_pending(k: Flow): boolean;
begin
  for i := QUEUE_DEPTH - 1 to 0 by -1 do
    if i < qcount & queue[i].key = k then
      return queue[i].kind = OP_LEARN;
    end;
  end;
  if ophase != E_IDLE & op.key = k then
    return op.kind = OP_LEARN;
  end;
  return recent_learn[k] > 0;
end;

function adds_pending(k: Flow): boolean;
begin
  return (ophase != E_IDLE & op.key = k & op.kind != OP_DELETE)
       | exists i: 0..QUEUE_DEPTH-1 do
           i < qcount & queue[i].key = k & queue[i].kind != OP_DELETE
         end;
end;

procedure enqueue(kind: OpKind; k: Flow; a: Act);
begin
  queue[qcount].kind := kind;
  queue[qcount].key := k;
  queue[qcount].act := a;
  qcount := qcount + 1;
end;

-- =============================================================================
-- Engine operation: learn, insert, delete
-- =============================================================================

procedure op_done();
begin
  ophase := E_IDLE;
  reserved := false;
  undefine op;
  undefine op_snap;
  undefine op_keys;
  undefine op_wait;
  undefine found;
  undefine target;
end;

procedure op_decide();
var free: boolean;
begin
  found := false;
  for t: TableLoc do
    if op_snap[t].valid & op_snap[t].fp = FP_FLOW & op_keys[t] = op.key then
      found := true;
      target := t;
    end;
  end;
  if holds(STASH, op.key) then
    found := true;
    target := STASH;
  end;

  free := false;
  if !found then
    for l: Loc do
      if !free & l < O1_BUCKET then
        if l = STASH then
          free := !entry[STASH].valid;
        else
          free := !op_snap[l].valid;
        end;
        if free then target := l; end;
      end;
    end;
  end;

  switch op.kind
  case OP_LEARN:
    if found then
      recent_learn[op.key] := WINDOW;
      op_done();
    elsif !free then
      owed[op.key] := false;
      if room() then
        push_event(EV_LEARN_FAILED, op.key);
      end;
      op_done();
    elsif room() then
      reserved := true;
      ophase := (target = STASH) ? E_STASH_WRITE : E_CMD_WRITE;
    end;

  case OP_INSERT:
    if room() then
      if !found & !free then
        push_event(EV_INSERT_FAILED, op.key);
        op_done();
      else
        reserved := true;
        ophase := (target = STASH) ? E_STASH_WRITE : E_CMD_WRITE;
      end;
    end;

  case OP_DELETE:
    if room() then
      if !found then
        push_event(EV_DELETE_NOT_FOUND, op.key);
        op_done();
      else
        reserved := true;
        op_wait := 0;
        ophase := (target = STASH) ? E_STASH_WRITE : E_FP_WRITE;
      end;
    end;
  end;
end;

procedure op_commit();
var k: Flow;
begin
  k := op.key;
  switch op.kind
  case OP_LEARN:
    assert !found "learn of a present key";
    entry[target].valid := true;
    entry[target].fp := FP_FLOW;
    entry[target].age := 0;
    entry[target].key := k;
    entry[target].act := op.act;
    hit_since[target] := false;
    recent_learn[k] := WINDOW;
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
    recent_learn[k] := 0;
    push_event(EV_DELETE_DONE, k);
  end;
  observe(k);
  op_done();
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

procedure host_takes_event();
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
-- Start
-- =============================================================================

startstate "reset"
begin
  -- O1 and O2 start at the age limit, so that their first hits request
  -- refreshes, and so does KO in a held bank, where it cannot age
  for l: Loc do
    if l = 1 | l = STASH | (l >= O1_BUCKET & OTHER_LOOKUPS = 0) then
      entry[l].valid := false;
      undefine entry[l].fp;
      undefine entry[l].age;
      entry[l].key := KO;
    else
      entry[l].valid := true;
      entry[l].fp := FP_OTHER;
      entry[l].age := (l = 0 & !HELD_AT_START) ? 0 : AGE_LIMIT;
      entry[l].key := (l = O1_BUCKET) ? O1 : ((l = O2_BUCKET) ? O2 : KO);
    end;
    entry[l].act := 0;
    recent_refresh[l] := 0;
    hit_since[l] := false;
    unstepped[l] := false;
    kept_high[l] := false;
  end;
  command := CMD_NONE;
  for i: Stage do
    undefine pipe[i];
    pipe[i].valid := false;
  end;
  sent := 0;
  others := 0;
  undefine queue;
  qcount := 0;
  ophase := E_IDLE;
  undefine op;
  undefine op_snap;
  undefine op_keys;
  undefine op_wait;
  undefine found;
  undefine target;
  reserved := false;
  recent_learn[K1] := 0;
  recent_learn[K2] := 0;
  scan_pos := FIRST_STEP;
  sphase := S_IDLE;
  undefine scan_snap;
  undefine scan_key_read;
  undefine scan_wait;
  for b: Bank do
    lane[b].phase := L_IDLE;
    undefine lane[b].queue;
    lane[b].count := 0;
    undefine lane[b].slot;
    undefine lane[b].snap;
    hold[b] := 0;
    undefine hold_limit[b];
    early_hold[b] := false;
  end;
  limit := AGE_LIMIT;
  if HELD_AT_START then
    hold[0] := hold_steps(0);
    hold_limit[0] := limit;
  end;
  stash_lane.busy := false;
  undefine stash_lane.queue;
  stash_lane.count := 0;
  request := false;
  undefine request_loc;
  undefine fifo;
  fcount := 0;
  undefine entry[STASH].key;
  undefine entry[STASH].act;
  for k: Key do mirror[k] := copies(k); end;
  undefine host;
  hcount := 0;
  owed[K1] := false;
  owed[K2] := false;
end;

-- =============================================================================
-- One clock edge
-- =============================================================================

ruleset packet: PacketKind; ready: boolean; tick: boolean do
rule "edge"
  (packet = P_NONE | (sent < PACKETS & !pipe[ENTRY_EDGE].valid))
  & ((packet = P_LOOKUP_KO | packet = P_LOOKUP_O1 | packet = P_LOOKUP_O2)
     ? others < OTHER_LOOKUPS
     : (packet = P_NONE | (sent - others < FLOW_PACKETS & others = OTHER_LOOKUPS)))
  & (FLOW_LOOKUPS | !(packet = P_LOOKUP_K1 | packet = P_LOOKUP_K2))
  & (DELETES | packet != P_DELETE)
  & (EVENT_STALLS | ready)
  & (!tick | sphase = S_IDLE)
==>
var before     : array [Loc] of Entry;
    fp_busy    : array [Bank] of boolean;
    stash_busy : boolean;
    stash_step : boolean;
    cmd_busy   : boolean;
    full       : boolean;
    s          : Slot;
    k          : Key;
    l          : Loc;
    done       : boolean;
    stepped    : boolean;
    was_held   : boolean;
begin
  before := entry;

  -- Duplicate windows
  for f: Flow do
    if recent_learn[f] > 0 then recent_learn[f] := recent_learn[f] - 1; end;
  end;
  for l: Loc do
    if recent_refresh[l] > 0 then recent_refresh[l] := recent_refresh[l] - 1; end;
  end;

  -- Lookups take the fingerprint banks at edge 3, the command register at
  -- edge 5 and, for a scan step, the stash at edge 8
  for b: Bank do
    fp_busy[b] := is_lookup(pipe[FP_READ_EDGE - 1]);
  end;
  stash_busy := !PLAN_STASH_COMPARE & is_lookup(pipe[STASH_EDGE - 1]);
  stash_step := false;
  cmd_busy := false;
  if is_flow_lookup(pipe[COMMAND_EDGE - 1]) then
    cmd_busy := pipe[COMMAND_EDGE - 1].fphit[0] | pipe[COMMAND_EDGE - 1].fphit[1];
  elsif is_other_lookup(pipe[COMMAND_EDGE - 1]) then
    cmd_busy := pipe[COMMAND_EDGE - 1].hit;
  end;

  -- Key banks carry out the engine command loaded at the last edge
  switch command
  case CMD_OP_READ:
    for t: TableLoc do op_keys[t] := entry[t].key; end;
    op_wait := READ_BACK;
  case CMD_OP_WRITE:
    assert op_holds(target) "key write to a place the engine does not hold";
    entry[target].key := op.key;
    entry[target].act := op.act;
    observe(op.key);
    op_wait := 1;
  case CMD_SCAN_READ:
    scan_wait := READ_BACK;
  case CMD_NONE:
  end;
  command := CMD_NONE;

  -- Event port
  if ready & fcount > 0 then
    host_takes_event();
  end;

  -- ---------------------------------------------------------------------------
  -- Engine operation
  -- ---------------------------------------------------------------------------

  switch ophase
  case E_IDLE:
    if qcount > 0 & !place_busy(0) & !place_busy(1) & !place_busy(STASH) then
      op := queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      qcount := qcount - 1;
      ophase := E_FP_READ;
    end;

  case E_FP_READ:
    if !fp_busy[bank_of(0)] & !fp_busy[bank_of(1)] then
      for t: TableLoc do
        op_snap[t] := entry[t];
        fp_busy[bank_of(t)] := true;
      end;
      ophase := E_CMD_READ;
    end;

  case E_CMD_READ:
    if !cmd_busy then
      command := CMD_OP_READ;
      cmd_busy := true;
      ophase := E_WAIT;
    end;

  case E_WAIT:
    if !isundefined(op_wait) then
      if op_wait > 0 then op_wait := op_wait - 1; end;
      if op_wait = 0 then ophase := E_DECIDE; end;
    end;

  case E_DECIDE:
    op_decide();
    if ophase != E_DECIDE then
      undefine op_keys;
    end;

  case E_CMD_WRITE:
    if !cmd_busy then
      command := CMD_OP_WRITE;
      cmd_busy := true;
      undefine op_wait;
      ophase := E_FP_WRITE;
    end;

  case E_FP_WRITE:
    -- The fingerprint write waits until the key banks have taken the key
    -- words, one edge at least.
    if !isundefined(op_wait) then
      if op_wait > 0 then
        op_wait := op_wait - 1;
      elsif !fp_busy[bank_of(target)] then
        assert same_word(entry[target], op_snap[target]) "fingerprint word changed under the engine";
        fp_busy[bank_of(target)] := true;
        op_commit();
      end;
    end;

  case E_STASH_WRITE:
    op_commit();
  end;

  -- ---------------------------------------------------------------------------
  -- Scanner
  -- ---------------------------------------------------------------------------

  -- A step counts against the hold of its bank in the cycle of its write,
  -- and so does the step of an empty bucket, which ends at its read.
  done := false;
  stepped := false;
  switch sphase
  case S_IDLE:
    if tick & !op_holds(scan_pos) & !lane_holds(scan_pos) then
      scan_key_read := false;
      if scan_pos = STASH then
        scan_snap := entry[STASH];
        scan_key_read := true;
        if scan_snap.valid then
          sphase := S_WRITE;
        else
          done := true;
        end;
      else
        sphase := S_FP_READ;
      end;
    end;

  case S_FP_READ:
    if !fp_busy[bank_of(scan_pos)] then
      fp_busy[bank_of(scan_pos)] := true;
      scan_snap := entry[scan_pos];
      if scan_snap.valid then
        sphase := S_WRITE;
      else
        done := true;
      end;
    end;

  case S_CMD_READ:
    if !cmd_busy then
      command := CMD_SCAN_READ;
      cmd_busy := true;
      sphase := S_WAIT;
    end;

  case S_WAIT:
    if !isundefined(scan_wait) then
      if scan_wait > 0 then scan_wait := scan_wait - 1; end;
      if scan_wait = 0 then
        scan_key_read := true;
        undefine scan_wait;
        sphase := S_WRITE;
      end;
    end;

  case S_WRITE:
    -- Held, refreshed or not is decided in the cycle of the write, the ages
    -- against the limit on the word as read. A held step keeps its bank
    -- cycle and writes nothing, not even the age 0 of a refreshed slot.
    if ages_out(scan_pos, scan_snap) & !scan_key_read then
      sphase := S_CMD_READ;
    elsif (scan_pos = STASH & !stash_busy | scan_pos != STASH & !fp_busy[bank_of(scan_pos)])
          & (!ages_out(scan_pos, scan_snap) | room()) then
      if scan_pos != STASH then
        fp_busy[bank_of(scan_pos)] := true;
      else
        stash_step := true;
      end;
      assert same_word(entry[scan_pos], scan_snap) "slot changed under the scanner";
      was_held := step_held(scan_pos, scan_snap);
      if ages_out(scan_pos, scan_snap) then
        assert limit < AGE_LIMIT | !hit_since[scan_pos] "entry hit since the last step is aged out";
        k := entry[scan_pos].key;
        clear_entry(scan_pos);
        if k = K1 | k = K2 then
          recent_learn[k] := 0;
        end;
        push_event(EV_AGE_OUT, k);
        observe(k);
      elsif was_held then
      elsif refreshed(scan_pos) then
        entry[scan_pos].age := 0;
      else
        entry[scan_pos].age := scan_snap.age + 1;
      end;

      -- First step after a lowering: a slot kept at a nonzero age must be
      -- at the limit of a hold that started since, or have its refresh
      -- coming
      if unstepped[scan_pos] & scan_snap.valid & entry[scan_pos].valid then
        if scan_snap.age >= limit & entry[scan_pos].age != 0
           & !(entry[scan_pos].age = limit & was_held & !early_hold[bank_of(scan_pos)]) then
          kept_high[scan_pos] := true;
        end;
      end;
      done := true;
    end;
  end;
  if done then
    if scan_pos != STASH & hold[bank_of(scan_pos)] > 0 then
      hold[bank_of(scan_pos)] := hold[bank_of(scan_pos)] - 1;
      if hold[bank_of(scan_pos)] = 0 then
        undefine hold_limit[bank_of(scan_pos)];
        early_hold[bank_of(scan_pos)] := false;
      end;
    end;
    hit_since[scan_pos] := false;
    unstepped[scan_pos] := false;
    sphase := S_IDLE;
    undefine scan_snap;
    undefine scan_key_read;
    scan_pos := next_step(scan_pos);
  end;

  -- ---------------------------------------------------------------------------
  -- Refresh lanes
  -- ---------------------------------------------------------------------------

  -- Whether a request finds its lane full is decided on the lane as it was
  -- at the last edge, since the lane frees its head only with this one.
  if request then
    if request_loc = STASH then
      full := stash_lane.count = STASH_LANE_DEPTH;
    else
      full := lane[bank_of(request_loc)].count = LANE_DEPTH;
    end;
  end;

  for b: Bank do
    switch lane[b].phase
    case L_IDLE:
    case L_START:
      if !op_holds(lane[b].slot) & !scan_holds(lane[b].slot) then
        lane[b].phase := L_READ;
      end;
    case L_READ:
      if !fp_busy[b] then
        fp_busy[b] := true;
        lane[b].snap := entry[lane[b].slot];
        lane[b].phase := L_TAKE;
      end;
    case L_TAKE:
      -- A slot no longer valid or already at age 0 is not written
      if !lane[b].snap.valid | lane[b].snap.age = 0 then
        recent_refresh[lane[b].slot] := WINDOW;
        lane[b].phase := L_IDLE;
      else
        lane[b].phase := L_WRITE;
      end;
    case L_WRITE:
      if !fp_busy[b] then
        fp_busy[b] := true;
        l := lane[b].slot;
        assert same_word(entry[l], lane[b].snap) "slot changed under the refresh lane";
        entry[l].age := 0;
        recent_refresh[l] := WINDOW;
        lane[b].phase := L_IDLE;
      end;
    end;

    -- The next request is taken in the cycle in which the last one ends
    if lane[b].phase = L_IDLE then
      undefine lane[b].slot;
      undefine lane[b].snap;
      if lane[b].count > 0 then
        lane[b].slot := lane[b].queue[0];
        for i: 0..LANE_DEPTH-1 do
          if i + 1 < LANE_DEPTH then lane[b].queue[i] := lane[b].queue[i + 1]; end;
        end;
        undefine lane[b].queue[LANE_DEPTH - 1];
        lane[b].count := lane[b].count - 1;
        lane[b].phase := L_START;
      end;
    end;
  end;

  -- The stash lane writes one age a cycle, except in the cycle of a scan
  -- step's write, and only on an entry that the engine and scanner leave
  if stash_lane.busy & !stash_step & !op_holds(STASH) & !scan_holds(STASH) then
    if entry[STASH].valid & entry[STASH].age != 0 then
      entry[STASH].age := 0;
    end;
    recent_refresh[STASH] := WINDOW;
    stash_lane.busy := false;
  elsif !stash_lane.busy & stash_lane.count > 0 then
    stash_lane.busy := true;
    for i: 0..STASH_LANE_DEPTH-1 do
      if i + 1 < STASH_LANE_DEPTH then stash_lane.queue[i] := stash_lane.queue[i + 1]; end;
    end;
    undefine stash_lane.queue[STASH_LANE_DEPTH - 1];
    stash_lane.count := stash_lane.count - 1;
  end;

  -- Request register: merge, queue or drop. A request that finds its bank
  -- lane full is an overrun and holds the bank whether it merges or not. It
  -- reloads the count after this edge's step, so a step writing at this
  -- edge is not held by it.
  if request then
    l := request_loc;
    if full & l != STASH then
      hold[bank_of(l)] := hold_steps(bank_of(l));
      hold_limit[bank_of(l)] := limit;
      early_hold[bank_of(l)] := false;
    end;
    if queued(l) | in_progress(l) then
    elsif recent_refresh[l] > 0 then
      assert !entry[l].valid | entry[l].age = 0 "refresh merged into a finished one, slot aged since";
    elsif full then
    elsif l = STASH then
      stash_lane.queue[stash_lane.count] := l;
      stash_lane.count := stash_lane.count + 1;
    else
      lane[bank_of(l)].queue[lane[bank_of(l)].count] := l;
      lane[bank_of(l)].count := lane[bank_of(l)].count + 1;
    end;
    request := false;
    undefine request_loc;
  end;

  -- ---------------------------------------------------------------------------
  -- Lookup pipeline, oldest first, reading the banks as they were
  -- ---------------------------------------------------------------------------

  for j := STATUS_EDGE to ENTRY_EDGE + 1 by -1 do
    s := pipe[j - 1];
    if s.valid then
      switch j
      case FP_READ_EDGE:
        if is_flow_lookup(s) then
          for t: TableLoc do
            s.fphit[t] := before[t].valid & before[t].fp = FP_FLOW;
            if s.fphit[t] then
              s.fpage[t] := before[t].age;
            else
              undefine s.fpage[t];
            end;
          end;
        elsif is_other_lookup(s) then
          -- Another flow hits its own slot only, and needs no key compare
          s.where := home(s.key);
          s.hit := before[s.where].valid & before[s.where].key = s.key;
          if s.hit then
            s.hitage := before[s.where].age;
          else
            undefine s.where;
          end;
        end;

      case KEY_READ_EDGE:
        if is_flow_lookup(s) then
          s.hit := false;
          for t: TableLoc do
            if s.fphit[t] & before[t].key = s.key then
              s.hit := true;
              s.where := t;
              s.hitact := before[t].act;
              s.hitage := s.fpage[t];
            end;
          end;
          undefine s.fpage;
        end;

      case STASH_EDGE:
        if is_flow_lookup(s) then
          if before[STASH].valid & before[STASH].key = s.key then
            assert !s.hit "two matches for one key";
            s.hit := true;
            s.where := STASH;
            s.hitact := before[STASH].act;
            s.hitage := before[STASH].age;
          end;
        end;

      case RESOLVE_EDGE:
        if is_lookup(s) then
          s.learn := false;
          if s.hit then
            if is_flow_lookup(s) then
              assert s.seen[s.hitact + 1] "hit on a value the key never had";
            end;
            hit_since[s.where] := true;
            if s.hitage != 0 then
              assert !request "two refresh requests in one cycle";
              request := true;
              request_loc := s.where;
            end;
          elsif is_flow_lookup(s) then
            assert s.seen[MISS] "miss on a key that was present throughout";
            s.learn := true;
          end;
          undefine s.hitact;
          undefine s.hitage;
          undefine s.seen;
        end;

      case STATUS_EDGE:
        if is_flow_lookup(s) then
          if s.learn then
            -- K2 is only ever learned, so a second learn of a present K2
            -- means the duplicate window was too short.
            if s.key = K2 & present(K2) then
              assert learn_pending(K2) "learn queued again for a key just learned";
            end;
            if learn_pending(s.key) then
              if !present(s.key) then owed[s.key] := true; end;
            elsif qcount < QUEUE_DEPTH then
              enqueue(OP_LEARN, s.key, LEARN_ACTION);
              if !present(s.key) then owed[s.key] := true; end;
            end;
          end;
        elsif is_other_lookup(s) then
        elsif qcount < QUEUE_DEPTH then
          assert hcount < HOST_DEPTH "host table too small";
          host[hcount].key := K1;
          if s.kind = P_INSERT then
            enqueue(OP_INSERT, K1, INSERT_ACTION);
            host[hcount].kind := OP_INSERT;
          else
            enqueue(OP_DELETE, K1, 0);
            host[hcount].kind := OP_DELETE;
          end;
          hcount := hcount + 1;
        end;
        undefine s.fphit;
        undefine s.hit;
        undefine s.where;
        undefine s.learn;
      else
      end;
    end;
    pipe[j] := s;
  end;

  -- Packet from the key bus, seen by the model at edge 2
  undefine pipe[ENTRY_EDGE];
  pipe[ENTRY_EDGE].valid := false;
  if packet != P_NONE then
    sent := sent + 1;
    pipe[ENTRY_EDGE].valid := true;
    pipe[ENTRY_EDGE].kind := packet;
    if is_other_lookup(pipe[ENTRY_EDGE]) then
      others := others + 1;
    end;
    switch packet
    case P_LOOKUP_K2: pipe[ENTRY_EDGE].key := K2;
    case P_LOOKUP_KO: pipe[ENTRY_EDGE].key := KO;
    case P_LOOKUP_O1: pipe[ENTRY_EDGE].key := O1;
    case P_LOOKUP_O2: pipe[ENTRY_EDGE].key := O2;
    else              pipe[ENTRY_EDGE].key := K1;
    end;
    if is_flow_lookup(pipe[ENTRY_EDGE]) then
      for o: Outcome do pipe[ENTRY_EDGE].seen[o] := false; end;
      pipe[ENTRY_EDGE].seen[value(pipe[ENTRY_EDGE].key)] := true;
    end;
  end;

  -- Slots over a lowered limit, once at age 0 or gone
  for l: Loc do
    if !entry[l].valid | entry[l].age = 0 then
      unstepped[l] := false;
      kept_high[l] := false;
    end;
  end;
end;
end;

-- =============================================================================
-- SET_AGEING, between two edges
-- =============================================================================

-- The model only lowers the limit. Holds keep their count and the limit
-- they started with, and the scanner keeps its position.
ruleset lowered: Limit do
rule "lower the age limit"
  LIMIT_CHANGES & lowered < limit
==>
begin
  limit := lowered;
  for l: Loc do
    unstepped[l] := entry[l].valid & entry[l].age >= limit;
  end;
  for b: Bank do
    early_hold[b] := hold[b] > 0;
  end;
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

invariant "one unit holds a place"
  forall l: Loc do
    (op_holds(l) ? 1 : 0) + (scan_holds(l) ? 1 : 0) + (lane_holds(l) ? 1 : 0) <= 1
  end;

invariant "events tell the table"
  fcount = 0 -> forall k: Key do mirror[k] = copies(k) end;

invariant "a missed learn is pending, done or counted"
  forall k: Flow do owed[k] -> (present(k) | adds_pending(k)) end;

-- A slot that the first step after a lowering kept at a nonzero age, other
-- than at the limit of a hold that started since, must still be refreshed
invariant "a slot kept over a lowered limit has its refresh coming"
  forall l: Loc do kept_high[l] -> refresh_coming(l) end;

-- Drained, every accepted insert and delete has had its completion event
liveness "engine and queues drain"
  ophase = E_IDLE & qcount = 0 & fcount = 0 & hcount = 0 & !request
  & !stash_lane.busy & stash_lane.count = 0
  & forall b: Bank do lane[b].phase = L_IDLE & lane[b].count = 0 end;
