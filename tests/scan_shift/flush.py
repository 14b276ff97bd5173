#!/usr/bin/env python3
import argparse
import random
import sys

APB_CHAIN = 16
MARGIN = 128                                     # shifts beyond the longest chain of a clock
WALK = 16


def read_table(path):
    chains = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, length, inverting = (int(field) for field in fields)
            chains[chain] = (length, bool(inverting))
    if sorted(chains) != list(range(APB_CHAIN + 1)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {APB_CHAIN}")
    return chains


def shifts(chains):
    core = max(length for chain, (length, _) in chains.items() if chain != APB_CHAIN) + MARGIN
    return core, chains[APB_CHAIN][0] + MARGIN


# A lone one, a lone zero, then random bits, different in every chain. The first MARGIN + 1
# bits reach scan_out before the shifts end, so the random bits there are compared.
def sequence(chain, count, seed):
    generator = random.Random(seed * 1000 + chain)
    bits = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
    bits += [generator.getrandbits(1) for _ in range(count - len(bits))]
    return bits


def write_patterns(args):
    chains = read_table(args.table)
    core, apb = shifts(chains)
    inputs = {chain: sequence(chain, core if chain != APB_CHAIN else apb, args.seed) for chain in chains}
    with open(args.out, "w") as patterns:
        patterns.write(f"{core} {apb}\n")
        for shift in range(max(core, apb)):
            word = "".join(str(inputs[chain][shift]) if shift < len(inputs[chain]) else "0"
                           for chain in reversed(range(APB_CHAIN + 1)))
            patterns.write(word + "\n")
    print(f"patterns: {core} shifts on clk, {apb} on pclk, seed {args.seed}")
    return 0


def compare(args):
    chains = read_table(args.table)
    core, apb = shifts(chains)
    recorded = {"clk": [], "pclk": []}
    with open(args.outputs) as outputs:
        for number, line in enumerate(outputs, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in recorded or len(fields[1]) != APB_CHAIN + 1:
                raise ValueError(f"{args.outputs}:{number}: cannot read '{line.rstrip()}'")
            recorded[fields[0]].append(fields[1])
    if len(recorded["clk"]) != core or len(recorded["pclk"]) != apb:
        raise ValueError(f"{args.outputs}: {len(recorded['clk'])} clk and {len(recorded['pclk'])} pclk "
                         f"shifts recorded, expected {core} and {apb}")

    failed = False
    print(f"{'chain':<7}{'length':>7}  {'polarity':<11}{'clock':<6}{'shifts':>7}{'compared':>10}  result")
    for chain, (length, inverting) in sorted(chains.items()):
        clock = "pclk" if chain == APB_CHAIN else "clk"
        words = recorded[clock]
        bits = sequence(chain, len(words), args.seed)
        # After shift t the last flop holds the bit that went in at shift t - length + 1.
        differ = unknown = 0
        first = None
        for shift in range(length - 1, len(words)):
            seen = words[shift][APB_CHAIN - chain]
            expected = str(bits[shift - length + 1] ^ inverting)
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                differ += 1
            else:
                continue
            if first is None:
                first = shift
        compared = len(words) - length + 1
        result = "pass" if differ == 0 and unknown == 0 else "FAIL"
        print(f"{chain:<7}{length:>7}  {'inverting' if inverting else 'same':<11}{clock:<6}"
              f"{len(words):>7}{compared:>10}  {result}")
        if result == "FAIL":
            failed = True
            print(f"FAIL chain {chain}: {differ} of {compared} bits differ and {unknown} unknown, "
                  f"first at shift {first}")
    print("check: scan flush " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan flush patterns and their comparison.")
    commands = parser.add_subparsers(dest="command", required=True)
    patterns = commands.add_parser("patterns")
    patterns.add_argument("--table", required=True)
    patterns.add_argument("--seed", type=int, default=1)
    patterns.add_argument("--out", required=True)
    outputs = commands.add_parser("compare")
    outputs.add_argument("--table", required=True)
    outputs.add_argument("--seed", type=int, default=1)
    outputs.add_argument("outputs")
    args = parser.parse_args()
    try:
        return write_patterns(args) if args.command == "patterns" else compare(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("check: scan flush FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
