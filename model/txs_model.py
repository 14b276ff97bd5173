import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field, replace

# SIZES
CONNECTIONS = 1024
HOT_ENTRIES = 128
POOL_ENTRIES = 1024
SHARES = {"cpl": 512, "c2h": 256, "wcmd": 256}
HEADER_BYTES = 24
CREDIT_MAX = (1 << 23) - 1
CREDIT_MIN = -(1 << 23)
DEFICIT_FLOOR = -(1 << 21)
QUANTUM_MAX = (1 << 18) - 1
LIMIT_MAX = 15
STALE_MAX = (1 << 16) - 1
DEFAULT_QUANTUM = 4096
DEFAULT_R2T_LIMIT = 4

# TIMING, in cycles
FETCH_CYCLES = 5          # a list can be picked again this long after its pick
PICK_TO_VALID = 6         # pick to hdr_valid with the output stage empty
INPUT_TO_PICK = 2         # an input transfer to the first pick it can affect
COLD_TO_VALID = 4         # claim of a cold entry to the first pick from it
EVICT_CYCLES = 3          # eviction decision to a free entry
PAYLOAD_FREE = 3          # pick to the payload entry being free again
OUTPUT_CAPACITY = 8       # headers picked and not yet transferred
RESET_TO_READY = 258      # two synchronizer cycles and the 256-cycle sweep
APB_WINDOW = 264          # a context write takes effect within this long of its start

CAPSULE, C2H, R2T = 0, 1, 2
KIND_NAMES = {CAPSULE: "CapsuleResp", C2H: "C2HData", R2T: "R2T"}


def mask(width):
    return (1 << width) - 1


def field_of(word, low, width):
    return (word >> low) & mask(width)


def saturate(value, low, high):
    return max(low, min(high, value))


# PORT WORDS

@dataclass(frozen=True)
class Completion:
    conn: int
    entry: int
    flags: int = 0

    port = "cpl"

    def pack(self):
        return self.entry | self.conn << 128 | self.flags << 138

    @classmethod
    def unpack(cls, word):
        return cls(field_of(word, 128, 10), field_of(word, 0, 128), field_of(word, 138, 6))

    @property
    def sq_head(self):
        return field_of(self.entry, 64, 16)

    @property
    def cost(self):
        return HEADER_BYTES


@dataclass(frozen=True)
class C2HDescriptor:
    conn: int
    command_id: int
    offset: int
    length: int
    handle: int = 0
    last: int = 0

    port = "c2h"

    def pack(self):
        return (self.conn | self.command_id << 10 | self.offset << 26 | self.length << 58
                | self.handle << 79 | self.last << 127)

    @classmethod
    def unpack(cls, word):
        return cls(field_of(word, 0, 10), field_of(word, 10, 16), field_of(word, 26, 32),
                   field_of(word, 58, 21), field_of(word, 79, 48), field_of(word, 127, 1))

    @property
    def cost(self):
        return HEADER_BYTES + self.length


@dataclass(frozen=True)
class WriteCommand:
    conn: int
    command_id: int
    offset: int
    length: int

    port = "wcmd"

    def pack(self):
        return self.conn | self.command_id << 10 | self.offset << 26 | self.length << 58

    @classmethod
    def unpack(cls, word):
        return cls(field_of(word, 0, 10), field_of(word, 10, 16), field_of(word, 26, 32),
                   field_of(word, 58, 32))

    @property
    def cost(self):
        return HEADER_BYTES


@dataclass(frozen=True)
class WindowGrant:
    conn: int
    grant: int

    port = "win"

    def pack(self):
        return self.conn | self.grant << 10

    @classmethod
    def unpack(cls, word):
        return cls(field_of(word, 0, 10), field_of(word, 10, 24))


@dataclass(frozen=True)
class Release:
    conn: int
    index: int
    generation: int

    port = "rel"

    def pack(self):
        return self.conn | self.index << 10 | self.generation << 20

    @classmethod
    def unpack(cls, word):
        return cls(field_of(word, 0, 10), field_of(word, 10, 10), field_of(word, 20, 1))


PORT_TYPES = {kind.port: kind for kind in (Completion, C2HDescriptor, WriteCommand, WindowGrant, Release)}


# HEADER WORD

def pack_header(kind, conn, flags, specific, handle=0):
    return kind | conn << 2 | flags << 12 | specific << 20 | handle << 148


def capsule_header(completion, sq_head):
    specific = (completion.entry & ~(mask(16) << 64)) | sq_head << 64
    return pack_header(CAPSULE, completion.conn, completion.flags, specific)


def c2h_header(descriptor):
    specific = descriptor.command_id | descriptor.offset << 32 | descriptor.length << 64
    flags = 0x04 if descriptor.last else 0
    return pack_header(C2H, descriptor.conn, flags, specific, descriptor.handle)


def r2t_header(command, index, generation):
    tag = index | generation << 10
    specific = command.command_id | tag << 16 | command.offset << 32 | command.length << 64
    return pack_header(R2T, command.conn, 0, specific)


def decode_header(word):
    specific = field_of(word, 20, 128)
    decoded = {
        "kind": field_of(word, 0, 2),
        "conn": field_of(word, 2, 10),
        "flags": field_of(word, 12, 8),
        "specific": specific,
        "handle": field_of(word, 148, 48),
        "top": field_of(word, 196, 28),
    }
    if decoded["kind"] == CAPSULE:
        decoded["sq_head"] = field_of(specific, 64, 16)
    if decoded["kind"] == R2T:
        decoded["index"] = field_of(specific, 16, 10)
        decoded["generation"] = field_of(specific, 26, 1)
    return decoded


# RULES

@dataclass(frozen=True)
class Rules:
    fallback: bool = True
    hold_while_fetching: bool = True
    credit_at_least_cost: bool = False
    free_tag_at_pick: bool = False
    evict_for_waiting: bool = True
    evict_for_head: bool = True
    keep_unpicked: bool = True
    fallback_pointer: bool = True


DECIDED = Rules()


@dataclass(frozen=True)
class ContextWrite:
    conn: int
    register: str
    value: int


@dataclass
class Stimulus:
    offers: dict = field(default_factory=dict)
    context_writes: dict = field(default_factory=dict)
    default_writes: dict = field(default_factory=dict)
    core_resets: set = field(default_factory=set)
    header_held: set = field(default_factory=set)

    def offer(self, cycle, item):
        self.offers.setdefault(cycle, []).append(item)

    def write_context(self, cycle, conn, register, value):
        self.context_writes.setdefault(cycle, []).append(ContextWrite(conn, register, value))

    def write_default(self, cycle, register, value):
        self.default_writes.setdefault(cycle, []).append((register, value))

    def reset_core(self, cycle):
        self.core_resets.add(cycle)

    def hold_headers(self, first, last):
        self.header_held.update(range(first, last + 1))


@dataclass
class Header:
    pick: int
    conn: int
    kind: int
    word: int
    cost: int
    in_round: bool
    valid: int = None
    transfer: int = None


@dataclass
class ListItem:
    item: object
    index: int
    usable: int


@dataclass
class Context:
    credit: int = 0
    deficit: int = 0
    quantum: int = DEFAULT_QUANTUM
    r2t_count: int = 0
    r2t_limit: int = DEFAULT_R2T_LIMIT
    sq_head: int = 0
    response: deque = field(default_factory=deque)
    r2t: deque = field(default_factory=deque)
    toggle: int = 0
    waiting: bool = False

    def has_work(self):
        return bool(self.response) or (bool(self.r2t) and self.r2t_count < self.r2t_limit)

    def blocked(self):
        return self.credit <= 0 or (not self.response and self.r2t_count >= self.r2t_limit)


@dataclass
class Slot:
    conn: int
    state: str
    valid_from: int
    free_at: int = None
    fetch_until: dict = field(default_factory=lambda: {"response": 0, "r2t": 0})
    picked: bool = False


# Memory conflicts and the W3 port are not modelled, so a pick may come a cycle or two
# earlier here than in the RTL.
class Model:
    def __init__(self, rules=DECIDED, hot_entries=HOT_ENTRIES):
        self.rules = rules
        self.hot_entries = hot_entries
        self.default_quantum = DEFAULT_QUANTUM
        self.default_limit = DEFAULT_R2T_LIMIT
        self.generation = 0
        self.headers = []
        self.transfers = []
        self.refused = []
        self.sweep(0)

    # RESET AND SWEEP

    def sweep(self, cycle):
        self.contexts = [Context(quantum=self.default_quantum, r2t_limit=self.default_limit)
                         for _ in range(CONNECTIONS)]
        self.slots = [None] * self.hot_entries
        self.free_indices = set(range(POOL_ENTRIES))
        self.held = {"cpl": 0, "c2h": 0, "wcmd": 0}
        self.pending_frees = []
        self.write_commands = {}
        self.stale_releases = 0
        self.waiting = deque()
        self.walk_left = 0          # heads still to examine since the last event
        self.head_go = None         # head whose work can go, for which an entry is made
        self.waiting_turn = False   # the FIFO goes before the next eviction for a cold append
        self.port_register = {port: None for port in PORT_TYPES}
        self.arrived = []
        self.output = deque()
        self.advance_due = set()
        self.round_pointer = self.hot_entries - 1
        self.fallback_pointer = self.hot_entries - 1
        self.ready_at = cycle

    def core_reset(self, cycle):
        self.generation ^= 1
        self.sweep(cycle + RESET_TO_READY)

    # HOT SET

    def slot_of(self, conn):
        for number, slot in enumerate(self.slots):
            if slot is not None and slot.conn == conn:
                return number
        return None

    def free_slot(self):
        for number, slot in enumerate(self.slots):
            if slot is None:
                return number
        return None

    def claim(self, conn, cycle):
        number = self.free_slot()
        self.slots[number] = Slot(conn, "filling", cycle + COLD_TO_VALID)
        return number

    def start_eviction(self, number, cycle):
        slot = self.slots[number]
        slot.state = "evicting"
        slot.free_at = cycle + EVICT_CYCLES

    def finish_evictions(self, cycle):
        for number, slot in enumerate(self.slots):
            if slot is None or slot.state != "evicting" or slot.free_at > cycle:
                continue
            context = self.contexts[slot.conn]
            self.slots[number] = None
            if context.response or context.r2t:
                if not context.waiting:
                    context.waiting = True
                    self.waiting.append(slot.conn)
                    self.restart_pass()
            elif context.deficit > 0:
                context.deficit = 0

    def valid(self, slot, cycle):
        return slot is not None and slot.state != "evicting" and slot.valid_from <= cycle

    def choose_victim(self, cycle):
        candidates = [(number, slot) for number, slot in enumerate(self.slots)
                      if self.valid(slot, cycle)]
        for number, slot in candidates:
            context = self.contexts[slot.conn]
            if not context.response and not context.r2t:
                return number
        for number, slot in candidates:
            if self.contexts[slot.conn].blocked():
                return number
        if not self.rules.evict_for_waiting:
            return None
        for number, slot in candidates:
            if self.contexts[slot.conn].deficit <= 0 and (slot.picked or not self.rules.keep_unpicked):
                return number
        return None

    # WAITING CONNECTIONS

    def restart_pass(self):
        self.walk_left = len(self.waiting)

    def leave_waiting(self):
        conn = self.waiting.popleft()
        self.contexts[conn].waiting = False
        if self.head_go == conn:
            self.head_go = None
        return conn

    def can_go(self, context):
        return context.credit > 0 and context.has_work()

    # With no entry free, each head is examined once since the last event. One that can go has an
    # entry made for it, and one that cannot moves to the tail.
    def examine_waiting(self):
        while self.waiting and self.walk_left > 0:
            conn = self.waiting[0]
            context = self.contexts[conn]
            if self.slot_of(conn) is not None or not (context.response or context.r2t):
                self.leave_waiting()
                self.walk_left = min(self.walk_left, len(self.waiting))
                continue
            if self.rules.evict_for_head and self.can_go(context):
                self.head_go = conn
                return
            self.walk_left -= 1
            self.waiting.rotate(-1)

    def maintain_hot_set(self, cycle):
        for slot in self.slots:
            if slot is not None and slot.state == "filling" and slot.valid_from <= cycle:
                slot.state = "valid"

        evicting = any(slot is not None and slot.state == "evicting" for slot in self.slots)
        for number, slot in enumerate(self.slots):
            if evicting:
                break
            if not self.valid(slot, cycle):
                continue
            context = self.contexts[slot.conn]
            if not context.response and not context.r2t and max(slot.fetch_until.values()) <= cycle:
                self.start_eviction(number, cycle)
                evicting = True

        # A free entry goes to the head, whether its work can go or not.
        while self.waiting and self.free_slot() is not None:
            conn = self.leave_waiting()
            if self.slot_of(conn) is None:
                self.claim(conn, cycle)
                break
        if evicting or self.free_slot() is not None:
            return

        stalled = any(register is not None for register in self.port_register.values())
        if self.head_go is None and (self.waiting_turn or not stalled):
            self.waiting_turn = False
            self.examine_waiting()
        if self.head_go is not None or stalled:
            victim = self.choose_victim(cycle)
            if victim is not None:
                self.start_eviction(victim, cycle)
                self.waiting_turn = self.head_go is None

    # INGRESS

    def allocate(self, port):
        index = min(self.free_indices)
        self.free_indices.remove(index)
        self.held[port] += 1
        return index

    def append(self, item, cycle):
        context = self.contexts[item.conn]
        if self.slot_of(item.conn) is None:
            if self.free_slot() is None or self.head_go is not None:
                return False
            self.claim(item.conn, cycle)
        index = self.allocate(item.port)
        entry = ListItem(item, index, cycle + 1)
        if isinstance(item, WriteCommand):
            self.write_commands[index] = [item, False]
            context.r2t.append(entry)
        else:
            context.response.append(entry)
        if isinstance(item, Completion):
            context.sq_head = item.sq_head
        return True

    def release(self, item):
        command = self.write_commands.get(item.index)
        accepted = (item.generation == self.generation and command is not None and command[1]
                    and command[0].conn == item.conn)
        if not accepted:
            self.stale_releases = min(STALE_MAX, self.stale_releases + 1)
            return
        context = self.contexts[item.conn]
        context.r2t_count = max(0, context.r2t_count - 1)
        if context.waiting:
            self.restart_pass()
        if self.rules.free_tag_at_pick:
            command[1] = False
            return
        del self.write_commands[item.index]
        self.free_indices.add(item.index)
        self.held["wcmd"] -= 1

    def process_arrivals(self, cycle):
        arrived, self.arrived = self.arrived, []
        for transfer, item in arrived:
            if isinstance(item, WindowGrant):
                context = self.contexts[item.conn]
                context.credit = saturate(context.credit + item.grant, CREDIT_MIN, CREDIT_MAX)
                if context.waiting:
                    self.restart_pass()
            elif isinstance(item, Release):
                self.release(item)
            else:
                self.port_register[item.port] = (transfer, item)

        # Appends go in transfer order, a descriptor ahead of a completion of the same edge.
        order = {"c2h": 0, "cpl": 1, "wcmd": 2}
        held = [(register[0], order[port], port) for port, register in self.port_register.items()
                if register is not None]
        for _, _, port in sorted(held):
            if self.append(self.port_register[port][1], cycle):
                self.port_register[port] = None

    def port_ready(self, port, cycle):
        if cycle < self.ready_at:
            return False
        if port in SHARES:
            waiting = sum(1 for _, item in self.arrived if item.port == port)
            if self.port_register[port] is not None:
                return False
            return self.held[port] + waiting < SHARES[port]
        return True

    # PICK

    def list_may_go(self, slot, context, name, cycle):
        entries = context.response if name == "response" else context.r2t
        if not entries or slot.fetch_until[name] > cycle or entries[0].usable > cycle:
            return False
        if name == "r2t" and context.r2t_count >= context.r2t_limit:
            return False
        if self.rules.credit_at_least_cost:
            return context.credit >= entries[0].item.cost
        return True

    def ready(self, slot, cycle):
        if not self.valid(slot, cycle):
            return []
        context = self.contexts[slot.conn]
        if context.credit <= 0 and not self.rules.credit_at_least_cost:
            return []
        return [name for name in ("response", "r2t") if self.list_may_go(slot, context, name, cycle)]

    def holds_round(self, slot, cycle):
        if not self.valid(slot, cycle):
            return False
        context = self.contexts[slot.conn]
        if context.deficit <= 0 or context.credit <= 0:
            return False
        if self.rules.hold_while_fetching:
            return context.has_work()
        return bool(self.ready(slot, cycle))

    # Each search starts above the entry that its own kind of pick granted last, and wraps.
    def round_robin(self, candidates, pointer):
        for step in range(1, self.hot_entries + 1):
            number = (pointer + step) % self.hot_entries
            if number in candidates:
                return number
        return None

    def pick(self, cycle):
        ready = {number: self.ready(slot, cycle) for number, slot in enumerate(self.slots)}
        ready = {number: names for number, names in ready.items() if names}
        in_round = {number for number in ready if self.contexts[self.slots[number].conn].deficit > 0}
        number = self.round_robin(in_round, self.round_pointer)
        if number is not None:
            self.round_pointer = number
        elif self.rules.fallback and self.rules.fallback_pointer:
            number = self.round_robin(set(ready), self.fallback_pointer)
            if number is not None:
                self.fallback_pointer = number
        elif self.rules.fallback:
            number = self.round_robin(set(ready), self.round_pointer)
            if number is not None:
                self.round_pointer = number
        if number is None:
            return
        slot = self.slots[number]
        slot.picked = True
        context = self.contexts[slot.conn]
        names = ready[number]
        name = names[0] if len(names) == 1 else ("response", "r2t")[context.toggle]
        context.toggle ^= 1
        entry = (context.response if name == "response" else context.r2t).popleft()
        slot.fetch_until[name] = cycle + FETCH_CYCLES
        item = entry.item
        cost = item.cost
        context.credit = saturate(context.credit - cost, CREDIT_MIN, CREDIT_MAX)
        context.deficit = max(DEFICIT_FLOOR, context.deficit - cost)
        if isinstance(item, WriteCommand):
            context.r2t_count += 1
            self.write_commands[entry.index][1] = True
            word = r2t_header(item, entry.index, self.generation)
            if self.rules.free_tag_at_pick:
                self.free_indices.add(entry.index)
                self.held["wcmd"] -= 1
        else:
            self.pending_frees.append((cycle + PAYLOAD_FREE, entry.index, item.port))
            if isinstance(item, Completion):
                word = capsule_header(item, context.sq_head)
            else:
                word = c2h_header(item)
        header = Header(cycle, item.conn, {"cpl": CAPSULE, "c2h": C2H, "wcmd": R2T}[item.port],
                        word, cost, number in in_round, valid=cycle + PICK_TO_VALID)
        self.output.append(header)
        self.headers.append(header)

    def joining_round(self, cycle):
        joining = []
        for slot in self.slots:
            if not self.valid(slot, cycle):
                continue
            context = self.contexts[slot.conn]
            if context.has_work() and context.deficit <= 0:
                joining.append(context)
        return joining

    # APB

    def write_context(self, write):
        if write.value == 0:
            self.refused.append(write)
            return
        context = self.contexts[write.conn]
        if write.register == "quantum":
            context.quantum = write.value & QUANTUM_MAX
        else:
            context.r2t_limit = write.value & LIMIT_MAX
            if context.waiting:
                self.restart_pass()

    def write_default(self, register, value):
        if value == 0:
            self.refused.append((register, value))
        elif register == "quantum":
            self.default_quantum = value & QUANTUM_MAX
        else:
            self.default_limit = value & LIMIT_MAX

    def context(self, conn):
        context = self.contexts[conn]
        return {"credit": context.credit, "deficit": context.deficit, "quantum": context.quantum,
                "r2t_count": context.r2t_count, "r2t_limit": context.r2t_limit,
                "sq_head": context.sq_head, "hot": self.slot_of(conn) is not None}

    # CYCLE

    def step(self, cycle, stimulus, queues):
        if cycle in stimulus.core_resets:
            self.core_reset(cycle)
            self.transfers.append((cycle, "reset", None))
            return
        for register, value in stimulus.default_writes.get(cycle, []):
            self.write_default(register, value)
        for write in stimulus.context_writes.get(cycle, []):
            self.write_context(write)
            self.transfers.append((cycle, "ctx", write))
        if cycle < self.ready_at:
            return

        for due, index, port in [entry for entry in self.pending_frees if entry[0] == cycle]:
            self.free_indices.add(index)
            self.held[port] -= 1
        self.pending_frees = [entry for entry in self.pending_frees if entry[0] > cycle]
        self.finish_evictions(cycle)

        # The pick sees inputs transferred two cycles before or earlier. A round advance is
        # decided from the hold flags one cycle after the state they show, is registered, and
        # shows in the deficits one cycle after that, so the cycle after an advance never
        # advances again.
        joining = self.joining_round(cycle) if cycle in self.advance_due else []
        self.advance_due.discard(cycle)
        if len(self.output) < OUTPUT_CAPACITY:
            self.pick(cycle)
        for context in joining:
            context.deficit += context.quantum
        self.process_arrivals(cycle)
        self.maintain_hot_set(cycle)
        if (cycle + 1 not in self.advance_due and self.joining_round(cycle + 1)
                and not any(self.holds_round(slot, cycle + 1) for slot in self.slots)):
            self.advance_due.add(cycle + 2)

        if self.output and self.output[0].valid <= cycle and cycle not in stimulus.header_held:
            header = self.output.popleft()
            header.transfer = cycle
            self.transfers.append((cycle, "hdr", header))
            if self.output:
                self.output[0].valid = max(self.output[0].valid, cycle + 1)

        for port, queue in queues.items():
            if queue and self.port_ready(port, cycle):
                item = queue.popleft()
                self.arrived.append((cycle, item))
                self.transfers.append((cycle, port, item))

    def run(self, stimulus, cycles, responder=None):
        queues = {port: deque() for port in PORT_TYPES}
        for cycle in range(cycles):
            for item in stimulus.offers.get(cycle, []):
                queues[item.port].append(item)
            sent = len(self.transfers)
            self.step(cycle, stimulus, queues)
            if responder is not None:
                for _, port, header in self.transfers[sent:]:
                    if port == "hdr":
                        responder(cycle, header, stimulus, self)
        return self

    def sent(self):
        return [header for header in self.headers if header.transfer is not None]

    def trace(self, drained=False):
        return Trace.from_model(self, drained)


# CHECKER

class StimulusError(Exception):
    pass


@dataclass
class Trace:
    transfers: list
    headers: list
    context_writes: list
    core_resets: list
    drained: bool = False

    @classmethod
    def from_model(cls, model, drained):
        transfers = [(cycle, item) for cycle, port, item in model.transfers if port in PORT_TYPES]
        headers = [(header.valid, header.transfer, header.word) for header in model.sent()]
        writes = [(cycle, item) for cycle, port, item in model.transfers if port == "ctx"]
        resets = [cycle for cycle, port, _ in model.transfers if port == "reset"]
        return cls(transfers, headers, writes, resets, drained)

    @classmethod
    def from_json(cls, text):
        record = json.loads(text)
        transfers = [(cycle, PORT_TYPES[port].unpack(int(data, 16)))
                     for cycle, port, data in record["transfers"]]
        headers = [(valid, transfer, int(data, 16)) for valid, transfer, data in record["headers"]]
        writes = [(cycle, ContextWrite(conn, register, value))
                  for cycle, conn, register, value in record.get("context_writes", [])]
        return cls(transfers, headers, writes, record.get("core_resets", []),
                   record.get("drained", False))


@dataclass
class Pending:
    cycle: int
    item: object
    serial: int


class Checker:
    """Checks headers seen at the ports against the rules of the interface, using only
    the port transfers. It keeps no scheduler state of its own."""

    def __init__(self, trace, default_limit=DEFAULT_R2T_LIMIT, generation=0):
        self.trace = trace
        self.default_limit = default_limit
        self.generation = generation
        self.violations = []
        self.stale_releases = 0
        self.start()

    def start(self):
        self.response = {}
        self.r2t = {}
        self.completions = {}
        self.grants = {}
        self.charges = {}
        self.sent_r2t = {}
        self.releases = {}
        self.limits = {}
        self.last_sq_serial = {}
        self.unreleased = {}
        self.serial = 0

    def fail(self, cycle, text):
        self.violations.append(f"cycle {cycle}: {text}")

    def events(self):
        events = []
        for cycle in self.trace.core_resets:
            events.append((cycle, 0, "reset", None))
        for cycle, write in self.trace.context_writes:
            events.append((cycle, 1, "ctx", write))
        for valid, transfer, word in self.trace.headers:
            events.append((valid, 2, "hdr", (valid, transfer, word)))
        for cycle, item in self.trace.transfers:
            rank = {"c2h": 3, "cpl": 4, "wcmd": 5, "win": 6, "rel": 7}[item.port]
            events.append((cycle, rank, item.port, item))
        return sorted(events, key=lambda event: (event[0], event[1]))

    def run(self):
        for cycle, _, kind, payload in self.events():
            if kind == "reset":
                self.generation ^= 1
                self.start()
            elif kind == "ctx":
                if payload.register == "r2t_limit" and payload.value & LIMIT_MAX:
                    self.limits.setdefault(payload.conn, []).append((cycle, payload.value & LIMIT_MAX))
            elif kind == "hdr":
                self.header(*payload)
            else:
                self.transfer(cycle, payload)
        if self.trace.drained:
            for conn, queue in list(self.response.items()) + list(self.r2t.items()):
                for pending in queue:
                    self.fail(pending.cycle, f"connection {conn}: {pending.item} never sent")
        return self.violations

    def transfer(self, cycle, item):
        self.serial += 1
        pending = Pending(cycle, item, self.serial)
        if isinstance(item, Completion):
            self.response.setdefault(item.conn, deque()).append(pending)
            self.completions.setdefault(item.conn, []).append(pending)
        elif isinstance(item, C2HDescriptor):
            self.response.setdefault(item.conn, deque()).append(pending)
        elif isinstance(item, WriteCommand):
            self.r2t.setdefault(item.conn, deque()).append(pending)
        elif isinstance(item, WindowGrant):
            self.grants.setdefault(item.conn, []).append((cycle, item.grant))
        else:
            self.release(cycle, item)

    def release(self, cycle, item):
        holder = self.unreleased.get(item.index)
        if item.generation == self.generation and holder is not None and holder[0] == item.conn:
            del self.unreleased[item.index]
            self.releases.setdefault(item.conn, []).append(cycle)
            return

        # The index may belong to a write command whose R2T is picked but not yet seen.
        if item.generation == self.generation and holder is None and self.r2t.get(item.conn):
            raise StimulusError(f"cycle {cycle}: release of index {item.index} for connection "
                                f"{item.conn} has no fixed outcome")
        self.stale_releases = min(STALE_MAX, self.stale_releases + 1)

    def header(self, valid, transfer, word):
        cycle = valid if valid is not None else transfer
        decoded = decode_header(word)
        conn = decoded["conn"]
        if decoded["top"] or decoded["kind"] == 3:
            self.fail(cycle, f"header {word:#x} has a reserved field set")
            return
        if decoded["kind"] != C2H and decoded["handle"]:
            self.fail(cycle, f"connection {conn}: DMA handle on a {KIND_NAMES[decoded['kind']]}")
        if decoded["kind"] == R2T:
            expected = self.match_r2t(cycle, conn, decoded, word)
        else:
            expected = self.match_response(cycle, conn, decoded, word)
        if expected is None:
            return
        cost = expected.item.cost
        self.check_credit(cycle, conn, cost)
        self.charges.setdefault(conn, []).append(cost)

    def match_response(self, cycle, conn, decoded, word):
        queue = self.response.get(conn)
        if not queue:
            self.fail(cycle, f"connection {conn}: {KIND_NAMES[decoded['kind']]} with no work pending")
            return None
        pending = queue[0]
        item = pending.item
        if isinstance(item, Completion):
            candidates = [p for p in self.completions[conn]
                          if p.serial >= max(pending.serial, self.last_sq_serial.get(conn, 0))
                          and p.cycle <= cycle - PICK_TO_VALID - 1]
            chosen = next((p for p in candidates
                           if capsule_header(item, p.item.sq_head) == word), None)
            if chosen is None:
                self.fail(cycle, f"connection {conn}: CapsuleResp {word:#x} does not match {item} "
                                 f"with any allowed SQ head")
                return None
            self.last_sq_serial[conn] = chosen.serial
        elif c2h_header(item) != word:
            self.fail(cycle, f"connection {conn}: header {word:#x} is not the next response {item}")
            return None
        queue.popleft()
        return pending

    def match_r2t(self, cycle, conn, decoded, word):
        queue = self.r2t.get(conn)
        if not queue:
            self.fail(cycle, f"connection {conn}: R2T with no write command pending")
            return None
        pending = queue[0]
        index, generation = decoded["index"], decoded["generation"]
        if r2t_header(pending.item, index, generation) != word:
            self.fail(cycle, f"connection {conn}: R2T {word:#x} is not the next write command {pending.item}")
            return None
        if generation != self.generation:
            self.fail(cycle, f"connection {conn}: R2T of generation {generation}, expected {self.generation}")
        if index in self.unreleased:
            self.fail(cycle, f"connection {conn}: transfer tag index {index} already outstanding "
                             f"for connection {self.unreleased[index][0]}")
        outstanding = len(self.sent_r2t.get(conn, [])) - len(
            [r for r in self.releases.get(conn, []) if r <= cycle - PICK_TO_VALID - INPUT_TO_PICK])
        if outstanding >= self.limit(conn, cycle):
            self.fail(cycle, f"connection {conn}: R2T with {outstanding} outstanding at limit "
                             f"{self.limit(conn, cycle)}")
        self.sent_r2t.setdefault(conn, []).append(cycle)
        self.unreleased[index] = (conn, cycle)
        queue.popleft()
        return pending

    def limit(self, conn, cycle):
        previous = value = self.default_limit
        written = None
        for when, new in self.limits.get(conn, []):
            if when <= cycle:
                previous, value, written = value, new, when
        if written is not None and written >= cycle - APB_WINDOW:
            return max(previous, value)
        return value

    def check_credit(self, cycle, conn, cost):
        horizon = cycle - PICK_TO_VALID - INPUT_TO_PICK
        credit = 0
        saturated = False
        for grant_cycle, grant in self.grants.get(conn, []):
            if grant_cycle <= horizon:
                credit += grant
                saturated |= credit > CREDIT_MAX
        credit -= sum(self.charges.get(conn, []))
        if not saturated and credit <= 0:
            self.fail(cycle, f"connection {conn}: picked with credit at most {credit}")


def check(trace, **options):
    checker = Checker(trace, **options)
    return checker.run(), checker


def service_bytes(headers, first, last):
    totals = {}
    for header in headers:
        if header.transfer is not None and first <= header.transfer <= last:
            totals[header.conn] = totals.get(header.conn, 0) + header.cost
    return totals


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="txs_model")
    parser.add_argument("trace", help="JSON trace of port transfers and headers")
    options = parser.parse_args(arguments)
    with open(options.trace) as handle:
        trace = Trace.from_json(handle.read())
    try:
        violations, checker = check(trace)
    except StimulusError as error:
        print(f"stimulus error: {error}")
        return 2
    for line in violations:
        print(line)
    print(f"headers {len(trace.headers)}, violations {len(violations)}, "
          f"stale releases {checker.stale_releases}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
