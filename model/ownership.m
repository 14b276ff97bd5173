-- CONSTANTS

const
  CONNS: 2;
  ENTRIES: 1;
  CREDIT_MAX: 1;             -- a grant is one unit
  COST_MAX: 1;               -- and a charge one unit up to this
  WORK_MAX: 2;               -- payload entries the subject may hold
  OTHER_WORK_MAX: 1;         -- and any other connection
  R2T_LIMIT: 1;
  QUEUE_DEPTH: 2;
  SUBJECT: 0;                -- the connection that every message kind targets
  FAULT: 0;                  -- planted fault for the self-test, 0 in normal runs

-- TYPES

type
  conn_t: 0..CONNS - 1;
  entry_t: scalarset(ENTRIES);
  slot_t: 0..QUEUE_DEPTH - 1;
  fill_t: 0..QUEUE_DEPTH;
  position_t: 0..CONNS - 1;
  length_t: 0..CONNS;

  -- Deltas held by a filling entry can be negative, so the fields are
  -- wider than the committed values.
  value_t: record
    credit: -4..4;
    count: -2..2;            -- R2T count
    quantum: 1..2;
    responses: 0..WORK_MAX;
    r2ts: 0..WORK_MAX;
    waiting: boolean;
  end;

  entry_state_t: enum {
    FREE,
    FILL_REQUEST,            -- claimed, bank read not yet done
    FILL_DATA,               -- bank values registered beside the hot set
    VALID,
    EVICT_CHOSEN,            -- victim, read port has not taken the fields
    EVICT_TAKEN,             -- fields in the write-back register
    EVICT_QUEUED             -- write-back in the bank write queue
  };

  entry_rec: record
    state: entry_state_t;
    conn: conn_t;
    fields: value_t;
    refill: value_t;
    writeback: value_t;
    fifo_claim: boolean;     -- claimed by the waiting FIFO, not by an append
  end;

  queue_rec: record
    conn: conn_t;
    data: value_t;
    writeback: boolean;
  end;

  target_t: enum { TO_ENTRY, TO_COLD };

  update_kind_t: enum { GRANT, RELEASE, QUANTUM };

  port_rec: record
    valid: boolean;
    kind: update_kind_t;
    matched: boolean;
    conn: conn_t;
    target: target_t;
    entry: entry_t;
  end;

  cold_stage_t: enum { COLD_IDLE, COLD_ISSUED, COLD_READ };

  cold_rec: record
    stage: cold_stage_t;
    kind: update_kind_t;
    conn: conn_t;
    quantum: 1..2;
    data: value_t;
  end;

  append_rec: record
    valid: boolean;
    conn: conn_t;
    r2t: boolean;
  end;

-- STATE

var
  bank: array [conn_t] of value_t;
  queue: array [slot_t] of queue_rec;
  queue_fill: fill_t;
  entry: array [entry_t] of entry_rec;
  update: port_rec;
  cold: cold_rec;
  append: append_rec;
  fifo: array [position_t] of conn_t;
  fifo_length: length_t;

  -- committed values, updated where a change lands in its owner
  ghost_credit: array [conn_t] of 1 - COST_MAX..CREDIT_MAX;
  ghost_count: array [conn_t] of 0..R2T_LIMIT;
  ghost_quantum: array [conn_t] of 1..2;
  ghost_work: array [conn_t] of 0..WORK_MAX;

  -- accepted at a port and not yet committed
  grant_pending: array [conn_t] of 0..CREDIT_MAX + COST_MAX;
  outstanding: array [conn_t] of 0..R2T_LIMIT;

-- HELPERS

function owner_found(c: conn_t): boolean;
begin
  return exists e: entry_t do entry[e].state != FREE & entry[e].conn = c end;
end;

function owner_of(c: conn_t): entry_t;
begin
  for e: entry_t do
    if entry[e].state != FREE & entry[e].conn = c then
      return e;
    end;
  end;
  error "owner_of called for a cold connection";
end;

-- A read takes the youngest queued write of its address.
function bank_view(c: conn_t): value_t;
var result: value_t;
begin
  result := bank[c];
  if FAULT != 1 then
    for s: slot_t do
      if s < queue_fill & queue[s].conn = c then
        result := queue[s].data;
      end;
    end;
  end;
  return result;
end;

function youngest_slot(c: conn_t): slot_t;
var found: slot_t;
begin
  found := 0;
  for s: slot_t do
    if s < queue_fill & queue[s].conn = c then
      found := s;
    end;
  end;
  return found;
end;

function has_work(v: value_t): boolean;
begin
  return v.responses > 0 | v.r2ts > 0;
end;

function merge(refill: value_t; fields: value_t; fifo_claim: boolean): value_t;
var result: value_t;
begin
  result.credit := refill.credit + fields.credit;
  result.count := refill.count + fields.count;
  result.quantum := refill.quantum;
  result.responses := refill.responses + fields.responses;
  result.r2ts := refill.r2ts + fields.r2ts;
  result.waiting := refill.waiting & !fifo_claim;
  if FAULT = 2 then
    result.credit := refill.credit;
  end;
  return result;
end;

-- The value of a connection wherever its owner keeps it.
function value_of(c: conn_t): value_t;
var e: entry_t;
begin
  if !owner_found(c) then
    return bank_view(c);
  end;
  e := owner_of(c);
  switch entry[e].state
  case FILL_REQUEST:
    return merge(bank_view(c), entry[e].fields, entry[e].fifo_claim);
  case FILL_DATA:
    return merge(entry[e].refill, entry[e].fields, entry[e].fifo_claim);
  case VALID, EVICT_CHOSEN:
    return entry[e].fields;
  case EVICT_TAKEN:
    return entry[e].writeback;
  case EVICT_QUEUED:
    return queue[youngest_slot(c)].data;
  else
    error "no owner";
  end;
end;

-- Murphi cannot select a field of a call, so the checks go through these.
function value_matches(c: conn_t): boolean;
var v: value_t;
begin
  v := value_of(c);
  return v.credit = ghost_credit[c] & v.count = ghost_count[c] & v.count >= 0
       & v.quantum = ghost_quantum[c] & v.responses + v.r2ts = ghost_work[c];
end;

function credit_matches(v: value_t; c: conn_t): boolean;
begin
  return v.credit = ghost_credit[c];
end;

function in_fifo(c: conn_t): boolean;
begin
  return exists p: position_t do p < fifo_length & fifo[p] = c end;
end;

function waiting_matches(c: conn_t): boolean;
var v: value_t;
begin
  v := value_of(c);
  return v.waiting = in_fifo(c);
end;

function cold_work_waits(c: conn_t): boolean;
var v: value_t;
begin
  if owner_found(c) then
    return true;
  end;
  v := bank_view(c);
  return !has_work(v) | in_fifo(c);
end;

-- The bank copy of a connection is dead from its refill read until its
-- write-back lands, so the model drops it to keep the state space small.
function bank_dead(c: conn_t): boolean;
begin
  if !owner_found(c) then
    return false;
  end;
  return entry[owner_of(c)].state != FILL_REQUEST;
end;

function claim_in_progress(): boolean;
begin
  return exists e: entry_t do entry[e].state = FILL_REQUEST | entry[e].state = FILL_DATA end;
end;

function eviction_in_progress(): boolean;
begin
  return exists e: entry_t do
    entry[e].state = EVICT_CHOSEN | entry[e].state = EVICT_TAKEN | entry[e].state = EVICT_QUEUED
  end;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do entry[e].state = FREE end;
end;

function port_targets(p: port_rec; e: entry_t): boolean;
begin
  return p.valid & p.matched & p.target = TO_ENTRY & p.entry = e;
end;

-- A cold update of c is in flight from its match until its write enters the queue.
function cold_update_in_flight(c: conn_t): boolean;
begin
  return (update.valid & update.matched & update.target = TO_COLD & update.conn = c)
       | (cold.stage != COLD_IDLE & cold.conn = c);
end;

function refill_held(c: conn_t): boolean;
begin
  return cold_update_in_flight(c) & FAULT != 4;
end;

function clear_value(): value_t;
var v: value_t;
begin
  v.credit := 0;
  v.count := 0;
  undefine v.quantum;
  v.responses := 0;
  v.r2ts := 0;
  v.waiting := false;
  return v;
end;

procedure free(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure push_queue(c: conn_t; data: value_t; writeback: boolean);
begin
  assert queue_fill < QUEUE_DEPTH "write queue overflow";
  queue[queue_fill].conn := c;
  queue[queue_fill].data := data;
  queue[queue_fill].writeback := writeback;
  queue_fill := queue_fill + 1;
end;

procedure push_fifo(c: conn_t);
begin
  assert !in_fifo(c) "connection queued twice on the waiting FIFO";
  fifo[fifo_length] := c;
  fifo_length := fifo_length + 1;
end;

procedure pop_fifo();
begin
  for p: position_t do
    if p + 1 < fifo_length then
      fifo[p] := fifo[p + 1];
    end;
  end;
  fifo_length := fifo_length - 1;
  undefine fifo[fifo_length];
end;

procedure claim(e: entry_t; c: conn_t; fifo_claim: boolean);
begin
  entry[e].state := FILL_REQUEST;
  entry[e].conn := c;
  entry[e].fields := clear_value();
  entry[e].fifo_claim := fifo_claim;
end;

-- Apply an update to the owner's current copy. The storage depends on the
-- state the entry is in when the update lands, not when it was matched.
procedure apply_to_entry(e: entry_t; c: conn_t; kind: update_kind_t);
begin
  if entry[e].state = FREE | entry[e].conn != c then
    error "update lands on an entry that no longer holds its connection";
  end;
  switch entry[e].state
  case FILL_REQUEST, FILL_DATA, VALID, EVICT_CHOSEN:
    if kind = GRANT then
      entry[e].fields.credit := entry[e].fields.credit + 1;
    else
      entry[e].fields.count := entry[e].fields.count - 1;
    end;
  case EVICT_TAKEN:
    if kind = GRANT then
      entry[e].writeback.credit := entry[e].writeback.credit + 1;
    else
      entry[e].writeback.count := entry[e].writeback.count - 1;
    end;
  case EVICT_QUEUED:
    if kind = GRANT then
      queue[youngest_slot(c)].data.credit := queue[youngest_slot(c)].data.credit + 1;
    else
      queue[youngest_slot(c)].data.count := queue[youngest_slot(c)].data.count - 1;
    end;
  else
    error "unexpected entry state for an update";
  end;
end;

procedure commit_update(c: conn_t; kind: update_kind_t);
begin
  if kind = GRANT then
    ghost_credit[c] := ghost_credit[c] + 1;
    grant_pending[c] := grant_pending[c] - 1;
  else
    assert ghost_count[c] > 0 "R2T count below zero";
    ghost_count[c] := ghost_count[c] - 1;
  end;
end;

-- WINDOW GRANTS AND RELEASES

-- W1 and W2 share one message slot here, because their paths are alike and
-- two slots multiply the state space by seven. Each message is matched in
-- one step and applied in a later one, as the ports register the match.
ruleset c: conn_t do
  rule "window grant arrives"
    c = SUBJECT & !update.valid & ghost_credit[c] + grant_pending[c] < CREDIT_MAX
  ==>
  begin
    update.valid := true;
    update.kind := GRANT;
    update.matched := false;
    update.conn := c;
    grant_pending[c] := grant_pending[c] + 1;
  end;

  rule "release arrives"
    !update.valid & outstanding[c] > 0
  ==>
  begin
    update.valid := true;
    update.kind := RELEASE;
    update.matched := false;
    update.conn := c;
    outstanding[c] := outstanding[c] - 1;
  end;
end;

rule "update matched"
  update.valid & !update.matched
==>
begin
  update.matched := true;
  if owner_found(update.conn) then
    update.target := TO_ENTRY;
    update.entry := owner_of(update.conn);
  else
    update.target := TO_COLD;
    undefine update.entry;
  end;
end;

rule "update applied to entry"
  update.valid & update.matched & update.target = TO_ENTRY
==>
begin
  apply_to_entry(update.entry, update.conn, update.kind);
  commit_update(update.conn, update.kind);
  undefine update;
  update.valid := false;
end;

rule "update handed to cold path"
  update.valid & update.matched & update.target = TO_COLD & cold.stage = COLD_IDLE
==>
begin
  cold.stage := COLD_ISSUED;
  cold.kind := update.kind;
  cold.conn := update.conn;
  undefine update;
  update.valid := false;
end;

-- COLD READ-MODIFY-WRITE

rule "cold update reads bank"
  cold.stage = COLD_ISSUED
==>
begin
  cold.data := bank_view(cold.conn);
  switch cold.kind
  case GRANT:
    cold.data.credit := cold.data.credit + 1;
  case RELEASE:
    assert cold.data.count > 0 "R2T count below zero";
    cold.data.count := cold.data.count - 1;
  case QUANTUM:
    cold.data.quantum := cold.quantum;
  end;
  cold.stage := COLD_READ;
end;

rule "cold update queues write"
  cold.stage = COLD_READ & queue_fill < QUEUE_DEPTH
==>
begin
  push_queue(cold.conn, cold.data, false);
  if cold.kind = QUANTUM then
    ghost_quantum[cold.conn] := cold.quantum;
  else
    commit_update(cold.conn, cold.kind);
  end;
  undefine cold;
  cold.stage := COLD_IDLE;
end;

-- WRITE QUEUE

rule "bank write leaves queue"
  queue_fill > 0
  & !(FAULT != 5 & queue[0].writeback & owner_found(queue[0].conn)
      & port_targets(update, owner_of(queue[0].conn)))
==>
var c: conn_t;
    data: value_t;
begin
  c := queue[0].conn;
  data := queue[0].data;
  if queue[0].writeback & has_work(data) & !data.waiting & FAULT != 6 then
    data.waiting := true;
    push_fifo(c);
  end;
  if bank_dead(c) & !queue[0].writeback then
    undefine bank[c];
  else
    bank[c] := data;
  end;
  if queue[0].writeback then
    if !owner_found(c) then
      error "write-back leaves the queue with no evicting entry";
    end;
    if entry[owner_of(c)].state != EVICT_QUEUED then
      error "write-back leaves the queue for an entry that is not evicting";
    end;
    free(owner_of(c));
  end;
  for s: slot_t do
    if s + 1 < queue_fill then
      queue[s] := queue[s + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
end;

-- APPEND AND CLAIM

ruleset c: conn_t do
  ruleset r2t: boolean do
    rule "work arrives"
      !append.valid & (c = SUBJECT ? ghost_work[c] < WORK_MAX : ghost_work[c] < OTHER_WORK_MAX & !r2t)
    ==>
    begin
      append.valid := true;
      append.conn := c;
      append.r2t := r2t;
    end;
  end;
end;

rule "W3 append to a claimed entry"
  append.valid & owner_found(append.conn)
==>
var e: entry_t;
    c: conn_t;
begin
  c := append.conn;
  e := owner_of(c);
  switch entry[e].state
  case FILL_REQUEST, FILL_DATA, VALID, EVICT_CHOSEN:
    if append.r2t then
      entry[e].fields.r2ts := entry[e].fields.r2ts + 1;
    else
      entry[e].fields.responses := entry[e].fields.responses + 1;
    end;
  case EVICT_TAKEN:
    if append.r2t then
      entry[e].writeback.r2ts := entry[e].writeback.r2ts + 1;
    else
      entry[e].writeback.responses := entry[e].writeback.responses + 1;
    end;
  case EVICT_QUEUED:
    if append.r2t then
      queue[youngest_slot(c)].data.r2ts := queue[youngest_slot(c)].data.r2ts + 1;
    else
      queue[youngest_slot(c)].data.responses := queue[youngest_slot(c)].data.responses + 1;
    end;
  else
    error "append to an unexpected entry state";
  end;
  ghost_work[c] := ghost_work[c] + 1;
  undefine append;
  append.valid := false;
end;

ruleset e: entry_t do
  rule "append misses and claims"
    append.valid & !owner_found(append.conn) & entry[e].state = FREE & !claim_in_progress()
  ==>
  begin
    claim(e, append.conn, false);
    if append.r2t then
      entry[e].fields.r2ts := 1;
    else
      entry[e].fields.responses := 1;
    end;
    ghost_work[append.conn] := ghost_work[append.conn] + 1;
    undefine append;
    append.valid := false;
  end;

  rule "waiting connection refilled"
    fifo_length > 0 & !owner_found(fifo[0]) & entry[e].state = FREE & !claim_in_progress()
  ==>
  begin
    claim(e, fifo[0], true);
    pop_fifo();
  end;
end;

-- A waiting connection that an append has since claimed leaves the FIFO
-- without a refill. Its waiting bit is cleared in the entry, which owns it.
rule "waiting connection found hot"
  fifo_length > 0 & owner_found(fifo[0])
  & entry[owner_of(fifo[0])].state != FILL_REQUEST
  & entry[owner_of(fifo[0])].state != FILL_DATA
==>
var e: entry_t;
begin
  e := owner_of(fifo[0]);
  switch entry[e].state
  case VALID, EVICT_CHOSEN:
    entry[e].fields.waiting := false;
  case EVICT_TAKEN:
    entry[e].writeback.waiting := false;
  case EVICT_QUEUED:
    queue[youngest_slot(fifo[0])].data.waiting := false;
  end;
  pop_fifo();
end;

-- REFILL

ruleset e: entry_t do
  rule "refill reads bank"
    entry[e].state = FILL_REQUEST & !refill_held(entry[e].conn)
  ==>
  begin
    entry[e].refill := bank_view(entry[e].conn);
    entry[e].state := FILL_DATA;
    undefine bank[entry[e].conn];
  end;

  rule "refill writes entry"
    entry[e].state = FILL_DATA
  ==>
  begin
    entry[e].fields := merge(entry[e].refill, entry[e].fields, entry[e].fifo_claim);
    undefine entry[e].refill;
    entry[e].fifo_claim := false;
    entry[e].state := VALID;
  end;
end;

-- EVICTION

function claim_wanted(): boolean;
begin
  return (append.valid & !owner_found(append.conn))
       | (fifo_length > 0 & !owner_found(fifo[0]));
end;

ruleset e: entry_t do
  rule "empty entry chosen for eviction"
    entry[e].state = VALID & !has_work(entry[e].fields) & !eviction_in_progress()
  ==>
  begin
    entry[e].state := EVICT_CHOSEN;
  end;

  -- Any entry with work may be the victim, which covers every victim order.
  rule "busy entry chosen for eviction"
    entry[e].state = VALID & has_work(entry[e].fields) & !eviction_in_progress()
    & claim_wanted() & !free_entry()
  ==>
  begin
    entry[e].state := EVICT_CHOSEN;
    if FAULT = 6 & !entry[e].fields.waiting then
      entry[e].fields.waiting := true;
      push_fifo(entry[e].conn);
    end;
  end;

  rule "read port takes evicted fields"
    entry[e].state = EVICT_CHOSEN
  ==>
  begin
    entry[e].writeback := entry[e].fields;
    undefine entry[e].fields;
    entry[e].state := EVICT_TAKEN;
  end;

  rule "write-back enters queue"
    entry[e].state = EVICT_TAKEN & queue_fill < QUEUE_DEPTH
  ==>
  begin
    push_queue(entry[e].conn, entry[e].writeback, true);
    undefine entry[e].writeback;
    entry[e].state := EVICT_QUEUED;
  end;
end;

-- PICK W0

ruleset e: entry_t do
  ruleset cost: 0..COST_MAX do
    rule "pick response"
      entry[e].state = VALID & entry[e].fields.credit > 0 & entry[e].fields.responses > 0
      & (entry[e].conn = SUBJECT ? cost > 0 : cost = 0)
    ==>
    var c: conn_t;
    begin
      c := entry[e].conn;
      entry[e].fields.credit := entry[e].fields.credit - cost;
      entry[e].fields.responses := entry[e].fields.responses - 1;
      ghost_credit[c] := ghost_credit[c] - cost;
      ghost_work[c] := ghost_work[c] - 1;
    end;
  end;

  rule "pick R2T"
    entry[e].state = VALID & entry[e].fields.credit > 0 & entry[e].fields.r2ts > 0
    & entry[e].fields.count < R2T_LIMIT
  ==>
  var c: conn_t;
  begin
    c := entry[e].conn;
    entry[e].fields.credit := entry[e].fields.credit - 1;
    entry[e].fields.r2ts := entry[e].fields.r2ts - 1;
    entry[e].fields.count := entry[e].fields.count + 1;
    ghost_credit[c] := ghost_credit[c] - 1;
    ghost_work[c] := ghost_work[c] - 1;
    ghost_count[c] := ghost_count[c] + 1;
    outstanding[c] := outstanding[c] + 1;
  end;
end;

-- APB CONTEXT ACCESS

-- An access to a connection whose entry is filling or evicting is held
-- until the entry is valid or freed, because neither copy is whole then.
function apb_held(c: conn_t): boolean;
begin
  if !owner_found(c) then
    return false;
  end;
  return entry[owner_of(c)].state != VALID & FAULT != 3;
end;

ruleset c: conn_t do
  rule "APB read"
    c = SUBJECT & !apb_held(c)
  ==>
  begin
    assert credit_matches(value_of(c), c) "APB read returns a stale credit";
  end;

  ruleset q: 1..2 do
    rule "APB write to a hot connection"
      c = SUBJECT & owner_found(c) & !apb_held(c)
    ==>
    var e: entry_t;
    begin
      e := owner_of(c);
      switch entry[e].state
      case FILL_REQUEST, FILL_DATA, VALID, EVICT_CHOSEN:
        entry[e].fields.quantum := q;
      case EVICT_TAKEN:
        entry[e].writeback.quantum := q;
      case EVICT_QUEUED:
        queue[youngest_slot(c)].data.quantum := q;
      end;
      ghost_quantum[c] := q;
    end;

    rule "APB write to a cold connection"
      c = SUBJECT & !owner_found(c) & cold.stage = COLD_IDLE
    ==>
    begin
      cold.stage := COLD_ISSUED;
      cold.kind := QUANTUM;
      cold.conn := c;
      cold.quantum := q;
    end;
  end;
end;

-- START

startstate
begin
  for c: conn_t do
    bank[c] := clear_value();
    bank[c].quantum := 1;
    ghost_credit[c] := 0;
    if c != SUBJECT then
      bank[c].credit := 1;
      ghost_credit[c] := 1;
    end;
    ghost_count[c] := 0;
    ghost_quantum[c] := 1;
    ghost_work[c] := 0;
    grant_pending[c] := 0;
    outstanding[c] := 0;
  end;
  undefine queue;
  queue_fill := 0;
  for e: entry_t do
    free(e);
  end;
  undefine update;
  update.valid := false;
  undefine cold;
  cold.stage := COLD_IDLE;
  undefine append;
  append.valid := false;
  undefine fifo;
  fifo_length := 0;
end;

-- INVARIANTS

invariant "one owner per connection"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].conn != entry[f].conn
  end end;

invariant "credit, R2T count, quantum and work at the owner"
  forall c: conn_t do value_matches(c) end;

invariant "waiting bit matches the FIFO"
  forall c: conn_t do waiting_matches(c) end;

invariant "cold connection with work is waiting"
  forall c: conn_t do cold_work_waits(c) end;

liveness "work drains while grants keep coming"
  forall c: conn_t do ghost_work[c] = 0 end;
