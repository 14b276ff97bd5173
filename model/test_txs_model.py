import json
import random
import sys
from collections import deque
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

from txs_model import (  # noqa: E402
    C2H, CAPSULE, CREDIT_MAX, DECIDED, HEADER_BYTES, PORT_TYPES, R2T, SHARES, C2HDescriptor,
    Completion, Model, Release, Stimulus, StimulusError, Trace, WindowGrant, WriteCommand,
    c2h_header, capsule_header, check, decode_header, field_of, main, r2t_header, service_bytes,
)


def grant_all(stimulus, connections, cycle=0, amount=CREDIT_MAX):
    for offset, conn in enumerate(connections):
        stimulus.offer(cycle + offset, WindowGrant(conn, amount))


def sent_by(model, conn):
    return [header for header in model.sent() if header.conn == conn]


def assert_clean(model, drained=True, **options):
    violations, checker = check(model.trace(drained), **options)
    assert violations == []
    return checker


# HEADER PACKING

def test_port_words_round_trip():
    items = [
        Completion(1023, (1 << 128) - 3, 0x2A),
        C2HDescriptor(517, 0xBEEF, 0x12345678, 1 << 20, (1 << 48) - 1, 1),
        WriteCommand(3, 0x0102, 0xCAFE0000, 0xFFFFFFFF),
        WindowGrant(77, (1 << 24) - 1),
        Release(900, 1000, 1),
    ]
    for item in items:
        assert type(item).unpack(item.pack()) == item


def test_header_bits():
    entry = 0x1111_2222_3333_4444_5555_6666_7777_8888
    completion = Completion(5, entry, 0x15)
    word = capsule_header(completion, 0xABCD)
    assert field_of(word, 0, 2) == CAPSULE
    assert field_of(word, 2, 10) == 5
    assert field_of(word, 12, 8) == 0x15
    assert field_of(word, 84, 16) == 0xABCD
    assert field_of(word, 20, 64) == entry & ((1 << 64) - 1)
    assert field_of(word, 100, 48) == entry >> 80
    assert word >> 148 == 0

    descriptor = C2HDescriptor(9, 0x1234, 0x89ABCDEF, 4096, 0x0000_5555_AAAA, 1)
    word = c2h_header(descriptor)
    assert field_of(word, 0, 2) == C2H
    assert field_of(word, 12, 8) == 0x04
    assert field_of(word, 20, 16) == 0x1234
    assert field_of(word, 36, 16) == 0
    assert field_of(word, 52, 32) == 0x89ABCDEF
    assert field_of(word, 84, 32) == 4096
    assert field_of(word, 148, 48) == 0x5555AAAA
    assert word >> 196 == 0

    command = WriteCommand(700, 0x4321, 0x1000, 0x20000)
    word = r2t_header(command, 613, 1)
    assert field_of(word, 0, 2) == R2T
    assert field_of(word, 36, 16) == 1 << 10 | 613
    assert field_of(word, 52, 32) == 0x1000
    assert field_of(word, 84, 32) == 0x20000
    assert decode_header(word)["index"] == 613


# LATENCY AND RATE

def test_cold_completion_latency():
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(5, 1000))
    stimulus.offer(100, Completion(5, 7 << 64))
    model = Model().run(stimulus, 200)
    (header,) = model.sent()
    assert header.valid - 100 == 11
    assert_clean(model)


def c2h_workload(connections, length, cycles, rules=DECIDED, quanta=None):
    stimulus = Stimulus()
    grant_all(stimulus, range(connections))
    for conn, quantum in (quanta or {}).items():
        stimulus.write_context(0, conn, "quantum", quantum)
    for cycle in range(connections, cycles // 2):
        stimulus.offer(cycle, C2HDescriptor(cycle % connections, cycle & 0xFFFF, 0, length, cycle))
    return Model(rules).run(stimulus, cycles)


def header_rate(model, first, last):
    return sum(1 for header in model.sent() if first <= header.transfer < last) / (last - first)


# SECOND REVIEW CASES

def busy_hot_set(rules, cycles=3000):
    stimulus = Stimulus()
    grant_all(stimulus, range(5))
    for cycle in range(10, cycles):
        stimulus.offer(cycle, Completion(cycle % 4, (cycle & 0xFFFF) << 64 | cycle))
    stimulus.offer(200, C2HDescriptor(4, 7, 0, 100, 9, 1))
    return Model(rules, hot_entries=4).run(stimulus, cycles)


def test_r2_1_connection_outside_hot_set_gets_an_entry():
    model = busy_hot_set(DECIDED)
    assert sent_by(model, 4)
    assert_clean(model, drained=False)

    stuck = busy_hot_set(replace(DECIDED, evict_for_waiting=False))
    assert not sent_by(stuck, 4)


def c2h_beyond_window(rules, cycles=600):
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(3, 256 * 1024))
    stimulus.offer(10, C2HDescriptor(3, 1, 0, 512 * 1024, 5, 0))
    stimulus.offer(11, C2HDescriptor(3, 2, 512 * 1024, 4096, 5, 1))
    stimulus.offer(400, WindowGrant(3, 300_000))
    return Model(rules).run(stimulus, cycles)


def test_r2_2_c2h_larger_than_window():
    model = c2h_beyond_window(DECIDED)
    first, second = sent_by(model, 3)
    assert first.pick < 100
    assert second.pick > 400
    assert model.context(3)["credit"] == 256 * 1024 + 300_000 - (512 * 1024 + 24) - (4096 + 24)
    assert_clean(model)

    assert not sent_by(c2h_beyond_window(replace(DECIDED, credit_at_least_cost=True), 400), 3)


def tags_without_releases(rules):
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(2, 100_000))
    stimulus.offer(10, WriteCommand(2, 1, 0, 8192))
    stimulus.offer(40, WriteCommand(2, 2, 8192, 8192))
    stimulus.offer(70, WriteCommand(2, 3, 16384, 8192))
    return Model(rules).run(stimulus, 200)


def test_r2_3_transfer_tags_stay_unique():
    model = tags_without_releases(DECIDED)
    indices = [decode_header(header.word)["index"] for header in model.sent()]
    assert len(indices) == 3 and len(set(indices)) == 3
    assert_clean(model)

    reused = tags_without_releases(replace(DECIDED, free_tag_at_pick=True))
    violations, _ = check(reused.trace())
    assert any("already outstanding" in line for line in violations)


def weighted_backlog(rules, connections=10, heavy=8192):
    stimulus = Stimulus()
    grant_all(stimulus, range(connections))
    stimulus.write_context(0, 0, "quantum", heavy)
    serial = 0
    for _ in range(256 // connections):
        for conn in range(connections):
            serial += 1
            stimulus.offer(30, C2HDescriptor(conn, serial, 0, 4096, serial))
    stimulus.hold_headers(0, 400)
    model = Model(rules).run(stimulus, 1200)
    first = [header for header in model.sent() if header.pick > 400][:60]
    return model, sum(1 for header in first if header.conn == 0)


def test_r2_4_round_stays_open_while_a_member_fetches():
    model, heavy_picks = weighted_backlog(DECIDED)
    assert heavy_picks >= 9
    assert_clean(model)

    _, old_picks = weighted_backlog(replace(DECIDED, hold_while_fetching=False))
    assert old_picks <= 6


def test_r2_5_deficit_debt_keeps_rate():
    model = c2h_workload(16, 8192, 4000)
    assert header_rate(model, 1000, 2000) == 1.0
    assert_clean(model)

    without = c2h_workload(16, 8192, 4000, replace(DECIDED, fallback=False))
    assert header_rate(without, 1000, 2000) < 1.0


def debt_then_completion(rules, cycles=400):
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(7, 4 << 20))
    stimulus.write_context(0, 7, "quantum", 65536)
    stimulus.offer(10, C2HDescriptor(7, 1, 0, 1 << 20, 3, 1))
    stimulus.offer(200, Completion(7, 9 << 64))
    return Model(rules).run(stimulus, cycles)


def test_r2_5_deficit_debt_keeps_latency():
    assert debt_then_completion(DECIDED, 150).context(7)["deficit"] == -1_048_600
    model = debt_then_completion(DECIDED)
    capsule = [header for header in sent_by(model, 7) if header.kind == CAPSULE][0]
    assert capsule.valid - 200 <= 12
    assert_clean(model)

    slow = debt_then_completion(replace(DECIDED, fallback=False))
    capsule = [header for header in sent_by(slow, 7) if header.kind == CAPSULE][0]
    assert capsule.valid - 200 > 12


# FIRST REVIEW SCENARIOS

def test_dr_2_pdus_larger_than_one_and_two_quanta():
    for rules in (DECIDED, replace(DECIDED, fallback=False)):
        stimulus = Stimulus()
        grant_all(stimulus, range(6))
        for cycle in range(10, 400):
            stimulus.offer(cycle, C2HDescriptor(1 + cycle % 5, cycle, 0, 1024, cycle))
        stimulus.offer(20, C2HDescriptor(0, 1, 0, 8192, 1))
        stimulus.offer(21, C2HDescriptor(0, 2, 8192, 12000, 1, 1))
        stimulus.write_context(0, 0, "quantum", 0)
        model = Model(rules).run(stimulus, 1500)
        assert [header.cost for header in sent_by(model, 0)] == [8216, 12024]
        assert model.context(0)["quantum"] == 4096
        assert len(model.refused) == 1
        assert_clean(model)


def test_dr_4_pop_and_append_on_a_list_of_one():
    for offset in range(1, 10):
        stimulus = Stimulus()
        stimulus.offer(0, WindowGrant(4, 10_000))
        stimulus.offer(100, Completion(4, 1 << 64 | 1))
        stimulus.offer(100 + offset, C2HDescriptor(4, 2, 0, 64, 2, 1))
        stimulus.offer(101 + offset, Completion(4, 3 << 64 | 3))
        model = Model().run(stimulus, 300)
        assert [header.kind for header in sent_by(model, 4)] == [CAPSULE, C2H, CAPSULE]
        assert_clean(model)


def test_same_edge_descriptor_goes_first():
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(6, 10_000))
    stimulus.offer(50, Completion(6, 5 << 64))
    stimulus.offer(50, C2HDescriptor(6, 1, 0, 4096, 8, 1))
    model = Model().run(stimulus, 200)
    assert [header.kind for header in sent_by(model, 6)] == [C2H, CAPSULE]
    assert_clean(model)


def test_dr_7_stale_releases_after_core_reset():
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(9, 100_000))
    for number in range(3):
        stimulus.offer(10 + number, WriteCommand(9, number, number * 4096, 4096))
    stimulus.reset_core(200)
    for index in range(3):
        stimulus.offer(500 + index, Release(9, index, 0))
    stimulus.offer(520, WindowGrant(9, 100_000))
    for number in range(6):
        stimulus.offer(530 + number, WriteCommand(9, 10 + number, 0, 4096))
    stimulus.offer(700, Release(8, 0, 1))
    stimulus.offer(701, Release(9, 0, 1))
    model = Model().run(stimulus, 900)

    after = [header for header in sent_by(model, 9) if header.pick > 200]
    assert len(after) == 5
    assert {decode_header(header.word)["generation"] for header in after} == {1}
    assert model.stale_releases == 4
    assert model.context(9)["r2t_count"] == 4
    checker = assert_clean(model, drained=False)
    assert checker.stale_releases == 4


# CHECKER

def mixed_run(seed, cycles=3000, hot_entries=8, connections=20, credit=200_000, tail=800):
    generator = random.Random(seed)
    stimulus = Stimulus()
    grant_all(stimulus, range(connections), amount=credit)

    def respond(cycle, header, stimulus, model):
        decoded = decode_header(header.word)
        if decoded["kind"] == R2T:
            stimulus.offer(cycle + generator.randint(1, 40),
                           Release(header.conn, decoded["index"], decoded["generation"]))
        if generator.random() < 0.2:
            stimulus.offer(cycle + 1, WindowGrant(header.conn, generator.randint(0, 20_000)))

    for cycle in range(connections, cycles - tail):
        conn = generator.randrange(connections)
        roll = generator.random()
        if roll < 0.4:
            stimulus.offer(cycle, Completion(conn, generator.getrandbits(128), generator.getrandbits(6)))
        elif roll < 0.7:
            stimulus.offer(cycle, C2HDescriptor(conn, generator.getrandbits(16), generator.getrandbits(32),
                                                generator.choice([0, 512, 4096, 8192]),
                                                generator.getrandbits(48), generator.getrandbits(1)))
        elif roll < 0.85:
            stimulus.offer(cycle, WriteCommand(conn, generator.getrandbits(16), generator.getrandbits(32),
                                               generator.getrandbits(32)))
        if generator.random() < 0.01:
            stimulus.hold_headers(cycle, cycle + generator.randint(1, 30))
    return Model(hot_entries=hot_entries).run(stimulus, cycles, respond)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_mixed_traffic_passes_the_checker(seed):
    model = mixed_run(seed)
    assert len(model.sent()) > 1000
    assert_clean(model, drained=False)


def planted(trace, **changes):
    return replace(trace, **changes)


def test_checker_fails_on_planted_faults():
    model = mixed_run(4, cycles=4000, credit=CREDIT_MAX, tail=2000)
    trace = model.trace(drained=True)
    assert check(trace)[0] == []

    headers = list(trace.headers)
    by_conn = {}
    for position, (_, _, word) in enumerate(headers):
        decoded = decode_header(word)
        if decoded["kind"] != R2T:
            by_conn.setdefault(decoded["conn"], []).append(position)
    first, second = next(positions[:2] for positions in by_conn.values() if len(positions) > 1)

    swapped = list(headers)
    swapped[first] = (headers[first][0], headers[first][1], headers[second][2])
    swapped[second] = (headers[second][0], headers[second][1], headers[first][2])
    bit_flipped = list(headers)
    bit_flipped[first] = (headers[first][0], headers[first][1], headers[first][2] ^ 1 << 60)
    grant_conn = decode_header(headers[first][2])["conn"]
    no_grant = [(cycle, item) for cycle, item in trace.transfers
                if not (isinstance(item, WindowGrant) and item.conn == grant_conn)]
    r2t_conns = [decode_header(word)["conn"] for _, _, word in headers if decode_header(word)["kind"] == R2T]

    cases = {
        "is not the next": planted(trace, headers=swapped),
        "does not match": planted(trace, headers=bit_flipped),
        "never sent": planted(trace, headers=headers[:-1]),
        "credit": planted(trace, transfers=no_grant),
    }
    for text, bad in cases.items():
        violations = check(bad)[0]
        assert any(text in line for line in violations), text
    assert r2t_conns
    assert any("at limit 1" in line for line in check(trace, default_limit=1)[0])


def test_checker_refuses_a_release_with_no_fixed_outcome():
    stimulus = Stimulus()
    stimulus.offer(0, WindowGrant(2, 1000))
    stimulus.offer(10, WriteCommand(2, 1, 0, 4096))
    stimulus.offer(13, Release(2, 0, 0))
    model = Model().run(stimulus, 100)
    with pytest.raises(StimulusError):
        check(model.trace())


def test_json_trace_and_command_line(tmp_path):
    model = mixed_run(5, cycles=1500)
    trace = model.trace()
    record = {
        "transfers": [[cycle, item.port, hex(item.pack())] for cycle, item in trace.transfers],
        "headers": [[valid, transfer, hex(word)] for valid, transfer, word in trace.headers],
        "context_writes": [],
        "core_resets": [],
        "drained": True,
    }
    good = tmp_path / "good.json"
    good.write_text(json.dumps(record))
    assert Trace.from_json(good.read_text()).transfers == trace.transfers
    assert main([str(good)]) == 0

    record["headers"] = record["headers"][1:]
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(record))
    assert main([str(bad)]) == 1


def test_byte_shares_follow_the_model():
    model = c2h_workload(6, 4096, 3000, quanta={0: 8192})
    shares = service_bytes(model.sent(), 500, 1400)
    assert set(shares) == set(range(6))


# FALLBACK PICKS

def stepper(model, stimulus):
    queues = {port: deque() for port in PORT_TYPES}
    cycle = 0

    def run_to(last):
        nonlocal cycle
        while cycle <= last:
            for item in stimulus.offers.get(cycle, []):
                queues[item.port].append(item)
            model.step(cycle, stimulus, queues)
            cycle += 1
    return run_to, queues


# Every connection is kept backlogged with descriptors, within an even part of the descriptor share,
# and granted 0xFFFFFF whenever its credit falls below 3,000,000. Headers are held while the lists
# fill, and bytes are counted over the last window.
def backlogged(quanta, lengths, rules=DECIDED, fill=700, settle=500, count=3000):
    conns = range(len(quanta))
    depth = SHARES["c2h"] // len(quanta)
    stimulus = Stimulus()
    for conn, quantum in zip(conns, quanta):
        stimulus.write_context(0, conn, "quantum", quantum)
    stimulus.hold_headers(0, fill - 1)
    model = Model(rules, hot_entries=32)
    run_to, queues = stepper(model, stimulus)
    offered = [0] * len(quanta)
    picked = [0] * len(quanta)
    seen = 0
    granted = [0] * len(quanta)
    for cycle in range(fill + settle + count):
        for header in model.headers[seen:]:
            picked[header.conn] += 1
        seen = len(model.headers)
        if not queues["c2h"]:
            conn = min(conns, key=lambda c: (offered[c] - picked[c], (c - cycle) % len(quanta)))
            if offered[conn] - picked[conn] < depth:
                offered[conn] += 1
                queues["c2h"].append(C2HDescriptor(conn, cycle & 0xFFFF, 0, lengths[conn], cycle))
        if not queues["win"]:
            for conn in conns:
                if model.contexts[conn].credit + granted[conn] < 3_000_000:
                    queues["win"].append(WindowGrant(conn, 0xFFFFFF))
                    granted[conn] += 0xFFFFFF
                    break
        transfers = len(model.transfers)
        run_to(cycle)
        for _, port, item in model.transfers[transfers:]:
            if port == "win":
                granted[item.conn] -= item.grant
    first = fill + settle
    window = [header for header in model.sent() if first <= header.transfer < first + count]
    return service_bytes(window, first, first + count), len(window)


def unequal_groups(quanta, lengths, shares):
    groups = {}
    for conn, key in enumerate(zip(quanta, lengths)):
        groups.setdefault(key, []).append(shares.get(conn, 0))
    unequal = []
    for (quantum, length), group in groups.items():
        tolerance = max(HEADER_BYTES + length + quantum, 0.05 * max(group))
        if max(group) - min(group) > tolerance:
            unequal.append((quantum, length, group))
    return unequal


DRR_CASES = {
    "two_quanta": ([40960] * 4 + [4096] * 4, [4096] * 8),
    "mixed": ([65536] * 2 + [40960] * 2 + [4096] * 4 + [1000] * 4,
              [8192] * 2 + [1024] * 2 + [4096] * 4 + [512] * 4),
}


@pytest.mark.parametrize("case", sorted(DRR_CASES))
def test_equal_connections_get_equal_fallback_shares(case):
    quanta, lengths = DRR_CASES[case]
    shares, headers = backlogged(quanta, lengths)
    assert headers == 3000
    assert unequal_groups(quanta, lengths, shares) == []

    shares, _ = backlogged(quanta, lengths, replace(DECIDED, fallback_pointer=False))
    assert unequal_groups(quanta, lengths, shares)


# WAITING CONNECTIONS

UNMENDED = replace(DECIDED, evict_for_head=False, keep_unpicked=False)


def hot_conns(model):
    return {slot.conn for slot in model.slots if slot is not None}


# Every entry holds a connection whose credit is spent, with one completion left. A cold completion
# evicts the first of them, w, and w waits until a grant lets it go.
def blocked_by_credit(rules, entries=8):
    stimulus = Stimulus()
    for conn in range(entries):
        stimulus.offer(conn, WindowGrant(conn, 1))
        stimulus.offer(20 + 2 * conn, Completion(conn, conn << 64 | 1))
        stimulus.offer(21 + 2 * conn, Completion(conn, conn << 64 | 2))
    stimulus.offer(200, Completion(100, 100 << 64))
    model = Model(rules, hot_entries=entries)
    run_to, _ = stepper(model, stimulus)
    run_to(599)
    return model, stimulus, run_to


def test_waiting_connection_blocked_by_credit_gets_an_entry():
    model, stimulus, run_to = blocked_by_credit(DECIDED)
    assert 0 not in hot_conns(model) and model.contexts[0].waiting
    assert hot_conns(model) == set(range(1, 8)) | {100}
    stimulus.offer(600, WindowGrant(0, 1000))
    run_to(1000)
    assert [header.kind for header in sent_by(model, 0)] == [CAPSULE, CAPSULE]
    assert sent_by(model, 0)[1].pick < 650
    assert_clean(model, drained=False)

    stuck, stimulus, run_to = blocked_by_credit(UNMENDED)
    stimulus.offer(600, WindowGrant(0, 1000))
    run_to(3000)
    assert len(sent_by(stuck, 0)) == 1


# Every entry holds a connection at its R2T limit of 1 with a second write command. A cold completion
# evicts w, and then w's outstanding R2T is released.
def blocked_by_limit(rules, entries=8):
    stimulus = Stimulus()
    for conn in range(entries):
        stimulus.write_context(0, conn, "r2t_limit", 1)
        stimulus.offer(conn, WindowGrant(conn, 100_000))
        stimulus.offer(20 + 2 * conn, WriteCommand(conn, 1, 0, 4096))
        stimulus.offer(21 + 2 * conn, WriteCommand(conn, 2, 4096, 4096))
    stimulus.offer(200, Completion(100, 100 << 64))
    model = Model(rules, hot_entries=entries)
    run_to, _ = stepper(model, stimulus)
    run_to(399)
    (first,) = sent_by(model, 0)
    stimulus.offer(400, Release(0, decode_header(first.word)["index"], 0))
    run_to(1000)
    return model


def test_waiting_connection_with_r2t_room_from_a_release_gets_an_entry():
    model = blocked_by_limit(DECIDED)
    assert model.context(0)["r2t_count"] == 1
    assert len(sent_by(model, 0)) == 2 and sent_by(model, 0)[1].pick < 450
    assert_clean(model, drained=False)

    assert len(sent_by(blocked_by_limit(UNMENDED), 0)) == 1


# Seven connections keep completions queued while headers are held. Connection 7 spends its credit of 1,
# a cold connection with steady descriptors evicts it, and a grant lets it go while the others stay
# busy. Its entry is made once a busy entry leaves the round, up to 7 x 4,096 / 24 picks later.
def busy_others(rules, entries=8, cycles=3000):
    stimulus = Stimulus()
    grant_all(stimulus, range(entries - 1))
    stimulus.offer(0, WindowGrant(entries - 1, 1))
    stimulus.offer(5, Completion(entries - 1, 1 << 64 | 1))
    stimulus.offer(6, Completion(entries - 1, 2 << 64 | 2))
    for cycle in range(10, cycles):
        stimulus.offer(cycle, Completion(cycle % (entries - 1), (cycle & 0xFFFF) << 64 | cycle))
    stimulus.hold_headers(60, 399)
    stimulus.offer(90, WindowGrant(20, 100_000))
    stimulus.offer(100, C2HDescriptor(20, 1, 0, 512, 3, 1))
    for cycle in range(101, cycles, 8):
        stimulus.offer(cycle, C2HDescriptor(20, cycle & 0xFFFF, 0, 64, cycle))
    stimulus.offer(400, WindowGrant(entries - 1, 100_000))
    return Model(rules, hot_entries=entries).run(stimulus, cycles)


def test_waiting_connection_beside_busy_entries_gets_an_entry():
    model = busy_others(DECIDED)
    assert sent_by(model, 20)
    assert len(sent_by(model, 7)) == 2 and sent_by(model, 7)[1].pick < 400 + 1500
    assert_clean(model, drained=False)

    assert len(sent_by(busy_others(UNMENDED), 7)) == 1


# Records each eviction of an entry with work that can go, with whether it was picked since its claim.
class EvictionRecord(Model):
    def start_eviction(self, number, cycle):
        slot = self.slots[number]
        context = self.contexts[slot.conn]
        if (context.response or context.r2t) and not context.blocked():
            self.out_of_round.append((cycle, slot.conn, slot.picked))
        super().start_eviction(number, cycle)


# Review case R2-1 with refills at deficit 0: every entry is busy at quantum 192, hdr_ready is high in
# about half the cycles, and cold connections keep arriving.
def arrivals_at_deficit_zero(rules, seed, entries=8, cycles=4000):
    generator = random.Random(seed)
    stimulus = Stimulus()
    grant_all(stimulus, range(entries))
    for conn in range(entries):
        stimulus.write_context(0, conn, "quantum", 192)
    for cycle in range(10, cycles):
        if generator.random() < 0.5:
            stimulus.offer(cycle, Completion(generator.randrange(entries), generator.getrandbits(128)))
        if generator.random() < 0.5:
            stimulus.hold_headers(cycle, cycle)
    arrivals = []
    for number in range(6):
        conn = 100 + number
        cycle = 300 + 400 * number + generator.randrange(100)
        stimulus.offer(cycle - 5, WindowGrant(conn, 100_000))
        stimulus.offer(cycle, C2HDescriptor(conn, number, 0, 64, number, 1))
        arrivals.append((conn, cycle))
    model = EvictionRecord(rules, hot_entries=entries)
    model.out_of_round = []
    return model.run(stimulus, cycles), arrivals


def test_connections_arriving_at_deficit_zero_get_an_entry():
    evicted = []
    evicted_unmended = []
    for seed in range(12):
        model, arrivals = arrivals_at_deficit_zero(DECIDED, seed)
        for conn, cycle in arrivals:
            (header,) = sent_by(model, conn)
            assert header.pick - cycle < 1000
        assert_clean(model, drained=False)
        evicted += model.out_of_round
        evicted_unmended += arrivals_at_deficit_zero(UNMENDED, seed)[0].out_of_round
    assert evicted and all(picked for _, _, picked in evicted)
    assert not all(picked for _, _, picked in evicted_unmended)
