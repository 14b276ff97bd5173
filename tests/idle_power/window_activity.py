#!/usr/bin/env python3
import argparse
import re
import sys


class ActivityError(Exception):
    pass


# NETLIST
def read_netlist_pins(path):
    text = open(path).read()
    pins_of_instance = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        cell, instance, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(", body)
        if not pins:
            continue
        pins_of_instance[instance.lstrip("\\")] = set(pins)
    if not pins_of_instance:
        raise ActivityError(f"no cell instances found in {path}")
    return pins_of_instance


# DUMP HEADER
def read_header(stream, scope, pins_of_instance):
    path = []
    signal_of_scalar = {}
    signals_of_vector = {}
    signal_of_bit = {}
    signal_of_pin = {}
    depth = len(scope)
    for raw in stream:
        line = raw.decode()
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            break
        if words[0] == "$scope":
            path.append(words[2])
            continue
        if words[0] == "$upscope":
            path.pop()
            continue
        if words[0] != "$var" or len(path) != depth + 1 or path[:depth] != scope:
            continue
        instance = path[depth]
        width = int(words[2])
        code = words[3]
        name = words[4]
        if name not in pins_of_instance.get(instance, ()):
            continue
        if width == 1:
            bits = [(instance, name)]
        else:
            found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
            if not found:
                raise ActivityError(f"unparsed vector in the dump header: {line.strip()}")
            high, low = int(found.group(1)), int(found.group(2))
            step = -1 if high >= low else 1
            bits = [(instance, f"{name}[{bit}]") for bit in range(high, low + step, step)]
        indices = []
        for position, pin in enumerate(bits):
            if pin in signal_of_pin:
                raise ActivityError(f"pin {pin[0]}/{pin[1]} appears twice in the dump")
            # Pins on one net share a code, so they share one signal.
            bit = (code, position)
            if bit not in signal_of_bit:
                signal_of_bit[bit] = len(signal_of_bit)
            signal_of_pin[pin] = signal_of_bit[bit]
            indices.append(signal_of_bit[bit])
        if width == 1:
            signal_of_scalar[code.encode()] = indices[0]
        else:
            signals_of_vector[code.encode()] = indices
    if not signal_of_pin:
        raise ActivityError(f"no cell pins under scope {'.'.join(scope)} in the dump")
    return signal_of_scalar, signals_of_vector, len(signal_of_bit), signal_of_pin


# VALUE CHANGES
def count_changes(stream, signal_of_scalar, signals_of_vector, signal_count, boundaries):
    value = bytearray(b"0" * signal_count)
    before = bytearray(b"0" * signal_count)   # value at the end of the previous time step
    changed_at = [0] * signal_count
    toggles = [0] * signal_count
    high = [0] * signal_count
    unknown = 0
    snapshots = {}
    # A boundary is taken when the first later time step arrives, so a change on a window's start
    # time belongs to the time before the window.
    pending = sorted(set(boundaries))
    now = 0
    last_time = None
    one = ord("1")

    def snapshot(at):
        snapshots[at] = (
            list(toggles),
            [high[i] + (at - changed_at[i] if value[i] == one else 0) for i in range(signal_count)],
        )

    def change(index, new):
        nonlocal unknown
        if changed_at[index] != now:
            if value[index] == one:
                high[index] += now - changed_at[index]
            changed_at[index] = now
            before[index] = value[index]
        old = value[index]
        if new == old:
            return
        toggles[index] += (new != before[index]) - (old != before[index])
        value[index] = new
        if new not in b"01":
            unknown += 1

    get_scalar = signal_of_scalar.get
    for line in stream:
        first = line[0]
        if first == 35:  # '#'
            now = int(line[1:])
            last_time = now
            while pending and now > pending[0]:
                snapshot(pending.pop(0))
            if not pending:
                break
            continue
        if first == 48 or first == 49:  # 0 1
            index = get_scalar(line[1:-1])
            if index is None:
                continue
            # Scalar changes are inlined: they are nearly every line of the dump.
            if changed_at[index] != now:
                if value[index] == one:
                    high[index] += now - changed_at[index]
                changed_at[index] = now
                before[index] = value[index]
            old = value[index]
            if first != old:
                settled = before[index]
                toggles[index] += (first != settled) - (old != settled)
                value[index] = first
        elif first == 98 or first == 66:  # b
            text, code = line[1:].split()
            indices = signals_of_vector.get(code)
            if indices is None:
                continue
            text = text.lower()
            if len(text) < len(indices):
                pad = b"x" if text[:1] in (b"x", b"z") else b"0"
                text = pad * (len(indices) - len(text)) + text
            for position, index in enumerate(indices):
                change(index, text[position])
        elif first in (120, 122, 88, 90):  # x z
            index = get_scalar(line[1:].rstrip())
            if index is not None:
                change(index, first | 0x20)
    if pending:
        if last_time is None or pending[0] > last_time:
            raise ActivityError(f"the dump ends at {last_time} ps, before the window boundary {pending[0]} ps")
        for at in list(pending):
            snapshot(at)
    return snapshots, unknown


# SAIF
# The reader takes instance names as they stand, without escapes, so a name must be one SAIF
# identifier as it is.
SAIF_IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*")


def saif_name(name):
    if not SAIF_IDENTIFIER.fullmatch(name):
        raise ActivityError(f"name {name} is not a SAIF identifier")
    return name


def write_saif(path, scope_name, signal_of_pin, start, end, snapshots):
    toggles_start, high_start = snapshots[start]
    toggles_end, high_end = snapshots[end]
    duration = end - start
    by_instance = {}
    for (instance, pin), index in signal_of_pin.items():
        by_instance.setdefault(instance, []).append((pin, index))
    total_toggles = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {scope_name}\n")
        for instance in sorted(by_instance):
            out.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n")
            for pin, index in sorted(by_instance[instance]):
                count = toggles_end[index] - toggles_start[index]
                high = high_end[index] - high_start[index]
                total_toggles += count
                out.write(f"      ({saif_name(pin)} (T0 {duration - high}) (T1 {high}) (TC {count}))\n")
            out.write("    )\n  )\n")
        out.write(")\n)\n")
    return total_toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the netlist's instance in the dump")
    parser.add_argument("--window", action="append", required=True, metavar="NAME:START_NS:END_NS")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        windows = []
        for text in args.window:
            name, start, end = text.split(":")
            start_ps, end_ps = round(float(start) * 1000), round(float(end) * 1000)
            if end_ps <= start_ps:
                raise ActivityError(f"window {name} ends at {end} ns, not after its start at {start} ns")
            windows.append((name, start_ps, end_ps))

        pins_of_instance = read_netlist_pins(args.netlist)
        with open(args.vcd, "rb") as stream:
            header = read_header(stream, args.scope.split("."), pins_of_instance)
            signal_of_scalar, signals_of_vector, signal_count, signal_of_pin = header
            boundaries = [t for _, start, end in windows for t in (start, end)]
            snapshots, unknown = count_changes(stream, signal_of_scalar, signals_of_vector, signal_count, boundaries)

        dumped = {}
        for instance, pin in signal_of_pin:
            dumped.setdefault(instance, set()).add(pin.split("[")[0])
        missing = sorted((instance, pin) for instance, pins in pins_of_instance.items()
                         for pin in pins - dumped.get(instance, set()))
        print(f"pins {len(signal_of_pin)} on {signal_count} signals, "
              f"instances {len(dumped)} of {len(pins_of_instance)}")
        if missing:
            raise ActivityError(f"{len(missing)} connected pins are missing from the dump, "
                                f"such as {missing[0][0]}/{missing[0][1]}")
        if unknown:
            print(f"note: {unknown} changes to X or Z in the dump")
        for name, start, end in windows:
            toggles = write_saif(f"{args.out_dir}/{name}.saif", args.scope.split(".")[-1],
                                 signal_of_pin, start, end, snapshots)
            print(f"window {name} {start / 1000:.3f} to {end / 1000:.3f} ns: {toggles} pin toggles")
            if toggles == 0:
                raise ActivityError(f"no activity in window {name}")
    except ActivityError as error:
        print(f"FAIL activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
