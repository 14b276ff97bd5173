#!/usr/bin/env python3
"""Counts the standard cells that an ECO added, removed, resized or moved against its budget."""
import argparse
import csv
import re
import sys

# What is counted
# Logic cells count, tie cells and clock buffers included: each carries a net of the signed-off
# netlist. Fillers and decaps are not counted, because they carry no logic and the ECO takes
# them out and fills the rows again, which renames and moves most of them. Taps are not counted
# either, since the ECO must never touch them: a tap added, removed or moved fails on its own,
# as does a moved or changed macro.
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+WEIGHT\s+\d+)?"
    r"\s+\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    r"(?:\s+\+\s+HALO\s+[-\d\s]+)?\s*;$")


def read_def(path, failures):
    units = None
    cells = {}
    declared = None
    statements = 0
    statement = ""
    section = False
    try:
        with open(path) as def_file:
            for number, line in enumerate(def_file, 1):
                text = line.strip()
                if not section:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        units = int(text.split()[3])
                    elif text.startswith("COMPONENTS"):
                        declared = int(text.split()[1])
                        section = True
                    continue
                if text.startswith("END COMPONENTS"):
                    break
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                statements += 1
                match = COMPONENT.match(statement)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
                else:
                    failures.append(f"{path} line {number}: cannot read '{statement[:80]}'")
                statement = ""
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return units, cells
    if units is None or declared is None:
        failures.append(f"{path}: no UNITS or COMPONENTS section")
    elif declared != statements:
        failures.append(f"{path}: {declared} components declared, {statements} found")
    return units, cells


def kind(master):
    if not STANDARD.search(master):
        return "macro"
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen_def")
    parser.add_argument("eco_def")
    parser.add_argument("--csv", help="writes each counted change")
    parser.add_argument("--budget-pct", type=float, default=10.0,
                        help="the share of the frozen logic cells that may change")
    args = parser.parse_args()

    failures = []
    units, frozen = read_def(args.frozen_def, failures)
    eco_units, eco = read_def(args.eco_def, failures)
    if units and eco_units and units != eco_units:
        failures.append(f"the DEFs have {units} and {eco_units} units a micron")
    if not frozen or not eco or not units:
        for failure in failures:
            print(f"FAIL {failure}")
        print("FAIL nothing to count")
        return 1

    changes = []
    for name in sorted(set(frozen) | set(eco)):
        before = frozen.get(name)
        after = eco.get(name)
        classes = {kind(cell[0]) for cell in (before, after) if cell}
        if classes == {"fill"}:
            continue
        if before and after and before == after:
            continue
        if "tap" in classes or "macro" in classes:
            failures.append(f"{'tap' if 'tap' in classes else 'macro'} {name} changed: {before} to {after}")
            continue
        if before is None:
            change = "added"
        elif after is None:
            change = "removed"
        elif before[0] != after[0]:
            change = "resized"
        else:
            change = "moved"
        moved = None
        if before and after:
            moved = (abs(after[1] - before[1]) + abs(after[2] - before[2])) / units
        changes.append((name, change, before, after, moved))

    counted = sum(1 for cell in frozen.values() if kind(cell[0]) == "logic")
    not_counted = {key: sum(1 for cell in frozen.values() if kind(cell[0]) == key) for key in ("fill", "tap", "macro")}
    limit = int(args.budget_pct * counted / 100.0)
    by_kind = {change: sum(1 for item in changes if item[1] == change) for change in ("added", "removed", "resized", "moved")}
    print(f"frozen {len(frozen)} instances: {counted} logic cells counted, not counted {not_counted['fill']} "
          f"fillers and decaps, {not_counted['tap']} taps, {not_counted['macro']} macros")
    print("changes " + ", ".join(f"{change} {count}" for change, count in by_kind.items()))
    print(f"changed {len(changes)} of {counted} logic cells ({100.0 * len(changes) / max(counted, 1):.2f}%), "
          f"limit {limit} ({args.budget_pct:g}%)")
    if len(changes) > limit:
        failures.append(f"{len(changes)} changed logic cells, over the limit of {limit}")

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "change", "master_before", "master_after", "x_before_um", "y_before_um",
                             "x_after_um", "y_after_um", "orient_before", "orient_after", "moved_um"])
            for name, change, before, after, moved in changes:
                row = [name, change, before[0] if before else "", after[0] if after else ""]
                row += [f"{before[1] / units:.3f}", f"{before[2] / units:.3f}"] if before else ["", ""]
                row += [f"{after[1] / units:.3f}", f"{after[2] / units:.3f}"] if after else ["", ""]
                row += [before[3] if before else "", after[3] if after else ""]
                row.append(f"{moved:.3f}" if moved is not None else "")
                writer.writerow(row)

    for failure in failures:
        print(f"FAIL {failure}")
    print("check: eco budget " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
