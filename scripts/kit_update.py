#!/usr/bin/env python3
"""Derives the kit update's layer RC, extraction rules and banned cells from the installed kit."""
import argparse
import glob
import gzip
import os
import re
import sys

CAP_SCALE = 1.10
SCALED_METALS = range(1, 8)
VTS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
BANNED_FAMILIES = {"FA": r"FA\w*", "HA": r"HA\w*", "XOR2xp5": "XOR2xp5", "XNOR2xp5": "XNOR2xp5"}
BANNED = re.compile(rf"^({'|'.join(BANNED_FAMILIES.values())})_ASAP7_75t_(L|SL|R)$")


def scaled(text):
    value = float(text) * CAP_SCALE
    return "0" if value == 0 else f"{value:.6g}"


# LAYER RC
# Every M1 to M7 layer gets its capacitance scaled, M1's placeholder of 1e-10 too. The average
# signal and clock figures are scaled by the same factor: they are weighted means over signal
# layers that all lie within M1 to M7, and a mean of values that all grow by 10% grows by 10%
# whatever its weights. Resistance and the via lines stay as they are.
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
VIA_RC = re.compile(r"^\s*set_layer_rc\s+-via\s+V\d+\s+-resistance\s+\S+\s*$")


def update_layer_rc(path, failures):
    out = []
    seen_layers = set()
    seen_wires = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read the layer RC: {error}")
        return []
    for number, line in enumerate(lines, 1):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            metal = int(layer.group(2))
            if metal in SCALED_METALS:
                if metal in seen_layers:
                    failures.append(f"layer RC line {number}: M{metal} is given twice")
                seen_layers.add(metal)
                line = layer.group(1) + scaled(layer.group(3)) + layer.group(4)
        elif wire:
            seen_wires.add(wire.group(2))
            line = wire.group(1) + scaled(wire.group(3)) + wire.group(4)
        elif not (line.strip() == "" or line.lstrip().startswith("#") or VIA_RC.match(line)):
            failures.append(f"layer RC line {number}: cannot read '{line.strip()}'")
        out.append(line)
    for metal in SCALED_METALS:
        if metal not in seen_layers:
            failures.append(f"layer RC: no set_layer_rc line with a capacitance for M{metal}")
    for kind in ("signal", "clock"):
        if kind not in seen_wires:
            failures.append(f"layer RC: no set_wire_rc -{kind} line with a capacitance")
    return out


# EXTRACTION RULES
# The rules hold one pattern per wire layer and neighbourhood: "Metal N OVER a", "UNDER b",
# "OVER a UNDER b" and "DIAGUNDER b", each with rows of spacing, coupling capacitance, fringe
# capacitance and resistance, and "RESOVER" tables of resistance alone, whose first two columns
# are distances. The coupling and fringe columns of every pattern of a metal 1 to 7 wire are
# scaled, whatever the planes above and below it, M8 and M9 included: the capacitance belongs
# to the wire that the pattern measures. Patterns of an M8, M9 or pad wire keep their values,
# even over M7, because the update scales wires on M1 to M7 and only the power grid runs on M8
# and M9. RESOVER tables and the resistance column stay as they are.
PATTERN = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)( \d+)?( UNDER \d+)?$")
DIST = re.compile(r"^DIST count (\d+) width \S+$")
NUMBER = r"[-+]?\d+(\.\d*)?([eE][-+]?\d+)?"
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
HEADER = (
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^LayerCount (\d+)$"),
    re.compile(r"^DensityRate \d+( +\S+)*$"),
    re.compile(r"^DensityModel \d+$"),
    re.compile(r"^WIDTH Table \d+ entries:.*$"),
    re.compile(r"^END DensityModel \d+$"),
)


def update_rules(path, failures):
    out = []
    scaled_rows = {metal: 0 for metal in SCALED_METALS}
    kinds = {metal: set() for metal in SCALED_METALS}
    layer_count = None
    metal = None
    kind = None
    in_table = False
    rows_left = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read the extraction rules: {error}")
        return [], scaled_rows
    for number, line in enumerate(lines, 1):
        text = line.strip()
        pattern = PATTERN.match(text)
        dist = DIST.match(text)
        row = ROW.match(text)
        if in_table:
            if text == "END DIST":
                if rows_left != 0:
                    failures.append(f"rules line {number}: table ends {rows_left} rows short of its count")
                in_table = False
            elif row and rows_left > 0:
                rows_left -= 1
                if metal in SCALED_METALS and kind != "RESOVER":
                    words = text.split()
                    words[1] = scaled(words[1])
                    words[2] = scaled(words[2])
                    line = " ".join(words)
                    scaled_rows[metal] += 1
            else:
                failures.append(f"rules line {number}: cannot read '{text}' in a table")
        elif pattern:
            metal = int(pattern.group(1))
            kind = pattern.group(2)
            if pattern.group(4):
                kind = "OVERUNDER"
            if metal in SCALED_METALS:
                kinds[metal].add(kind)
        elif dist:
            if metal is None:
                failures.append(f"rules line {number}: a table before any pattern")
            in_table = True
            rows_left = int(dist.group(1))
        elif text == "" or any(header.match(text) for header in HEADER):
            count = HEADER[2].match(text)
            if count:
                layer_count = int(count.group(1))
        else:
            failures.append(f"rules line {number}: cannot read '{text}'")
        out.append(line)
    if in_table:
        failures.append("rules: the last table has no END DIST")
    if layer_count is None or layer_count < max(SCALED_METALS):
        failures.append(f"rules: LayerCount {layer_count} does not reach M{max(SCALED_METALS)}")
    for metal in SCALED_METALS:
        missing = {"OVER", "UNDER", "DIAGUNDER", "RESOVER"} - kinds[metal]
        if metal > 1:
            missing |= {"OVERUNDER"} - kinds[metal]
        if metal == max(SCALED_METALS):
            missing.discard("DIAGUNDER")
        if missing:
            failures.append(f"rules: no {', '.join(sorted(missing))} pattern for metal {metal}")
        if scaled_rows[metal] == 0:
            failures.append(f"rules: no capacitance row found for metal {metal}")
    return out, scaled_rows


# BANNED CELLS
# The list is taken from the three Vt's cell LEFs and held against their SS Liberty, so a
# banned cell that one of them lacks, or a family with no cell at all, stops the update.
def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cells.add(match.group(1))
    return cells


def banned_cells(platform, failures):
    banned = []
    for vt, vt_name in VTS.items():
        lef = os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        try:
            macros = re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.MULTILINE)
        except OSError as error:
            failures.append(f"cannot read the cells of {vt_name}: {error}")
            continue
        libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt_name}_SS_nldm_*.lib*")))
        if not libraries:
            failures.append(f"no SS Liberty for {vt_name}")
            continue
        timed = liberty_cells(libraries)
        found = sorted(macro for macro in macros if BANNED.match(macro))
        for family, pattern in BANNED_FAMILIES.items():
            if not any(re.match(rf"^{pattern}_", name) for name in found):
                failures.append(f"no {family} cell in the {vt_name} LEF")
        for name in found:
            if name not in timed:
                failures.append(f"{name} is in the {vt_name} LEF but not in its SS Liberty")
        banned += found
    return banned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit platform's folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    layer_rc = update_layer_rc(os.path.join(args.platform, "setRC.tcl"), failures)
    rules, scaled_rows = update_rules(os.path.join(args.platform, "rcx_patterns.rules"), failures)
    banned = banned_cells(args.platform, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "setRC.tcl"), "w") as out:
        out.write("\n".join(layer_rc) + "\n")
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as out:
        out.write("\n".join(rules) + "\n")
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as out:
        out.write("\n".join(banned) + "\n")
    for metal, rows in scaled_rows.items():
        print(f"metal {metal}: {rows} capacitance rows scaled by {CAP_SCALE}")
    print(f"banned cells {len(banned)}: {' '.join(banned)}")
    print("kit update: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
