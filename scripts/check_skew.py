#!/usr/bin/env python3
"""Holds the core clock skew of clk, from the latency files of scripts/clock_latency.tcl."""

import argparse
import sys

LIMIT_PS = 60.0


def read_latencies(path):
    corner = None
    pins = []
    with open(path) as latency_file:
        for number, line in enumerate(latency_file, 1):
            line = line.rstrip("\n")
            if line.startswith("# corner "):
                corner = line.split()[2]
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            name, early, late = fields
            pins.append((name, float(early), float(late)))
    if corner is None:
        raise ValueError(f"{path}: no corner line")
    if not pins:
        raise ValueError(f"{path}: no register clock pins")
    return corner, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("latency_files", nargs="+")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners that must all be present")
    args = parser.parse_args()

    failed = False
    seen = set()
    print(f"{'corner':<8}{'registers':>10}{'earliest':>10}{'latest':>10}{'skew':>8}  limit {LIMIT_PS:.0f} ps")
    for path in args.latency_files:
        try:
            corner, pins = read_latencies(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        seen.add(corner)
        # The latest late arrival less the earliest early arrival over every register, derates
        # included and with no credit for the common path, as the core skew target is measured.
        earliest = min(pins, key=lambda pin: pin[1])
        latest = max(pins, key=lambda pin: pin[2])
        skew = latest[2] - earliest[1]
        print(f"{corner:<8}{len(pins):>10}{earliest[1]:>10.1f}{latest[2]:>10.1f}{skew:>8.1f}")
        print(f"    earliest {earliest[0]}")
        print(f"    latest   {latest[0]}")
        if skew > LIMIT_PS:
            print(f"FAIL skew at {corner} is {skew:.1f} ps, over {LIMIT_PS:.0f} ps")
            failed = True
    for corner in args.corners.split(","):
        if corner not in seen:
            print(f"FAIL no latencies for corner {corner}")
            failed = True
    print("check: skew " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
