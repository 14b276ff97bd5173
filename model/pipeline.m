-- CONSTANTS

const
  CONNS: 2;
  POOL: 5;                   -- payload indices, one payload bank and one link bank
  LIST_MAX: 3;               -- entries a response list may hold
  QUEUE_DEPTH: 2;
  FAULT: 0;                  -- planted fault for the self-test, 0 in normal runs

-- TYPES

type
  conn_t: 0..CONNS - 1;
  index_t: 0..POOL - 1;
  kind_t: enum { CAPSULE_RESP, C2H_DATA };
  slot_t: 0..QUEUE_DEPTH - 1;
  fill_t: 0..QUEUE_DEPTH;
  position_t: 0..LIST_MAX - 1;
  length_t: 0..LIST_MAX;

  payload_rec: record
    conn: conn_t;
    kind: kind_t;
  end;

  payload_write_rec: record
    address: index_t;
    data: payload_rec;
  end;

  link_word_rec: record
    written: boolean;        -- false from allocation until a successor is linked
    next: index_t;
  end;

  link_write_rec: record
    address: index_t;
    next: index_t;
  end;

  -- response list state of one hot entry and its tail row
  list_rec: record
    nonempty: boolean;
    head: index_t;
    tail: index_t;
    fetching: boolean;       -- next head not yet written, no pick
    popping: boolean;        -- popping flag
    popped: index_t;
    head_taken: boolean;     -- an append wrote the head, W0 drops its write
  end;

  stage_rec: record
    valid: boolean;
    conn: conn_t;
    index: index_t;
    kind: kind_t;            -- kind the ghost list expects
    next: link_word_rec;
  end;

  ghost_rec: record
    index: index_t;
    kind: kind_t;
  end;

-- STATE

var
  list: array [conn_t] of list_rec;
  link: array [index_t] of link_word_rec;
  link_queue: array [slot_t] of link_write_rec;
  link_fill: fill_t;
  payload: array [index_t] of payload_rec;
  payload_queue: array [slot_t] of payload_write_rec;
  payload_fill: fill_t;
  free: array [index_t] of boolean;

  read_port: stage_rec;      -- pick + 1
  link_read: stage_rec;      -- pick + 2, payload and link banks read
  link_registered: stage_rec; -- pick + 3
  head_write: stage_rec;     -- pick + 4, W0

  ghost: array [conn_t] of array [position_t] of ghost_rec;
  ghost_length: array [conn_t] of length_t;

-- HELPERS

function any_free(): boolean;
begin
  return exists i: index_t do free[i] end;
end;

function lowest_free(): index_t;
begin
  for i: index_t do
    if free[i] then
      return i;
    end;
  end;
  error "no free index";
end;

-- A read takes the youngest queued write of its address.
function link_view(i: index_t; forward: boolean): link_word_rec;
var result: link_word_rec;
begin
  result := link[i];
  if forward then
    for s: slot_t do
      if s < link_fill & link_queue[s].address = i then
        result.written := true;
        result.next := link_queue[s].next;
      end;
    end;
  end;
  return result;
end;

function link_follows(i: index_t; j: index_t): boolean;
var word: link_word_rec;
begin
  word := link_view(i, true);
  return word.written & word.next = j;
end;

function payload_view(i: index_t): payload_rec;
var result: payload_rec;
begin
  result := payload[i];
  for s: slot_t do
    if s < payload_fill & payload_queue[s].address = i then
      result := payload_queue[s].data;
    end;
  end;
  return result;
end;

procedure clear_stage(var stage: stage_rec);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ghost_pop(c: conn_t);
begin
  for p: position_t do
    if p + 1 < ghost_length[c] then
      ghost[c][p] := ghost[c][p + 1];
    end;
  end;
  ghost_length[c] := ghost_length[c] - 1;
  undefine ghost[c][ghost_length[c]];
end;

function eligible(c: conn_t): boolean;
begin
  if FAULT = 5 & head_write.valid & head_write.conn = c then
    return list[c].nonempty;
  end;
  return list[c].nonempty & !list[c].fetching;
end;

-- The popped index returns to the pool in the head-write cycle, not at the
-- payload read, because a reused index could become the tail of the same
-- list and match the walk's compare of the tail with the popped entry.
procedure release_index(i: index_t);
begin
  assert !free[i] "index freed twice";
  free[i] := true;
  undefine payload[i];
end;

function in_flight(i: index_t): boolean;
begin
  return (read_port.valid & read_port.index = i)
       | (link_read.valid & link_read.index = i)
       | (FAULT != 4 & link_registered.valid & link_registered.index = i)
       | (FAULT != 4 & head_write.valid & head_write.index = i);
end;

function in_ghost(i: index_t): boolean;
begin
  return exists c: conn_t do exists p: position_t do
    p < ghost_length[c] & ghost[c][p].index = i
  end end;
end;

-- An append finds the popping flag set and the tail equal to the popped
-- entry, so it writes the head itself and skips the link write.
function takes_head(old: list_rec): boolean;
begin
  return old.popping & old.tail = old.popped & FAULT != 2;
end;

-- CYCLE

-- One rule is one clock cycle. The parameters are the inputs of the cycle:
-- an append (0 for none, else connection and kind) and a pick (0 for none).
ruleset append_choice: 0..2 * CONNS do
  ruleset pick_choice: 0..CONNS do
    rule "clock"
      (append_choice = 0 ? true
       : any_free() & payload_fill < QUEUE_DEPTH & link_fill < QUEUE_DEPTH
         & ghost_length[(append_choice - 1) / 2] < LIST_MAX)
      & (pick_choice = 0 | eligible(pick_choice - 1))
    ==>
    var old: array [conn_t] of list_rec;
        c: conn_t;
        a: conn_t;
        x: index_t;
        kind: kind_t;
        appending: boolean;
        append_takes_head: boolean;
        drop: boolean;
        payload_read: boolean;
        link_reading: boolean;
        data: payload_rec;
    begin
      old := list;
      appending := append_choice != 0;
      if appending then
        a := (append_choice - 1) / 2;
        if (append_choice - 1) % 2 = 0 then
          kind := CAPSULE_RESP;
        else
          kind := C2H_DATA;
        end;
        append_takes_head := old[a].nonempty & takes_head(old[a]);
      else
        undefine a;
        undefine kind;
        append_takes_head := false;
      end;
      payload_read := link_read.valid;
      link_reading := link_read.valid;

      -- W0 head write
      if head_write.valid then
        c := head_write.conn;
        if FAULT != 4 then
          release_index(head_write.index);
        end;
        drop := old[c].head_taken;
        if FAULT != 3 & appending & a = c & append_takes_head then
          drop := true;
        end;
        if !drop then
          if old[c].tail = head_write.index then
            list[c].nonempty := false;
            undefine list[c].head;
            undefine list[c].tail;
          else
            if !head_write.next.written then
              error "W0 writes a head from a link word never written";
            end;
            list[c].head := head_write.next.next;
          end;
        end;
        list[c].fetching := false;
        list[c].popping := false;
        undefine list[c].popped;
        list[c].head_taken := false;
      end;

      -- link registered
      head_write := link_registered;

      -- payload and link banks read
      if link_read.valid then
        data := payload_view(link_read.index);
        if isundefined(data.conn) then
          error "payload read of an index never written";
        end;
        if data.conn != link_read.conn | data.kind != link_read.kind then
          error "payload read does not match the popped entry";
        end;
        link_registered := link_read;
        link_registered.next := link_view(link_read.index, FAULT != 1);
        if FAULT = 4 then
          release_index(link_read.index);
        end;
      else
        clear_stage(link_registered);
      end;

      -- read port
      link_read := read_port;

      -- pick
      if pick_choice != 0 then
        c := pick_choice - 1;
        if ghost_length[c] = 0 | ghost[c][0].index != old[c].head then
          error "pick of a head that is not the oldest entry";
        end;
        read_port.valid := true;
        read_port.conn := c;
        read_port.index := old[c].head;
        read_port.kind := ghost[c][0].kind;
        undefine read_port.next;
        ghost_pop(c);
        list[c].fetching := true;
        list[c].popping := true;
        list[c].popped := old[c].head;
        list[c].head_taken := false;
      else
        clear_stage(read_port);
      end;

      -- bank write queues drain when no header-path read uses the port
      if !payload_read & payload_fill > 0 then
        payload[payload_queue[0].address] := payload_queue[0].data;
        for s: slot_t do
          if s + 1 < payload_fill then
            payload_queue[s] := payload_queue[s + 1];
          end;
        end;
        payload_fill := payload_fill - 1;
        undefine payload_queue[payload_fill];
      end;
      if !link_reading & link_fill > 0 then
        link[link_queue[0].address].written := true;
        link[link_queue[0].address].next := link_queue[0].next;
        for s: slot_t do
          if s + 1 < link_fill then
            link_queue[s] := link_queue[s + 1];
          end;
        end;
        link_fill := link_fill - 1;
        undefine link_queue[link_fill];
      end;

      -- append W3
      if appending then
        x := lowest_free();
        free[x] := false;
        payload_queue[payload_fill].address := x;
        payload_queue[payload_fill].data.conn := a;
        payload_queue[payload_fill].data.kind := kind;
        payload_fill := payload_fill + 1;
        undefine link[x];
        link[x].written := false;
        if !old[a].nonempty then
          list[a].nonempty := true;
          list[a].head := x;
        elsif append_takes_head then
          list[a].head := x;
          if list[a].popping then
            list[a].head_taken := true;
          end;
        else
          link_queue[link_fill].address := old[a].tail;
          link_queue[link_fill].next := x;
          link_fill := link_fill + 1;
        end;
        list[a].tail := x;
        ghost[a][ghost_length[a]].index := x;
        ghost[a][ghost_length[a]].kind := kind;
        ghost_length[a] := ghost_length[a] + 1;
      end;
    end;
  end;
end;

-- START

startstate
begin
  for c: conn_t do
    undefine list[c];
    list[c].nonempty := false;
    list[c].fetching := false;
    list[c].popping := false;
    list[c].head_taken := false;
    undefine ghost[c];
    ghost_length[c] := 0;
  end;
  for i: index_t do
    undefine link[i];
    link[i].written := false;
  end;
  undefine link_queue;
  link_fill := 0;
  undefine payload;
  undefine payload_queue;
  payload_fill := 0;
  for i: index_t do
    free[i] := true;
  end;
  clear_stage(read_port);
  clear_stage(link_read);
  clear_stage(link_registered);
  clear_stage(head_write);
end;

-- INVARIANTS

function list_matches(c: conn_t): boolean;
begin
  if list[c].fetching then
    return ghost_length[c] = 0 | list[c].tail = ghost[c][ghost_length[c] - 1].index;
  end;
  if ghost_length[c] = 0 then
    return !list[c].nonempty;
  end;
  return list[c].nonempty
       & list[c].head = ghost[c][0].index
       & list[c].tail = ghost[c][ghost_length[c] - 1].index;
end;

function links_match(c: conn_t): boolean;
begin
  return forall p: position_t do
    p + 1 < ghost_length[c] -> link_follows(ghost[c][p].index, ghost[c][p + 1].index)
  end;
end;

invariant "list state follows arrival order"
  forall c: conn_t do list_matches(c) end;

invariant "links chain the entries in arrival order"
  forall c: conn_t do links_match(c) end;

-- Every index is exactly one of: free, queued on a list, or popped and not
-- yet read.
invariant "no index leaked or held twice"
  forall i: index_t do
    (free[i] ? 1 : 0) + (in_ghost(i) ? 1 : 0) + (in_flight(i) ? 1 : 0) = 1
  end;

invariant "index on at most one list position"
  forall c: conn_t do forall p: position_t do forall d: conn_t do forall q: position_t do
    (p < ghost_length[c] & q < ghost_length[d] & !(c = d & p = q))
      -> ghost[c][p].index != ghost[d][q].index
  end end end end;

liveness "every appended entry is popped"
  forall c: conn_t do ghost_length[c] = 0 end & !read_port.valid & !link_read.valid;
