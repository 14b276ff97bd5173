#!/usr/bin/env python3
"""Places the sign-off DRC's window clips of one or more runs on the die's window grid."""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 9.9
CLIP_UM = 13.0
EXTENT_UM = 11.5
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(fakeram\w+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


# WINDOW CENTRES
# A clip holds the die's boundary layer, and the cells and some wires on its edge whole, but
# it cuts the vias above M1 to the window and its halo. Their joint extent, leaving out the
# via stacks of stripes that cross the whole die, gives the window.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = db.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.width() > CLIP_UM or box.height() > CLIP_UM:
            continue
        extent += box
    if extent.empty():
        raise ValueError(f"{path}: no via within one window")
    if extent.width() > EXTENT_UM or extent.height() > EXTENT_UM:
        raise ValueError(f"{path}: clip of {extent.width():.2f} x {extent.height():.2f} um, larger than one window")
    centre = extent.center()
    return int(centre.x // WINDOW_UM), int(centre.y // WINDOW_UM)


# SRAM WINDOWS
def sram_boxes(def_path, lef_folder):
    sizes = {}
    boxes = []
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            match = COMPONENT.match(text)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                with open(os.path.join(lef_folder, f"{master}.lef")) as lef:
                    for lef_line in lef:
                        size = MACRO_SIZE.match(lef_line)
                        if size:
                            sizes[master] = (float(size.group(1)), float(size.group(2)))
                            break
                if master not in sizes:
                    raise ValueError(f"no SIZE for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        raise ValueError(f"{def_path}: no SRAM")
    return boxes


def covered_by_sram(column, row, boxes):
    left, bottom = column * WINDOW_UM, row * WINDOW_UM
    return any(box[0] <= left + 1e-6 and box[1] <= bottom + 1e-6 and box[2] >= left + WINDOW_UM - 1e-6
               and box[3] >= bottom + WINDOW_UM - 1e-6 for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="a sign-off run folder, holding drc/window*.gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    columns = int(round(args.die[0] / WINDOW_UM))
    rows = int(round(args.die[1] / WINDOW_UM))
    try:
        boxes = sram_boxes(args.def_path, args.lef_folder)
        drawn = {}
        for run in args.runs:
            clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if not clips:
                raise ValueError(f"{run}: no window clips")
            windows = {window_of(clip) for clip in clips}
            if len(windows) != len(clips):
                raise ValueError(f"{run}: {len(clips)} clips fall on {len(windows)} windows")
            drawn[run] = windows
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1

    sram = {(c, r) for c in range(columns) for r in range(rows) if covered_by_sram(c, r, boxes)}
    union = set()
    for run, windows in drawn.items():
        outside = [window for window in windows if not (0 <= window[0] < columns and 0 <= window[1] < rows)]
        if outside:
            print(f"FAIL {run}: windows off the grid {sorted(outside)[:3]}")
            return 1
        new = len(windows - union)
        union |= windows
        print(f"{run}: {len(windows)} windows, {new} new, {len(union)} in all")
    open_windows = {(c, r) for c in range(columns) for r in range(rows)} - union - sram
    print(f"grid {columns} x {rows} = {columns * rows} windows, {len(sram)} wholly over SRAMs")
    print(f"drawn {len(union)}, of them over SRAMs {len(union & sram)}; never drawn {len(open_windows)} "
          f"outside the SRAMs")
    print("map, north at the top: # drawn, S wholly over an SRAM, . never drawn")
    for r in reversed(range(rows)):
        print("".join("#" if (c, r) in union else "S" if (c, r) in sram else "." for c in range(columns)))
    by_column = [sum(1 for window in open_windows if window[0] == c) for c in range(columns)]
    print("never drawn by column, west to east: " + " ".join(str(count) for count in by_column))
    return 0


if __name__ == "__main__":
    sys.exit(main())
