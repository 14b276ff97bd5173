#!/usr/bin/env python3
"""Counts the logic cells of layout DEFs by the step that put them in, from their names."""

import argparse
import re
import sys

# Name prefixes that the layout steps give new cells. Synthesized cells keep their hierarchical
# names (u_...) or the synthesis's own (_123_).
ORIGINS = [
    ("tree", re.compile(r"^clkbuf_")),
    ("ports", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("slew and capacitance", re.compile(r"^(load_slew|wire)\d+$")),
    ("setup", re.compile(r"^(rebuffer|remap|split|clone)\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("synthesis", re.compile(r"^(u_|_\d+_|\\)")),
]
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "fakeram")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(path):
    counts = {name: 0 for name, _ in ORIGINS}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            name, master = match.groups()
            if master.startswith(SKIPPED):
                continue
            for origin, pattern in ORIGINS:
                if pattern.match(name):
                    counts[origin] += 1
                    break
            else:
                raise ValueError(f"{path}: no origin for cell {name} ({master})")
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage_defs", nargs="+", help="STAGE=DEF pairs, in flow order")
    parser.add_argument("--synthesized", type=int, required=True, help="cells of the synthesized netlist")
    args = parser.parse_args()

    stages = []
    for pair in args.stage_defs:
        stage, _, path = pair.partition("=")
        try:
            stages.append((stage, count(path)))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1

    origins = [name for name, _ in ORIGINS]
    print(f"{'origin':<22}" + "".join(f"{stage:>10}" for stage, _ in stages))
    for origin in origins:
        print(f"{origin:<22}" + "".join(f"{counts[origin]:>10}" for _, counts in stages))
    print(f"{'total':<22}" + "".join(f"{sum(counts.values()):>10}" for _, counts in stages))
    added = [sum(counts.values()) - args.synthesized for _, counts in stages]
    print(f"{'over synthesis':<22}" + "".join(f"{value:>+10}" for value in added))
    return 0


if __name__ == "__main__":
    sys.exit(main())
