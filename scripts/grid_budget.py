import argparse
import collections
import math
import os
import re
import sys

VOLTS = 0.7
LIMIT = 0.03
# The specification's IR power figures, which sign-off adds to each macro's power reading
SPEC_MACRO_WATTS = {"fakeram_256x128": 5e-3, "fakeram_256x64": 3e-3, "fakeram7_256x32": 2e-3}
WIRE_LAYERS = ["M1", "M2", "M4", "M5", "M6", "M7", "M8", "M9"]
CUT_LAYERS = ["V2", "V3", "V4", "V5", "V6", "V7", "V8"]
# Grid vias of each element, by the name the grid DEF gives them
ELEMENT_VIAS = {
    "rail_v2": ("V2", "VIA23_1_3"),
    "rail_v3": ("V3", "VIA34_1_2"),
    "rail_v4": ("V4", "VIA45_1_2"),
    "stack_v5": ("V5", "VIA56_4_1"),
    "stack_v6": ("V6", "via6_7_120_1600_4_1"),
    "stack_v7": ("V7", "via7_8_120_1600_4_1"),
    "mesh_v8": ("V8", "via8_9_1600_1600"),
    "pin_v4": ("V4", "VIA45_1_2"),
    "m6_v5": ("V5", "via5_6_120_288_1_2"),
}


class Missing(Exception):
    pass


def need(table, key, where):
    if key not in table:
        raise Missing(f"{key} not found in {where}")
    return table[key]


# KIT AND RC FIGURES

def read_lef(path):
    widths, sheets, cuts, sizes = {}, {}, {}, {}
    layer = macro = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheets[layer] = float(words[2])
        elif layer and words[0] == "RESISTANCE":
            cuts[layer] = float(words[1])
        elif words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return widths, sheets, cuts, sizes


def read_rc(paths, widths, sheets, cuts):
    # set_layer_rc figures are kOhm per um of a minimum-width wire and kOhm per cut
    sheets, cuts, source = dict(sheets), dict(cuts), {}
    for path in paths:
        for line in open(path):
            found = re.search(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if not found:
                continue
            kind, layer, kohm = found.group(1), found.group(2), float(found.group(3))
            if kind == "layer":
                sheets[layer] = kohm * 1e3 * need(widths, layer, "the LEF's widths")
            else:
                cuts[layer] = kohm * 1e3
            source[layer] = os.path.basename(path)
    return sheets, cuts, source


# GRID

def read_grid_script(path):
    stripes = collections.defaultdict(dict)
    for line in open(path):
        if not line.startswith("add_pdn_stripe"):
            continue
        options = dict(re.findall(r"-(\w+)\s+([^\s-][^\s]*)", line))
        stripes[options["grid"]][options["layer"]] = (float(options["width"]), float(options["pitch"]))
    return stripes


def read_grid_def(path):
    vias, straps, macros = {}, collections.defaultdict(list), []
    section, net = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "SPECIALNETS":
                break
            section = None
        elif section == "VIAS" and words[0] == "-":
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", line)
            cut_rects = re.findall(r"RECT (V\d) ", line)
            vias[words[1]] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else max(1, len(cut_rects))
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in SPEC_MACRO_WATTS:
            at = words.index("(")
            macros.append((words[1], words[2], float(words[at + 1]) / 1e3, float(words[at + 2]) / 1e3))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            shape = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if shape and shape.group(1) in ("M5", "M8"):
                x0, y0 = int(shape.group(3)) / 1e3, int(shape.group(4)) / 1e3
                x1 = x0 if shape.group(5) == "*" else int(shape.group(5)) / 1e3
                y1 = y0 if shape.group(6) == "*" else int(shape.group(6)) / 1e3
                straps[(net, shape.group(1), int(shape.group(2)))].append((x0, y0, x1, y1))
    return vias, straps, macros


def via_cuts(vias, prefix):
    matches = [count for name, count in vias.items() if name.startswith(prefix)]
    if not matches:
        raise Missing(f"no via {prefix}* in the grid DEF")
    return min(matches)


# POWER AND PLACEMENT

def read_power(path):
    watts, masters = {}, {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "total_w" not in header:
            raise Missing(f"total_w column not found in {path}")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            watts[fields[0]], masters[fields[0]] = float(fields[column]), fields[1]
    return watts, masters


def read_placement(path):
    where = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            found = re.search(r"- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                where[found.group(1).replace("\\", "")] = (int(found.group(2)) / 1e3, int(found.group(3)) / 1e3)
    if not where:
        raise Missing(f"no placed components in {path}")
    return where


# ESTIMATES

def cell_path(density, r, pitch):
    # Drops of one net from an M9 pin to the middle of an M5 span, at a uniform current density
    m5_span, m5_pitch, rail_pitch, m9_pitch = pitch["M8"], pitch["M5"], pitch["M1"], pitch["M9"]
    rows = []
    segment = density * m9_pitch * m5_span
    rows.append(("M8-M9 via", segment, segment * r["mesh_v8"]))
    rows.append(("M8 strap", segment, segment * r["M8"] * m9_pitch / 8))
    stack = density * m5_pitch * m5_span
    rows.append(("M5-M8 stack", stack, stack * r["stack"]))
    rows.append(("M5 strap", stack, stack * r["M5"] * m5_span / 8))
    tap = density * m5_pitch * rail_pitch
    rows.append(("M2-M5 stack", tap, tap * r["rail_stack"]))
    rows.append(("M1 and M2 rail", tap, tap * r["rail"] * m5_pitch / 8))
    return rows


def macro_path(current, m5_straps, m8_straps, r, pitch):
    # The reading joins each macro's supply pins into one node, so the macro's current
    # divides over its stacks and the drop inside the macro is the stack's foot.
    per_strap = current / m8_straps
    stack = current / (m5_straps * m8_straps)
    return [
        ("M8-M9 via", per_strap, per_strap * r["mesh_v8"]),
        ("M8 strap", per_strap, per_strap * r["M8"] * pitch["M9"] / 4),
        ("M5-M8 stack", stack, stack * r["stack"]),
        ("M4-M5 via to pins", stack / 3, stack / 3 * r["pin_v4"]),
    ]


def wall_gaps(macros, sizes):
    # Pairs of equal macros at one x, one on each edge, and the gap between them. Gaps of
    # neighbouring pairs that nearly touch form one gap.
    gaps = []
    for name, master, x, y in sorted(macros, key=lambda macro: macro[2]):
        width, height = sizes[master]
        for other, other_master, other_x, other_y in macros:
            if other_master != master or abs(other_x - x) > 1e-3 or other_y <= y + height:
                continue
            box = [x, y + height, x + width, other_y]
            last = gaps[-1] if gaps else None
            if last and abs(last[2] - box[1]) < 1e-3 and abs(last[4] - box[3]) < 1e-3 and box[0] - last[3] < 2.0:
                last[0], last[3] = f"{last[0]}, {name.split('.')[-2]}", box[2]
            else:
                gaps.append([name.split(".")[-2], *box])
    return gaps


def gap_path(current, box, m6_pitch_feeds, r, pitch):
    # Rows in a wall gap with no M8 strap of the net, fed along the M6 strap from the wall's ends
    x0, y0, x1, y1 = box
    stubs = max(1, int((x1 - x0) / pitch["M5"]))
    rails = max(1, int((y1 - y0) / pitch["M1"]))
    tap = current / (stubs * rails)
    return [
        ("M6 strap", current / m6_pitch_feeds, current * r["M6"] * (x1 - x0) / 8),
        ("M5-M6 via", current / stubs, current / stubs * r["m6_v5"]),
        ("M2-M5 stack", tap, tap * r["rail_stack"]),
        ("M1 and M2 rail", tap, tap * r["rail"] * pitch["M5"] / 8),
    ]


def densest_window(watts, masters, where, size, step):
    bins = collections.defaultdict(float)
    for name, power in watts.items():
        if masters[name] in SPEC_MACRO_WATTS or name not in where:
            continue
        x, y = where[name]
        bins[(int(x // step), int(y // step))] += power
    span = int(round(size / step))
    best, best_at = 0.0, None
    for (i, j) in list(bins):
        for di in range(span):
            for dj in range(span):
                corner = (i - di, j - dj)
                total = sum(bins.get((corner[0] + a, corner[1] + b), 0.0) for a in range(span) for b in range(span))
                if total > best:
                    best, best_at = total, (corner[0] * step, corner[1] * step)
    return best / (size * size) / VOLTS, best_at


# TABLE FOR THE SPECIFICATION

def print_rst(elements, cell_rows, macro_rows):
    cells, macro = {row[0]: row for row in cell_rows}, {row[0]: row for row in macro_rows}
    header = ["element", "width (um)", "pitch (um)", "cuts", "resistance", "densest cells (mA)",
              "drop (mV)", "worst macro (mA)", "drop (mV)"]
    print(".. list-table::\n   :header-rows: 1\n")
    for number, cell in enumerate(header):
        print(f"   {'*' if number == 0 else ' '} - {cell}")
    for name, w, p, c, ohms, unit in elements:
        fields = [name, str(w), str(p), str(c), f"{ohms:.3g} {unit}"]
        for table in (cells, macro):
            row = table.get(name)
            fields += [f"{row[1] * 1e3:.3g}", f"{row[2] * 1e3:.2f}"] if row else ["", ""]
        for number, cell in enumerate(fields):
            print(f"   {'*' if number == 0 else ' '} - {cell}".rstrip())
    totals = ["total", "", "", "", "", "", f"{sum(r[2] for r in cell_rows) * 1e3:.2f}", "",
              f"{sum(r[2] for r in macro_rows) * 1e3:.2f}"]
    for number, cell in enumerate(totals):
        print(f"   {'*' if number == 0 else ' '} - {cell}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--rc", nargs="+", required=True)
    parser.add_argument("--sheet", action="append", default=[], metavar="LAYER=OHMS")
    parser.add_argument("--grid", required=True)
    parser.add_argument("--grid-def", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--rst", action="store_true", help="print the element table as a list-table")
    args = parser.parse_args()

    try:
        widths, sheets, cuts, _ = read_lef(args.lef)
        sizes = {}
        for path in args.macro_lef:
            sizes.update(read_lef(path)[3])
        for layer in WIRE_LAYERS:
            need(widths, layer, args.lef)
        sheets, cuts, source = read_rc(args.rc, widths, sheets, cuts)
        for override in args.sheet:
            layer, ohms = override.split("=")
            sheets[layer], source[layer] = float(ohms), "--sheet"
        for layer in WIRE_LAYERS:
            need(sheets, layer, "the LEF or the RC files")
        for layer in CUT_LAYERS:
            need(cuts, layer, "the LEF or the RC files")

        stripes = read_grid_script(args.grid)
        core = need(stripes, "core", args.grid)
        width = {layer: need(core, layer, f"the core grid of {args.grid}")[0] for layer in ("M1", "M2", "M5", "M6", "M8", "M9")}
        pitch = {layer: core[layer][1] for layer in width}
        vias, straps, macros = read_grid_def(args.grid_def)
        n = {key: via_cuts(vias, prefix) for key, (_, prefix) in ELEMENT_VIAS.items()}
        watts, masters = read_power(args.power)
        where = read_placement(args.placed)
    except (Missing, OSError, KeyError, ValueError) as error:
        sys.exit(f"grid_budget: {error}")

    say = (lambda *_: None) if args.rst else print

    # RESISTANCE PER ELEMENT
    r = {layer: sheets[layer] / width[layer] for layer in ("M5", "M6", "M8", "M9")}
    r["rail"] = 1 / (width["M1"] / sheets["M1"] + width["M2"] / sheets["M2"])
    for key, (cut, _) in ELEMENT_VIAS.items():
        r[key] = cuts[cut] / n[key]
    r["stack"] = r["stack_v5"] + r["stack_v6"] + r["stack_v7"]
    r["rail_stack"] = r["rail_v2"] + r["rail_v3"] + r["rail_v4"]

    # LOADS
    cell_watts = sum(w for name, w in watts.items() if masters[name] not in SPEC_MACRO_WATTS)
    macro_area = sum(math.prod(need(sizes, master, "the macro LEFs")) for _, master, _, _ in macros)
    core_area = (args.core[2] - args.core[0]) * (args.core[3] - args.core[1])
    density = cell_watts / VOLTS / (core_area - macro_area)
    hot_density, hot_at = densest_window(watts, masters, where, pitch["M8"], pitch["M5"])

    say(f"resistance of the elements, {args.net} ({', '.join(sorted(set(source.values())))})")
    elements = [
        ("M1 and M2 rail", f"{width['M1']}", pitch["M1"], "", r["rail"], "ohm/um"),
        ("M2-M5 stack", "", pitch["M5"], f"{n['rail_v2']}/{n['rail_v3']}/{n['rail_v4']}", r["rail_stack"], "ohm"),
        ("M5 strap", width["M5"], pitch["M5"], "", r["M5"], "ohm/um"),
        ("M6 strap", width["M6"], pitch["M6"], f"{n['m6_v5']} to M5", r["M6"], "ohm/um"),
        ("M5-M8 stack", "", "", f"{n['stack_v5']}/{n['stack_v6']}/{n['stack_v7']}", r["stack"], "ohm"),
        ("M8 strap", width["M8"], pitch["M8"], "", r["M8"], "ohm/um"),
        ("M8-M9 via", "", "", n["mesh_v8"], r["mesh_v8"], "ohm"),
        ("M9 strap (pin)", width["M9"], pitch["M9"], "", r["M9"], "ohm/um"),
        ("M4-M5 via to pins", "", "", n["pin_v4"], r["pin_v4"], "ohm"),
    ]
    for name, w, p, c, ohms, unit in elements:
        say(f"  {name:20s} width {str(w):6s} pitch {str(p):5s} cuts {str(c):10s} {ohms:8.3f} {unit}")

    say(f"loads at {VOLTS} V")
    say(f"  cells {cell_watts * 1e3:.2f} mW over {core_area - macro_area:.0f} um2, "
          f"{density * 1e6:.2f} uA/um2, densest {pitch['M8']} um window {hot_density * 1e6:.2f} uA/um2 at {hot_at}")
    worst = None
    for name, master, x, y in sorted(macros):
        reading = watts.get(name)
        if reading is None:
            sys.exit(f"grid_budget: no power reading for {name}")
        total = reading + SPEC_MACRO_WATTS[master]
        size = sizes[master]
        m5 = sum(1 for (net, layer, _), shapes in straps.items() if net == args.net and layer == "M5"
                 for x0, y0, x1, y1 in shapes if x < x0 < x + size[0] and y <= y0 < y + size[1])
        m8 = sum(1 for (net, layer, w), shapes in straps.items() if net == args.net and layer == "M8" and w > 1000
                 for x0, y0, x1, y1 in shapes if y <= y0 <= y + size[1])
        if m5 == 0 or m8 == 0:
            sys.exit(f"grid_budget: {name} has no own M5 or no M8 strap of {args.net}")
        rows = macro_path(total / VOLTS, m5, m8, r, pitch)
        drop = sum(d for _, _, d in rows)
        say(f"  {name:28s} {master:16s} {reading * 1e3:5.2f} + {SPEC_MACRO_WATTS[master] * 1e3:.0f} mW "
              f"{total / VOLTS * 1e3:5.2f} mA  M5 {m5} x M8 {m8}  {drop * 1e3:5.2f} mV")
        if worst is None or drop > worst[0]:
            worst = (drop, name, rows)

    paths = [("average cell spot", cell_path(density, r, pitch)),
             ("densest cell spot", cell_path(hot_density, r, pitch)),
             (f"worst macro {worst[1]}", worst[2])]
    m8_levels = [y0 for (net, layer, w), shapes in straps.items() if net == args.net and layer == "M8" and w > 1000
                 for x0, y0, x1, y1 in shapes]
    for title, *box in wall_gaps(macros, sizes):
        x0, y0, x1, y1 = box
        if any(y0 < level < y1 for level in m8_levels):
            continue
        current = sum(w for name, w in watts.items() if masters[name] not in SPEC_MACRO_WATTS and name in where
                      and x0 <= where[name][0] < x1 and y0 <= where[name][1] < y1) / VOLTS
        rows = cell_path(hot_density, r, pitch) + gap_path(current, box, 2, r, pitch)
        paths.append((f"gap of {title} ({x1 - x0:.1f} x {y1 - y0:.2f} um, {current * 1e3:.2f} mA), fed from a densest spot", rows))

    if args.rst:
        print_rst(elements, paths[1][1], paths[2][1])
        return

    print(f"estimated drop, mV (limit {LIMIT * VOLTS * 1e3:.1f})")
    for title, rows in paths:
        total = sum(d for _, _, d in rows)
        print(f"  {title}: {total * 1e3:.2f} mV, {total / VOLTS * 100:.2f}%")
        for element, current, drop in rows:
            print(f"    {element:20s} {current * 1e3:8.4f} mA {drop * 1e3:6.2f} mV")


if __name__ == "__main__":
    main()
