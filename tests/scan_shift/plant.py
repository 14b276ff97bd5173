#!/usr/bin/env python3
import argparse
import re
import sys

BYPASS_CHAIN = 5
DISABLE_CHAIN = 9


def read_order(path):
    chains = {}
    with open(path) as order:
        for line in order:
            chain, position, flop = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append(flop)
    return chains


def statement_span(text, name):
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(";", match.end())


def connection(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise ValueError(f"{name} has no {pin} connection")
    return match.group(1)


def reconnect(text, name, pin, expression):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({expression})", text[start:end])
    if count != 1:
        raise ValueError(f"{name}: {count} {pin} connections")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes netlist copies with one scan fault each.")
    parser.add_argument("netlist")
    parser.add_argument("--order", required=True, help="flop order of the good netlist")
    parser.add_argument("--out", required=True, help="folder for bypass.v and disable.v")
    args = parser.parse_args()

    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    chains = read_order(args.order)

    # BYPASS
    # The flop after the middle of the chain takes its scan input from the net ahead of the
    # middle flop, which drops that flop from every chain.
    flops = chains[BYPASS_CHAIN]
    middle = len(flops) // 2
    bypass = reconnect(text, flops[middle + 1], "SI", connection(text, flops[middle], "SI"))
    with open(f"{args.out}/bypass.v", "w") as bad:
        bad.write(bypass)
    with open(f"{args.out}/bypass.expected", "w") as expected:
        expected.write(f"FAIL scan flop {flops[middle]} is on no chain\n")
    print(f"bypass: chain {BYPASS_CHAIN}, flop {middle} of {len(flops)} ({flops[middle]}) bypassed")

    # DISABLE
    # The middle flop's scan enable is tied low, so it captures its functional input while the
    # chain shifts. The structure is unchanged, and only the simulation can see it.
    flops = chains[DISABLE_CHAIN]
    middle = len(flops) // 2
    disable = reconnect(text, flops[middle], "SE", "1'b0")
    with open(f"{args.out}/disable.v", "w") as bad:
        bad.write(disable)
    with open(f"{args.out}/disable.expected", "w") as expected:
        expected.write(f"FAIL chain {DISABLE_CHAIN}\n")
    print(f"disable: chain {DISABLE_CHAIN}, flop {middle} of {len(flops)} ({flops[middle]}) scan enable tied low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot plant the faults: {error}")
        sys.exit(1)
