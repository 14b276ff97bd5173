-- CONSTANTS

const
  LIST_MAX: 2;               -- entries on the subject's response list
  TAGS: 3;                   -- append tags, counted modulo
  QUIET_MAX: 3;              -- cycles another victim may hold evict_quiet low
  HOT_ENTRIES: 32;           -- bounds the claims made while one dequeue waits
  REFILL_STALLS: 0;          -- same-bank stalls a ready refill may take, assumed
  RESPONSE_BOUND: 221;       -- request_pending cycles that fit 32 pclk wait states
  EVICT_BOUND: 221;          -- an eviction is held to the APB budget
  REQUEST_GAP: 0;            -- cycles from a response to the next cfg_valid, 0 for none
  CHECK: 1;                  -- 1 APB wait, 2 eviction wait, 3 lists and quantum
  FAULT: 0;                  -- planted fault for the self-test, 0 in normal runs

-- TYPES

type
  tag_t: 0..TAGS - 1;
  length_t: 0..LIST_MAX;
  position_t: 0..LIST_MAX - 1;
  quantum_t: 0..1;

  state_t: enum {
    IDLE,
    EVICT_SETTLE, EVICT_QUIET, EVICT_BLOCK, EVICT_READOUT, EVICT_READOUT_WAIT,
    EVICT_WRITE, EVICT_WRITE_WAIT, EVICT_LINK, EVICT_LINK_WAIT,
    REQUEST_LOOKUP, REQUEST_RESULT, REQUEST_READOUT, REQUEST_READOUT_WAIT,
    REQUEST_BANK, REQUEST_BANK_WAIT, RESPOND,
    DEQUEUE_READ, DEQUEUE_READ_WAIT, DEQUEUE_LOOKUP, DEQUEUE_RESULT,
    DEQUEUE_SKIP, DEQUEUE_SKIP_WAIT, DEQUEUE_REFILL
  };

  op_t: enum {
    OP_NONE, OP_REFILL, OP_SPECULATE, OP_READ, OP_QUANTUM, OP_EVICT, OP_LINK,
    OP_DEQUEUE, OP_SKIP, OP_COLD
  };

  request_t: enum { READ_STATE, WRITE_QUANTUM };

  entry_state_t: enum { FREE, FILLING, VALID };

  list_rec: record
    stale: boolean;          -- bank copy left behind while an entry owns the lists
    length: length_t;
    tag: array [position_t] of tag_t;
  end;

  -- the subject's words in the credit and context banks
  word_rec: record
    list: list_rec;
    quantum: quantum_t;
    waiting: boolean;
  end;

  stage_rec: record
    valid: boolean;
    op: op_t;
    fsm: boolean;
    subject: boolean;        -- the op reads or writes the subject's words
    from_waiting: boolean;
    value: quantum_t;
    word: word_rec;          -- W only, read at D
  end;

  entry_rec: record
    state: entry_state_t;
    list: list_rec;
    quantum: quantum_t;
  end;

  -- stage C of the hot set, for the subject's appends
  slot_rec: record
    valid: boolean;
    closing: boolean;        -- its row is the entry being evicted
    tag: tag_t;
  end;

  system_rec: record
    -- sequencer
    state: state_t;
    settle: 0..3;
    evict_close: boolean;
    evict_subject: boolean;
    evict_turn: boolean;
    pick_block: boolean;
    readout_valid: boolean;
    readout_release: boolean;
    readout_done: boolean;
    config_valid: boolean;
    config_value: quantum_t;
    cfg_done: boolean;
    fsm_issue: boolean;
    fsm_op: op_t;
    fsm_subject: boolean;
    fsm_value: quantum_t;
    dequeue_subject: boolean;

    -- configuration request, always for the subject
    request_pending: boolean;
    request_kind: request_t;
    request_value: quantum_t;
    waited: 0..RESPONSE_BOUND;
    gap: 0..REQUEST_GAP;

    -- claims and refills
    claim_valid: boolean;
    claim_subject: boolean;
    claim_pending: boolean;
    claim_pending_subject: boolean;
    claim_from_waiting: boolean;
    refill_busy: boolean;
    refill_offer: boolean;
    refill_done: boolean;
    refill_taken: boolean;
    refill_stalls: 0..REFILL_STALLS;
    dequeue_claims: 0..HOT_ENTRIES - 1;

    -- issue, data and write stages
    d: stage_rec;
    w: stage_rec;

    -- lookup through stage B
    lookup_valid: boolean;
    lookup_first: boolean;
    lookup_second: boolean;
    lookup_subject: boolean;
    lookup_claim: boolean;
    hit_q: boolean;
    busy_q: boolean;
    lookup_done: boolean;
    lookup_hit: boolean;
    lookup_busy: boolean;
    lookup_claimed: boolean;

    -- eviction demand and victims
    demand: boolean;
    evict_waited: 0..EVICT_BOUND;
    quiet_wait: 0..QUIET_MAX + 1;
    quiet_subject: boolean;  -- evict_quiet for the subject's entry
    victim_subject: boolean; -- subject's entry can be chosen

    -- hot set, subject's rows
    fill_valid: boolean;
    fill_subject: boolean;
    main: entry_rec;
    closing: boolean;
    closing_list: list_rec;
    slot: slot_rec;
    fetching: 0..4;

    -- write-back between readout and bank write
    writeback_valid: boolean;
    writeback_list: list_rec;

    bank: word_rec;
    on_waiting: boolean;     -- subject is on the waiting list

    -- committed values; tags are renumbered at each pop, so the head is tag 0
    ghost_length: length_t;
    ghost_quantum: quantum_t;
  end;

-- STATE

var
  s: system_rec;

-- LISTS

procedure clear_list(var l: list_rec);
begin
  l.stale := false;
  l.length := 0;
  for p: position_t do
    l.tag[p] := 0;
  end;
end;

function pushed(l: list_rec; t: tag_t): list_rec;
var result: list_rec;
begin
  result := l;
  if l.length = LIST_MAX | l.stale then
    error "append to a full or stale list";
  end;
  result.tag[l.length] := t;
  result.length := l.length + 1;
  return result;
end;

function popped(l: list_rec): list_rec;
var result: list_rec;
begin
  clear_list(result);
  for p: position_t do
    if p + 1 < l.length then
      result.tag[p] := l.tag[p + 1];
    end;
  end;
  result.length := l.length - 1;
  return result;
end;

-- The committed list is length tags counting up from 0.
function committed(l: list_rec; length: length_t): boolean;
begin
  return !l.stale & l.length = length
       & forall p: position_t do
           p < l.length -> l.tag[p] = p
         end;
end;

procedure renumber(var l: list_rec);
begin
  for p: position_t do
    if p < l.length then
      l.tag[p] := (l.tag[p] + TAGS - 1) % TAGS;
    end;
  end;
end;

procedure mark_stale(var l: list_rec);
begin
  clear_list(l);
  l.stale := true;
end;

function subject_list(): list_rec;
begin
  if s.main.state = VALID then
    return s.main.list;
  elsif s.closing then
    return s.closing_list;
  elsif s.writeback_valid then
    return s.writeback_list;
  end;
  return s.bank.list;
end;

-- Rumur cannot pass a record returned by a function straight on, so it is copied first.
function owner_committed(): boolean;
var l: list_rec;
begin
  l := subject_list();
  return committed(l, s.ghost_length);
end;

-- STAGES

procedure clear_word(var word: word_rec);
begin
  clear_list(word.list);
  word.quantum := 0;
  word.waiting := false;
end;

procedure clear_stage(var stage: stage_rec);
begin
  stage.valid := false;
  stage.op := OP_NONE;
  stage.fsm := false;
  stage.subject := false;
  stage.from_waiting := false;
  stage.value := 0;
  clear_word(stage.word);
end;

function writes_bank(stage: stage_rec): boolean;
begin
  return stage.valid
       & (stage.op = OP_QUANTUM | stage.op = OP_EVICT | stage.op = OP_LINK
          | stage.op = OP_DEQUEUE | stage.op = OP_SKIP | stage.op = OP_COLD
          | (stage.op = OP_REFILL & stage.from_waiting));
end;

-- SEQUENCER CONDITIONS

function evict_block(): boolean;
begin
  return s.state = EVICT_SETTLE | s.state = EVICT_QUIET | s.state = EVICT_BLOCK
       | s.state = EVICT_READOUT | s.state = EVICT_READOUT_WAIT | s.state = EVICT_WRITE;
end;

function request_block(): boolean;
begin
  return s.state = REQUEST_LOOKUP | s.state = REQUEST_RESULT | s.state = REQUEST_BANK;
end;

-- Release 1.1: a waiting request goes first, except for one eviction after each response.
function evict_go(): boolean;
begin
  if FAULT = 1 then
    return s.demand;
  elsif FAULT = 2 then
    return s.demand & !s.request_pending;
  end;
  return s.demand & (s.evict_turn | !s.request_pending);
end;

function request_go(): boolean;
begin
  return !evict_go() & s.request_pending & !s.refill_busy;
end;

function dequeue_ready(): boolean;
begin
  return !evict_go() & !request_go() & !s.claim_pending & !s.refill_busy;
end;

function refill_issue_ready(): boolean;
begin
  return s.claim_pending & !s.refill_busy & (FAULT = 4 | !evict_block()) & !request_block();
end;

function in_dequeue(): boolean;
begin
  return s.state = DEQUEUE_READ | s.state = DEQUEUE_READ_WAIT | s.state = DEQUEUE_LOOKUP
       | s.state = DEQUEUE_RESULT | s.state = DEQUEUE_SKIP | s.state = DEQUEUE_SKIP_WAIT
       | s.state = DEQUEUE_REFILL;
end;

function speculate_ready(): boolean;
begin
  return s.state = IDLE & !s.request_pending & !s.claim_pending & !s.refill_busy;
end;

-- The subject's words share a bank with themselves, any other pair may or may not.
function stall_forced(): boolean;
begin
  return writes_bank(s.w) & s.w.subject
       & ((s.fsm_issue & s.fsm_subject)
          | (!s.fsm_issue & refill_issue_ready() & s.claim_pending_subject));
end;

function stall_free(): boolean;
begin
  return writes_bank(s.w) & !stall_forced() & (s.fsm_issue | refill_issue_ready());
end;

function refill_accept(): boolean;
begin
  return s.w.valid & s.w.op = OP_REFILL & s.refill_offer & s.fill_valid
       & s.fill_subject = s.w.subject;
end;

function can_claim(): boolean;
begin
  return !s.fill_valid | refill_accept();
end;

function matchable(): boolean;
begin
  return s.main.state != FREE;
end;

function w_fsm(): boolean;
begin
  return s.w.valid & s.w.fsm;
end;

function joins_waiting(): boolean;
begin
  return s.writeback_list.length > 0 & (FAULT = 7 | !s.w.word.waiting);
end;

function request_may_arrive(): boolean;
begin
  if REQUEST_GAP = 0 then
    return !s.request_pending | s.state = RESPOND;
  end;
  return !s.request_pending & s.gap = REQUEST_GAP;
end;

-- INPUTS

-- Each rule parameter is an input of the cycle. A value that would mean
-- nothing in the current state is not offered, so no state is reached twice
-- by the same cycle. The cheap tests come first, because the guard is
-- evaluated for every combination in every state.
function inputs_allowed(arrival: 0..2; append: 0..2; pick: 0..1; raise: 0..1;
                        issue_choice: 0..2; outcome: 0..2): boolean;
var idle_evicts: boolean;
begin
  -- the timing runs take no pops, and only the write, which has the longer path
  if CHECK != 3 & (pick = 1 | arrival = 1) then
    return false;
  end;
  if arrival != 0 & !request_may_arrive() then
    return false;
  end;
  if pick = 1 & (s.main.state != VALID | s.main.list.length = 0 | s.fetching != 0
                 | s.pick_block) then
    return false;
  end;

  if append != 0 then
    if s.lookup_first | s.lookup_second then
      return false;
    end;
    if append = 1 & matchable() then
      if CHECK != 3 | s.slot.valid | s.ghost_length = LIST_MAX then
        return false;
      end;
    else
      if !can_claim() | s.slot.valid | s.ghost_length = LIST_MAX then
        return false;
      end;
      if CHECK != 3 & in_dequeue() & s.dequeue_claims = HOT_ENTRIES - 1 then
        return false;
      end;
    end;
  end;

  idle_evicts := s.state = IDLE & evict_go();
  if raise = 1 & s.demand & !idle_evicts then
    return false;
  end;

  if s.fsm_issue | refill_issue_ready() then
    if issue_choice = 2 | (issue_choice = 1 & !stall_free()) then
      return false;
    end;
    if CHECK != 3 & issue_choice = 1 & !s.fsm_issue & s.refill_stalls = REFILL_STALLS then
      return false;
    end;
  elsif (issue_choice = 1 & evict_block()) | (issue_choice = 2 & !speculate_ready()) then
    return false;
  end;

  if idle_evicts then
    return outcome = 0 | (outcome = 1 & s.victim_subject);
  elsif s.state = IDLE & dequeue_ready() then
    return outcome <= 1;
  elsif s.state = EVICT_QUIET & !(CHECK = 3 & s.evict_subject) then
    return outcome = 0 | (outcome = 1 & s.quiet_wait < QUIET_MAX);
  elsif s.state = EVICT_WRITE_WAIT & w_fsm() then
    if CHECK = 3 & s.evict_subject then
      return outcome = 0 | (outcome = 2 & joins_waiting());
    end;
    return outcome <= 1 | !s.on_waiting;
  elsif s.state = DEQUEUE_READ_WAIT & w_fsm() & !s.dequeue_subject then
    return outcome <= 1;
  elsif s.lookup_second & !s.lookup_subject then
    return true;
  end;
  return outcome = 0;
end;

-- CYCLE

procedure clock(arrival: 0..2; append: 0..2; pick: 0..1; raise: 0..1;
                issue_choice: 0..2; outcome: 0..2);
var o: system_rec;
    accept: boolean;
    context_op: boolean;
    claim: boolean;
    claim_for_subject: boolean;
    issue: stage_rec;
    stall: boolean;
    go: boolean;
    work: boolean;
    join: boolean;
    subject_join: boolean;
    empty: boolean;
    link: boolean;
    quiet: boolean;
    merged: list_rec;
    refill_ready: boolean;
    can_claim_now: boolean;
    matchable_now: boolean;
    w_fsm_now: boolean;
    evict_now: boolean;
    request_now: boolean;
    dequeue_now: boolean;
begin
  -- combinational values, all from the registers of this cycle
  o := s;
  accept := refill_accept();
  context_op := accept | o.config_valid | o.readout_valid;
  refill_ready := refill_issue_ready();
  can_claim_now := can_claim();
  matchable_now := matchable();
  w_fsm_now := w_fsm();
  evict_now := o.state = IDLE & evict_go();
  request_now := o.state = IDLE & request_go();
  dequeue_now := o.state = IDLE & dequeue_ready() & (outcome = 1 | o.on_waiting);
  stall := stall_forced() | ((o.fsm_issue | refill_ready) & issue_choice = 1);
  subject_join := false;
  empty := false;

  -- ISSUE
  clear_stage(issue);
  if o.fsm_issue then
    issue.valid := true;
    issue.op := o.fsm_op;
    issue.fsm := true;
    issue.subject := o.fsm_subject;
    issue.value := o.fsm_value;
  elsif refill_ready then
    issue.valid := true;
    issue.op := OP_REFILL;
    issue.subject := o.claim_pending_subject;
    issue.from_waiting := o.claim_from_waiting;
  elsif issue_choice = 1 then
    issue.valid := true;
    issue.op := OP_COLD;
  elsif issue_choice = 2 then
    issue.valid := true;
    issue.op := OP_SPECULATE;
  end;
  go := issue.valid & !stall;

  -- W STAGE, SUBJECT'S BANK WRITES
  if CHECK = 3 & o.w.valid & o.w.subject then
    switch o.w.op
    case OP_QUANTUM:
      s.bank.quantum := o.w.value;
      s.ghost_quantum := o.w.value;
    case OP_EVICT:
      if !o.writeback_valid then
        error "write-back with no fields taken";
      end;
      work := o.writeback_list.length > 0;
      join := work & (FAULT = 7 | !o.w.word.waiting);
      s.bank.list := o.writeback_list;
      s.bank.waiting := o.w.word.waiting | work;
      if join then
        if o.on_waiting then
          error "connection on the waiting list twice";
        end;
        s.on_waiting := true;
      end;
      subject_join := join;
      s.writeback_valid := false;
      clear_list(s.writeback_list);
    case OP_DEQUEUE:
      empty := o.w.word.list.length = 0 & !o.w.word.list.stale;
      s.bank.waiting := o.w.word.waiting & !empty;
      if empty then
        s.on_waiting := false;
      end;
    case OP_SKIP:
      s.bank.waiting := false;
      s.on_waiting := false;
    case OP_REFILL:
      if o.w.from_waiting then
        s.bank.list := o.w.word.list;
        s.bank.waiting := false;
        s.on_waiting := false;
      end;
    else
    end;
  end;

  -- D STAGE, the bank word after this cycle's write (forwarding)
  s.w := o.d;
  if CHECK = 3 & o.d.valid & o.d.subject then
    s.w.word := s.bank;
    switch o.d.op
    case OP_EVICT:
      clear_list(s.w.word.list);
      s.w.word.quantum := 0;
    case OP_DEQUEUE:
      s.w.word.quantum := 0;
    case OP_REFILL:
      s.w.word.waiting := false;
    else
      clear_word(s.w.word);
    end;
    if o.d.op = OP_READ then
      if o.request_kind = READ_STATE & !committed(s.bank.list, o.ghost_length) then
        error "CTX_STATE read from the bank does not return the current lists";
      end;
    end;
  end;

  if go then
    s.d := issue;
  else
    clear_stage(s.d);
  end;

  -- REFILL TRACKING
  if go & (issue.op = OP_REFILL | issue.op = OP_SPECULATE) then
    s.refill_busy := true;
  elsif o.refill_done then
    s.refill_busy := false;
  end;
  s.refill_offer := o.d.valid & (o.d.op = OP_REFILL | o.d.op = OP_SPECULATE);
  s.refill_done := o.refill_offer;
  s.refill_taken := accept;
  if go & issue.op = OP_REFILL then
    s.refill_stalls := 0;
  elsif CHECK != 3 & !o.fsm_issue & refill_ready & issue_choice = 1 then
    s.refill_stalls := o.refill_stalls + 1;
  end;

  if o.claim_valid then
    s.claim_pending := true;
    s.claim_pending_subject := o.claim_subject;
    s.claim_from_waiting := o.state = DEQUEUE_RESULT & o.lookup_claimed;
  else
    if o.refill_taken then
      s.claim_pending := false;
      s.claim_pending_subject := false;
    end;
    if o.w.valid & o.w.op = OP_REFILL & o.w.from_waiting then
      s.claim_from_waiting := false;
    end;
  end;

  -- LOOKUP, STAGE B
  claim := false;
  claim_for_subject := false;
  s.lookup_first := o.lookup_valid;
  s.lookup_second := o.lookup_first;
  s.lookup_done := false;
  s.lookup_hit := false;
  s.lookup_busy := false;
  s.lookup_claimed := false;
  if o.lookup_first then
    if o.lookup_subject then
      s.hit_q := matchable_now;
      s.busy_q := o.main.state = FILLING;
    else
      s.hit_q := false;
      s.busy_q := false;
    end;
  end;
  if o.lookup_second then
    s.lookup_done := true;
    if o.lookup_subject then
      claim := o.lookup_claim & (FAULT = 6 | !o.hit_q) & can_claim_now;
      s.lookup_hit := o.hit_q;
      s.lookup_busy := o.busy_q;
    else
      claim := o.lookup_claim & outcome = 0 & can_claim_now;
      s.lookup_hit := outcome != 0;
      s.lookup_busy := outcome = 2;
    end;
    claim_for_subject := o.lookup_subject;
    s.lookup_claimed := claim;
  elsif append = 1 then
    if !matchable_now then
      claim := true;
      claim_for_subject := true;
    end;
    if CHECK = 3 then
      s.slot.valid := true;
      s.slot.closing := false;
      s.slot.tag := o.ghost_length;
    end;
  elsif append = 2 then
    claim := true;
  end;

  if CHECK != 3 & claim & !o.lookup_second & in_dequeue() then
    s.dequeue_claims := o.dequeue_claims + 1;
  end;
  s.claim_valid := claim;
  s.claim_subject := claim & claim_for_subject;
  if claim & claim_for_subject then
    if o.main.state != FREE then
      error "second entry claimed for a connection";
    end;
    s.main.state := FILLING;
  end;
  if claim then
    s.fill_valid := true;
    s.fill_subject := claim_for_subject;
  elsif accept then
    s.fill_valid := false;
    s.fill_subject := false;
  end;

  -- REFILL WRITE, W3
  if accept & o.w.subject then
    if o.main.state != FILLING then
      error "refill of an entry that is not filling";
    end;
    s.main.state := VALID;
  end;
  if CHECK = 3 & accept & o.w.subject then
    if !committed(o.w.word.list, o.ghost_length) then
      error "refill takes a stale context";
    end;
    merged := o.w.word.list;
    if o.slot.valid & !o.slot.closing then
      if FAULT = 5 & merged.length > 0 then
        clear_list(merged);
        merged := pushed(merged, o.slot.tag);
        for p: position_t do
          if p < o.w.word.list.length then
            merged := pushed(merged, o.w.word.list.tag[p]);
          end;
        end;
      else
        merged := pushed(merged, o.slot.tag);
      end;
      s.ghost_length := s.ghost_length + 1;
      s.slot.valid := false;
      s.slot.tag := 0;
    end;
    s.main.list := merged;
    s.main.quantum := o.w.word.quantum;
    mark_stale(s.bank.list);
  end;

  -- STAGE C, the subject's append
  if o.slot.valid & !(accept & o.w.subject & !o.slot.closing) then
    if o.slot.closing then
      if !o.closing then
        error "append lands on a freed entry";
      end;
      if !context_op then
        s.closing_list := pushed(o.closing_list, o.slot.tag);
        s.ghost_length := s.ghost_length + 1;
        s.slot.valid := false;
        s.slot.tag := 0;
      end;
    elsif o.main.state = FREE then
      error "append lands on a freed entry";
    elsif o.main.state = VALID & !context_op then
      s.main.list := pushed(o.main.list, o.slot.tag);
      s.ghost_length := s.ghost_length + 1;
      s.slot.valid := false;
      s.slot.tag := 0;
    end;
  end;

  -- PICK, the pop is taken whole at the pick
  if pick = 1 then
    s.main.list := popped(s.main.list);
    s.ghost_length := s.ghost_length - 1;
    s.fetching := 4;
  elsif o.fetching > 0 then
    s.fetching := o.fetching - 1;
  end;

  -- CONTEXT OPERATIONS ON W3
  if o.config_valid then
    if o.main.state != VALID then
      error "quantum written to an entry that is not valid";
    end;
    if CHECK = 3 then
      s.main.quantum := o.config_value;
    end;
  end;

  s.readout_done := o.readout_valid;
  if o.readout_valid then
    if o.readout_release then
      if CHECK = 3 & o.evict_subject then
        if !o.closing then
          error "readout of an entry that is not closed";
        end;
        s.writeback_valid := true;
        s.writeback_list := o.closing_list;
        s.closing := false;
        clear_list(s.closing_list);
      end;
    else
      if o.main.state != VALID then
        error "CTX_STATE read of an entry that is not valid";
      end;
      if !committed(o.main.list, o.ghost_length) then
        error "CTX_STATE read from the entry does not return the current lists";
      end;
    end;
  end;

  -- The entry closes at the end of the evict_close cycle, after its last W3 write.
  if o.evict_close & o.evict_subject then
    if o.main.state != VALID then
      error "eviction of an entry that is not valid";
    end;
    if CHECK = 3 then
      s.closing := true;
      s.closing_list := s.main.list;
    end;
    s.main.state := FREE;
    clear_list(s.main.list);
    s.main.quantum := 0;
    if s.slot.valid then
      s.slot.closing := true;
    end;
  end;

  s.victim_subject := o.main.state = VALID & o.fetching = 0;
  s.quiet_subject := CHECK != 3 | (o.fetching = 0 & !(o.slot.valid & o.slot.closing));

  -- SEQUENCER
  s.evict_close := false;
  s.pick_block := false;
  s.readout_valid := false;
  s.readout_release := false;
  s.config_valid := false;
  s.config_value := 0;
  s.lookup_valid := false;
  if go & o.fsm_issue then
    s.fsm_issue := false;
    s.fsm_op := OP_NONE;
    s.fsm_subject := false;
    s.fsm_value := 0;
  end;

  switch o.state
  case IDLE:
    if evict_now then
      s.evict_close := true;
      s.evict_subject := outcome = 1;
      s.settle := 3;
      s.quiet_wait := 0;
      s.state := EVICT_SETTLE;
    elsif request_now then
      s.lookup_valid := true;
      s.lookup_subject := true;
      s.lookup_claim := false;
      s.state := REQUEST_LOOKUP;
    elsif dequeue_now then
      s.fsm_issue := true;
      s.fsm_op := OP_DEQUEUE;
      s.fsm_subject := outcome = 0;
      s.dequeue_subject := outcome = 0;
      s.state := DEQUEUE_READ;
    end;

  case EVICT_SETTLE:
    s.settle := o.settle - 1;
    if o.settle = 1 then
      s.state := EVICT_QUIET;
    end;

  case EVICT_QUIET:
    if CHECK = 3 & o.evict_subject then
      quiet := o.quiet_subject;
    else
      quiet := outcome = 0;
    end;
    if quiet then
      s.pick_block := true;
      s.state := EVICT_BLOCK;
    else
      s.quiet_wait := o.quiet_wait + 1;
    end;

  case EVICT_BLOCK:
    s.readout_valid := true;
    s.readout_release := true;
    s.state := EVICT_READOUT;

  case EVICT_READOUT:
    s.state := EVICT_READOUT_WAIT;

  case EVICT_READOUT_WAIT:
    if o.readout_done then
      s.fsm_issue := true;
      s.fsm_op := OP_EVICT;
      s.fsm_subject := o.evict_subject;
      s.state := EVICT_WRITE;
    end;

  case EVICT_WRITE:
    if go & o.fsm_issue then
      s.state := EVICT_WRITE_WAIT;
    end;

  case EVICT_WRITE_WAIT:
    if w_fsm_now then
      if CHECK = 3 & o.evict_subject then
        join := subject_join;
      else
        join := outcome != 0;
      end;
      link := join & (outcome = 2 | o.on_waiting);
      if link then
        s.state := EVICT_LINK;
      else
        s.state := IDLE;
      end;
      s.quiet_wait := 0;
      s.evict_subject := false;
    end;

  case EVICT_LINK:
    s.fsm_issue := true;
    s.fsm_op := OP_LINK;
    s.fsm_subject := false;
    s.state := EVICT_LINK_WAIT;

  case EVICT_LINK_WAIT:
    if w_fsm_now then
      s.state := IDLE;
    end;

  case REQUEST_LOOKUP:
    s.state := REQUEST_RESULT;

  -- A context access to a filling entry goes back to IDLE and is looked up again.
  case REQUEST_RESULT:
    if o.lookup_done then
      if o.lookup_hit & o.lookup_busy & FAULT != 3 then
        s.state := IDLE;
      elsif o.lookup_hit & o.request_kind = READ_STATE then
        s.pick_block := true;
        s.state := REQUEST_READOUT;
      else
        s.fsm_issue := true;
        s.fsm_subject := true;
        s.fsm_value := o.request_value;
        if o.request_kind = WRITE_QUANTUM then
          s.fsm_op := OP_QUANTUM;
          if o.lookup_hit then
            s.config_valid := true;
            s.config_value := o.request_value;
          end;
        else
          s.fsm_op := OP_READ;
        end;
        s.state := REQUEST_BANK;
      end;
    end;

  case REQUEST_READOUT:
    s.readout_valid := true;
    s.readout_release := false;
    s.state := REQUEST_READOUT_WAIT;

  case REQUEST_READOUT_WAIT:
    if o.readout_done then
      s.state := RESPOND;
    end;

  case REQUEST_BANK:
    if go & o.fsm_issue then
      s.state := REQUEST_BANK_WAIT;
    end;

  case REQUEST_BANK_WAIT:
    if w_fsm_now then
      s.state := RESPOND;
    end;

  case RESPOND:
    s.state := IDLE;

  case DEQUEUE_READ:
    if go & o.fsm_issue then
      s.state := DEQUEUE_READ_WAIT;
    end;

  case DEQUEUE_READ_WAIT:
    if w_fsm_now then
      if !o.dequeue_subject then
        empty := outcome = 1;
      end;
      if empty then
        s.dequeue_subject := false;
        s.state := IDLE;
      else
        s.lookup_valid := true;
        s.lookup_subject := o.dequeue_subject;
        s.lookup_claim := true;
        s.state := DEQUEUE_LOOKUP;
      end;
    end;

  case DEQUEUE_LOOKUP:
    s.state := DEQUEUE_RESULT;

  case DEQUEUE_RESULT:
    if o.lookup_done then
      if o.lookup_claimed then
        s.state := DEQUEUE_REFILL;
      elsif o.lookup_hit & !o.lookup_busy then
        s.fsm_issue := true;
        s.fsm_op := OP_SKIP;
        s.fsm_subject := o.dequeue_subject;
        s.state := DEQUEUE_SKIP;
      else
        s.state := IDLE;
      end;
    end;

  case DEQUEUE_SKIP:
    if go & o.fsm_issue then
      s.state := DEQUEUE_SKIP_WAIT;
    end;

  case DEQUEUE_SKIP_WAIT:
    if w_fsm_now then
      s.state := IDLE;
    end;

  case DEQUEUE_REFILL:
    if !o.claim_pending then
      s.state := IDLE;
    end;
  end;

  if s.state = IDLE then
    s.dequeue_claims := 0;
    s.dequeue_subject := false;
    s.lookup_subject := false;
    s.lookup_claim := false;
  end;
  if !s.lookup_second then
    s.hit_q := false;
    s.busy_q := false;
  end;

  -- REQUEST AND ITS WAIT
  s.cfg_done := o.state = RESPOND;
  if o.evict_close then
    s.evict_turn := false;
  elsif o.cfg_done then
    s.evict_turn := true;
  end;

  if arrival != 0 then
    s.request_pending := true;
    s.waited := 0;
    if arrival = 1 then
      s.request_kind := READ_STATE;
      s.request_value := 0;
    else
      s.request_kind := WRITE_QUANTUM;
      s.request_value := 1 - o.ghost_quantum;
    end;
  elsif o.state = RESPOND then
    s.request_pending := false;
    s.request_kind := READ_STATE;
    s.request_value := 0;
    s.waited := 0;
  elsif CHECK = 1 & o.request_pending & o.waited < RESPONSE_BOUND then
    s.waited := o.waited + 1;
  end;

  if REQUEST_GAP > 0 then
    if o.state = RESPOND then
      s.gap := 0;
    elsif !s.request_pending & o.gap < REQUEST_GAP then
      s.gap := o.gap + 1;
    end;
  end;

  -- EVICTION DEMAND AND ITS WAIT
  if evict_now then
    s.demand := raise = 1;
    s.evict_waited := 0;
  elsif raise = 1 then
    s.demand := true;
    s.evict_waited := 0;
  elsif CHECK = 2 & o.demand & o.evict_waited < EVICT_BOUND then
    s.evict_waited := o.evict_waited + 1;
  end;


  -- RENUMBER TAGS AFTER A POP
  if pick = 1 then
    renumber(s.main.list);
    renumber(s.closing_list);
    renumber(s.writeback_list);
    renumber(s.bank.list);
    renumber(s.w.word.list);
    if s.slot.valid then
      s.slot.tag := (s.slot.tag + TAGS - 1) % TAGS;
    end;
  end;
end;

ruleset arrival: 0..2 do          -- none, CTX_STATE read, CTX_QUANTUM write
ruleset append: 0..2 do           -- none, subject's append, another connection's claim
ruleset pick: 0..1 do
ruleset raise: 0..1 do            -- eviction demand, or in IDLE the next one
ruleset issue_choice: 0..2 do     -- stall, or a cold update or speculative read to issue
ruleset outcome: 0..2 do          -- victim, or the result of a unit the model leaves free
  rule "clock"
    inputs_allowed(arrival, append, pick, raise, issue_choice, outcome)
  ==>
  begin
    clock(arrival, append, pick, raise, issue_choice, outcome);
  end;
end; end; end; end; end; end;

-- START

startstate
begin
  s.state := IDLE;
  s.settle := 0;
  s.evict_close := false;
  s.evict_subject := false;
  s.evict_turn := false;
  s.pick_block := false;
  s.readout_valid := false;
  s.readout_release := false;
  s.readout_done := false;
  s.config_valid := false;
  s.config_value := 0;
  s.cfg_done := false;
  s.fsm_issue := false;
  s.fsm_op := OP_NONE;
  s.fsm_subject := false;
  s.fsm_value := 0;
  s.dequeue_subject := false;

  s.request_pending := false;
  s.request_kind := READ_STATE;
  s.request_value := 0;
  s.waited := 0;
  s.gap := REQUEST_GAP;

  s.claim_valid := false;
  s.claim_subject := false;
  s.claim_pending := false;
  s.claim_pending_subject := false;
  s.claim_from_waiting := false;
  s.refill_busy := false;
  s.refill_offer := false;
  s.refill_done := false;
  s.refill_taken := false;
  s.refill_stalls := 0;
  s.dequeue_claims := 0;

  clear_stage(s.d);
  clear_stage(s.w);

  s.lookup_valid := false;
  s.lookup_first := false;
  s.lookup_second := false;
  s.lookup_subject := false;
  s.lookup_claim := false;
  s.hit_q := false;
  s.busy_q := false;
  s.lookup_done := false;
  s.lookup_hit := false;
  s.lookup_busy := false;
  s.lookup_claimed := false;

  s.demand := false;
  s.evict_waited := 0;
  s.quiet_wait := 0;
  s.quiet_subject := true;
  s.victim_subject := false;

  s.fill_valid := false;
  s.fill_subject := false;
  s.main.state := FREE;
  clear_list(s.main.list);
  s.main.quantum := 0;
  s.closing := false;
  clear_list(s.closing_list);
  s.slot.valid := false;
  s.slot.closing := false;
  s.slot.tag := 0;
  s.fetching := 0;

  s.writeback_valid := false;
  clear_list(s.writeback_list);

  clear_word(s.bank);
  s.on_waiting := false;

  s.ghost_length := 0;
  s.ghost_quantum := 0;
end;

-- INVARIANTS

invariant "APB access answered within 32 pclk wait states"
  !s.request_pending | s.waited < RESPONSE_BOUND;

invariant "waiting eviction starts within its bound"
  !s.demand | s.evict_waited < EVICT_BOUND;

-- The timing run lets any victim hold evict_quiet low for up to QUIET_MAX cycles.
invariant "subject's eviction quiet within the timing run's allowance"
  s.quiet_wait <= QUIET_MAX;

invariant "owner holds the committed lists"
  CHECK != 3 | owner_committed();

invariant "bank holds the last quantum written"
  s.bank.quantum = s.ghost_quantum;

invariant "valid entry holds the bank quantum between accesses"
  (CHECK = 3 & s.state = IDLE & s.main.state = VALID) -> s.main.quantum = s.bank.quantum;

invariant "waiting bit set exactly when on the waiting list"
  s.bank.waiting = s.on_waiting;

invariant "cold connection with work is waiting"
  (s.main.state = FREE & !s.closing & !s.writeback_valid & s.bank.list.length > 0)
    -> s.on_waiting;
