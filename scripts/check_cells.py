#!/usr/bin/env python3
"""Holds the cells of a placed or routed DEF to the Vt mix, the kit update's banned cells and the utilization ceiling."""
import argparse
import glob
import os
import re
import sys

SLVT_SHARE_MAX = 0.25
PLACED_UTILIZATION_MAX = 0.75
BANNED = re.compile(r"^(FA\w*|HA\w*|XOR2xp5|XNOR2xp5)_ASAP7_75t_(R|L|SL)$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Physical cells carry no logic, so they count neither for the Vt mix nor for utilization.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def lef_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    units = None
    components = []
    rows = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif words[0] == "ROW":
                match = ROW.match(line)
                if not match:
                    raise ValueError(f"{path}: cannot read row '{line.strip()}'")
                rows.append(tuple(int(value) for value in match.groups()))
            elif section == "components" and words[0] == "-":
                match = COMPONENT.match(line)
                components.append((match.group(1), match.group(2)))
    if units is None or not components or not rows:
        raise ValueError(f"{path}: no units, components or rows")
    return units, components, rows


def core_area_um2(units, rows):
    # The core is the box around the rows, which are one site high and reach every core edge.
    ys = sorted({y for _, y, _, _, _, _ in rows})
    if len(ys) < 2:
        raise ValueError("fewer than two row heights")
    row_height = min(upper - lower for lower, upper in zip(ys, ys[1:]))
    left = min(x for x, _, _, _, _, _ in rows)
    right = max(x + count * step for x, _, count, _, step, _ in rows)
    return (right - left) * (ys[-1] + row_height - ys[0]) / units / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--check", choices=["vt", "banned", "utilization"], action="append", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef_dir)
        units, components, rows = read_def(args.def_file)
        core = core_area_um2(units, rows)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    logic = []
    macros = []
    unknown = []
    for name, master in components:
        if master not in sizes:
            unknown.append(master)
        elif VT.search(master):
            if not PHYSICAL.match(master):
                logic.append((name, master))
        else:
            macros.append((name, master))
    if unknown:
        print(f"FAIL {len(unknown)} instances of masters that no LEF defines, such as {unknown[0]}")
        return 1
    print(f"instances {len(components)}, logic cells {len(logic)}, macros {len(macros)}")

    if "vt" in args.check:
        counts = {"R": 0, "L": 0, "SL": 0}
        for _, master in logic:
            counts[VT.search(master).group(1)] += 1
        for vt, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
            print(f"vt {label} {counts[vt]} {100.0 * counts[vt] / len(logic):.1f}%")
        share = counts["SL"] / len(logic)
        if share > SLVT_SHARE_MAX:
            print(f"FAIL SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE_MAX:.0f}%")
            failed = True

    if "banned" in args.check:
        banned = [(name, master) for name, master in logic if BANNED.match(master)]
        print(f"banned {len(banned)}")
        for name, master in banned[:20]:
            print(f"    {master} {name}")
        if banned:
            print(f"FAIL {len(banned)} instances of FA, HA, XOR2xp5 or XNOR2xp5")
            failed = True

    if "utilization" in args.check:
        taps = [master for _, master in components if master.startswith("TAPCELL")]
        area = sum(sizes[master] for _, master in logic + macros) + sum(sizes[master] for master in taps)
        utilization = area / core
        print(f"core {core:.1f} um2, cells, taps and macros {area:.1f} um2, utilization {100 * utilization:.1f}%")
        if utilization > PLACED_UTILIZATION_MAX:
            print(f"FAIL utilization {100 * utilization:.1f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")
            failed = True

    print(f"check: {','.join(args.check)} " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
