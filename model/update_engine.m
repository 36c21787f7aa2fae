-- =============================================================================
-- update_engine.m   Update engine and lookup reads, cycle by cycle
-- =============================================================================

-- One rule is one clock edge. Its parameters are the inputs of that cycle:
-- the packet on the key bus, evt_ready and the scanner's step tick. The
-- places are as in update_messages.m: subtable 0 and 1 buckets of one way
-- (each in its own fingerprint bank) and a one-entry stash, with K1 and K2
-- sharing buckets and fingerprint and KO, another flow, in subtable 0 at
-- the start. The host sends at most PACKETS packets.

const
  PACKETS       : 3;
  QUEUE_DEPTH   : 1;
  FIFO_DEPTH    : 1;
  HOST_DEPTH    : 3;
  AGE_LIMIT     : 1;
  WINDOW        : 12;
  READ_BACK     : 2;
  LEARN_ACTION  : 0;
  INSERT_ACTION : 1;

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

  -- Rules as first planned. The findings run sets one of them at a time to
  -- true and must fail.
  PLAN_RECORD_EDGE    : false;
  PLAN_REFRESH_WINDOW : false;
  PLAN_STASH_COMPARE  : false;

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
  Stage      : ENTRY_EDGE..STATUS_EDGE;
  Timer      : 0..WINDOW;
  Countdown  : 0..READ_BACK;
  Fp         : enum { FP_FLOW, FP_OTHER };
  OpKind     : enum { OP_LEARN, OP_INSERT, OP_DELETE };
  PacketKind : enum { P_NONE, P_LOOKUP_K1, P_LOOKUP_K2, P_INSERT, P_DELETE };
  EventKind  : enum { EV_LEARN, EV_AGE_OUT, EV_INSERT_DONE, EV_DELETE_DONE,
                      EV_LEARN_FAILED, EV_INSERT_FAILED, EV_DELETE_NOT_FOUND };
  Command    : enum { CMD_NONE, CMD_OP_READ, CMD_OP_WRITE, CMD_SCAN_READ };
  OpPhase    : enum { E_IDLE, E_FP_READ, E_CMD_READ, E_WAIT, E_DECIDE,
                      E_CMD_WRITE, E_FP_WRITE, E_STASH_WRITE };
  ScanPhase  : enum { S_IDLE, S_FP_READ, S_CMD_READ, S_WAIT, S_WRITE };
  RefPhase   : enum { R_IDLE, R_FP_READ, R_FP_WRITE };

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
    key    : Flow;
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

var
  -- Banks and stash
  entry          : array [Loc] of Entry;
  command        : Command;

  -- Lookup pipeline, indexed by edges since the key input register
  pipe           : array [Stage] of Slot;
  sent           : 0..PACKETS;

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

  -- Refresh queue and refresh in flight
  refresh_queued : array [Loc] of boolean;
  recent_refresh : array [Loc] of Timer;
  rphase         : RefPhase;
  ref_loc        : Loc;
  ref_snap       : Entry;

  -- Event FIFO
  fifo           : array [0..FIFO_DEPTH-1] of Event;
  fcount         : 0..FIFO_DEPTH;

  -- Host and checks
  mirror         : array [Key] of 0..3;
  host           : array [0..HOST_DEPTH-1] of Accepted;
  hcount         : 0..HOST_DEPTH;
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

function is_lookup(s: Slot): boolean;
begin
  return s.valid & (s.kind = P_LOOKUP_K1 | s.kind = P_LOOKUP_K2);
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
  if k != KO then
    for i: Stage do
      if is_lookup(pipe[i]) & i < RESOLVE_EDGE then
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
  return ophase != E_IDLE;
end;

function scan_holds(l: Loc): boolean;
begin
  return sphase != S_IDLE & scan_pos = l;
end;

function ref_holds(l: Loc): boolean;
begin
  return rphase != R_IDLE & ref_loc = l;
end;

-- Fingerprint hits recorded in the pipeline, from the record register up to
-- the refresh request
function pipeline_hit(l: Loc): boolean;
var first: Stage;
begin
  first := PLAN_RECORD_EDGE ? RECORD_EDGE : FP_READ_EDGE;
  for i: Stage do
    if is_lookup(pipe[i]) & i < RESOLVE_EDGE then
      if l != STASH & i >= first then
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
  return refresh_queued[l] | ref_holds(l)
       | (!PLAN_REFRESH_WINDOW & recent_refresh[l] > 0)
       | pipeline_hit(l);
end;

function ages_out(l: Loc; e: Entry): boolean;
begin
  return e.valid & !refreshed(l) & e.age = AGE_LIMIT;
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
      if !free then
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
  for l: Loc do
    if l != 0 then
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
    recent_refresh[l] := 0;
    hit_since[l] := false;
  end;
  command := CMD_NONE;
  for i: Stage do
    undefine pipe[i];
    pipe[i].valid := false;
  end;
  sent := 0;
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
  scan_pos := 0;
  sphase := S_IDLE;
  undefine scan_snap;
  undefine scan_key_read;
  undefine scan_wait;
  rphase := R_IDLE;
  undefine ref_loc;
  undefine ref_snap;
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
  & (!tick | sphase = S_IDLE)
==>
var before     : array [Loc] of Entry;
    fp_busy    : array [TableLoc] of boolean;
    stash_busy : boolean;
    cmd_busy   : boolean;
    s          : Slot;
    k          : Key;
    done       : boolean;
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
  for t: TableLoc do
    fp_busy[t] := is_lookup(pipe[FP_READ_EDGE - 1]);
  end;
  stash_busy := !PLAN_STASH_COMPARE & is_lookup(pipe[STASH_EDGE - 1]);
  cmd_busy := false;
  if is_lookup(pipe[COMMAND_EDGE - 1]) then
    cmd_busy := pipe[COMMAND_EDGE - 1].fphit[0] | pipe[COMMAND_EDGE - 1].fphit[1];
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
    if qcount > 0 & sphase = S_IDLE & rphase = R_IDLE then
      op := queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      qcount := qcount - 1;
      ophase := E_FP_READ;
    end;

  case E_FP_READ:
    if !fp_busy[0] & !fp_busy[1] then
      for t: TableLoc do
        op_snap[t] := entry[t];
        fp_busy[t] := true;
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
      elsif !fp_busy[target] then
        assert same_word(entry[target], op_snap[target]) "fingerprint word changed under the engine";
        fp_busy[target] := true;
        op_commit();
      end;
    end;

  case E_STASH_WRITE:
    op_commit();
  end;

  -- ---------------------------------------------------------------------------
  -- Scanner
  -- ---------------------------------------------------------------------------

  done := false;
  switch sphase
  case S_IDLE:
    if tick & !op_holds(scan_pos) & !ref_holds(scan_pos) then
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
    if !fp_busy[scan_pos] then
      fp_busy[scan_pos] := true;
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
    -- Refreshed or not is decided in the cycle of the write
    if ages_out(scan_pos, scan_snap) & !scan_key_read then
      sphase := S_CMD_READ;
    elsif (scan_pos = STASH & !stash_busy | scan_pos != STASH & !fp_busy[scan_pos])
          & (!ages_out(scan_pos, scan_snap) | room()) then
      if scan_pos != STASH then
        fp_busy[scan_pos] := true;
      end;
      assert same_word(entry[scan_pos], scan_snap) "slot changed under the scanner";
      if refreshed(scan_pos) then
        entry[scan_pos].age := 0;
      elsif ages_out(scan_pos, scan_snap) then
        assert !hit_since[scan_pos] "entry hit since the last step is aged out";
        k := entry[scan_pos].key;
        clear_entry(scan_pos);
        if k != KO then
          recent_learn[k] := 0;
        end;
        push_event(EV_AGE_OUT, k);
        observe(k);
      else
        entry[scan_pos].age := scan_snap.age + 1;
      end;
      hit_since[scan_pos] := false;
      done := true;
    end;
  end;
  if done then
    hit_since[scan_pos] := false;
    sphase := S_IDLE;
    undefine scan_snap;
    undefine scan_key_read;
    scan_pos := (scan_pos + 1) % 3;
  end;

  -- ---------------------------------------------------------------------------
  -- Refresh
  -- ---------------------------------------------------------------------------

  switch rphase
  case R_IDLE:
    done := false;
    for l: Loc do
      if !done & refresh_queued[l] & !op_holds(l) & !scan_holds(l) then
        done := true;
        refresh_queued[l] := false;
        if l = STASH then
          if entry[STASH].valid then
            entry[STASH].age := 0;
            recent_refresh[STASH] := WINDOW;
          end;
        else
          ref_loc := l;
          rphase := R_FP_READ;
        end;
      end;
    end;

  case R_FP_READ:
    if !fp_busy[ref_loc] then
      fp_busy[ref_loc] := true;
      ref_snap := entry[ref_loc];
      rphase := R_FP_WRITE;
    end;

  case R_FP_WRITE:
    if !fp_busy[ref_loc] then
      fp_busy[ref_loc] := true;
      assert same_word(entry[ref_loc], ref_snap) "slot changed under the refresh";
      if ref_snap.valid then
        entry[ref_loc].age := 0;
        recent_refresh[ref_loc] := WINDOW;
      end;
      rphase := R_IDLE;
      undefine ref_loc;
      undefine ref_snap;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Lookup pipeline, oldest first, reading the banks as they were
  -- ---------------------------------------------------------------------------

  for j := STATUS_EDGE to ENTRY_EDGE + 1 by -1 do
    s := pipe[j - 1];
    if s.valid then
      switch j
      case FP_READ_EDGE:
        if is_lookup(s) then
          for t: TableLoc do
            s.fphit[t] := before[t].valid & before[t].fp = FP_FLOW;
            if s.fphit[t] then
              s.fpage[t] := before[t].age;
            else
              undefine s.fpage[t];
            end;
          end;
        end;

      case KEY_READ_EDGE:
        if is_lookup(s) then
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
        if is_lookup(s) then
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
            assert s.seen[s.hitact + 1] "hit on a value the key never had";
            hit_since[s.where] := true;
            if s.hitage != 0 & !refresh_queued[s.where] & !ref_holds(s.where)
               & recent_refresh[s.where] = 0 then
              refresh_queued[s.where] := true;
            end;
          else
            assert s.seen[MISS] "miss on a key that was present throughout";
            s.learn := true;
          end;
          undefine s.fphit;
          undefine s.hit;
          undefine s.where;
          undefine s.hitact;
          undefine s.hitage;
          undefine s.seen;
        end;

      case STATUS_EDGE:
        if is_lookup(s) then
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
    pipe[ENTRY_EDGE].key := (packet = P_LOOKUP_K2) ? K2 : K1;
    if is_lookup(pipe[ENTRY_EDGE]) then
      for o: Outcome do pipe[ENTRY_EDGE].seen[o] := false; end;
      pipe[ENTRY_EDGE].seen[value(pipe[ENTRY_EDGE].key)] := true;
    end;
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

invariant "events tell the table"
  fcount = 0 -> forall k: Key do mirror[k] = copies(k) end;

invariant "a missed learn is pending, done or counted"
  forall k: Flow do owed[k] -> (present(k) | adds_pending(k)) end;

-- Drained, every accepted insert and delete has had its completion event
liveness "engine and queues drain"
  ophase = E_IDLE & qcount = 0 & fcount = 0 & hcount = 0
  & forall l: Loc do !refresh_queued[l] end;
