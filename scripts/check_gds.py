"""Reads back a block's GDS view and prints a FAIL line if it cannot be read or lacks the block."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    name = os.path.basename(args.gds_file)
    if not os.path.isfile(args.gds_file) or os.path.getsize(args.gds_file) == 0:
        print(f"FAIL {name}: missing or empty")
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds_file)
    except RuntimeError as error:
        print(f"FAIL {name}: {error}")
        return 1
    if not layout.has_cell(args.top):
        print(f"FAIL {name}: no cell {args.top}")
        return 1
    top = layout.cell(args.top)
    box = top.dbbox()
    if box.empty() or top.child_instances() == 0:
        print(f"FAIL {name}: cell {args.top} is empty")
        return 1
    print(f"gds: cell {args.top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{top.child_instances()} instances, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
