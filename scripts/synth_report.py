#!/usr/bin/env python3
"""Counts a flat gate netlist by unit, cell kind and threshold voltage."""
import argparse
import collections
import csv
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
WATCHED = ("FAx1", "HAxp5", "XOR2xp5", "XNOR2xp5")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                       + sorted(glob.glob(os.path.join(args.lef_dir, "fakeram*.lef"))))

    cells = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    watched = collections.Counter()
    threshold = collections.Counter()
    macros = collections.Counter()
    unknown = set()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master not in sizes:
                unknown.add(master)
                continue
            if master.startswith("fakeram"):
                macros[unit] += 1
                area["macros"] += sizes[master]
                continue
            base, _, vt = master.rpartition("_ASAP7_75t_")
            cells[unit] += 1
            area[unit] += sizes[master]
            threshold[vt] += 1
            if FLOP.match(base):
                flops[unit] += 1
            if base in WATCHED:
                watched[base] += 1

    if unknown:
        sys.exit(f"cells with no size in the LEF: {' '.join(sorted(unknown))}")
    if not cells:
        sys.exit(f"no cell found in {args.netlist}")

    total = sum(cells.values())
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["unit", "cells", "flops", "area_um2", "macros"])
        for unit in sorted(cells, key=lambda u: -cells[u]):
            writer.writerow([unit, cells[unit], flops[unit], f"{area[unit]:.1f}", macros[unit]])
        writer.writerow(["total", total, sum(flops.values()), f"{sum(area[u] for u in cells):.1f}",
                         sum(macros.values())])

    lines = [f"cells {total}",
             f"flops {sum(flops.values())}",
             f"cell_area_um2 {sum(area[u] for u in cells):.1f}",
             f"macros {sum(macros.values())}",
             f"macro_area_um2 {area['macros']:.1f}"]
    for base in WATCHED:
        lines.append(f"{base} {watched[base]}")
    lines.append(f"eco_watched_total {sum(watched.values())}")
    for vt in ("L", "SL", "R"):
        lines.append(f"vt_{vt} {threshold[vt]} {100.0 * threshold[vt] / total:.1f}%")
    lines.append("")
    lines.append(f"{'unit':<24}{'cells':>9}{'flops':>8}{'area_um2':>11}{'macros':>7}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        lines.append(f"{unit:<24}{cells[unit]:>9}{flops[unit]:>8}{area[unit]:>11.1f}{macros[unit]:>7}")
    with open(args.text, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
