"""Streams a routed DEF to GDS with the cells' own layouts placed as instances."""
import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", required=True, help="the kit platform's folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[], help="a macro that has no layout")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in args.black_box]
    cell_gds = [os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
    for path in [tech_lef] + cell_lefs + macro_lefs + cell_gds + [args.def_file]:
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1

    # LAYER MAP
    # The platform's technology gives the layer map. Its LEF paths count from the DEF's own
    # folder, so they are replaced by absolute ones: a DEF streamed from elsewhere would lose
    # its vias with no more than a warning.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef] + cell_lefs + macro_lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # The cells come from their GDS, never from LEF geometry. The SRAM macros have no GDS and
    # stay empty cells of their own name.
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != args.top:
        print(f"FAIL the DEF gives top cells {[cell.name for cell in top]}, not {args.top}")
        return 1

    # CHECKS
    # Every placed cell must have a layout, apart from the black boxes.
    empty = set()
    for instance in top[0].each_inst():
        cell = instance.cell
        if cell.is_empty() and cell.name not in args.black_box:
            empty.add(cell.name)
    if empty:
        print(f"FAIL {len(empty)} cells without layout, such as {sorted(empty)[:5]}")
        return 1

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(args.gds_file, save_options)
    print(f"wrote {args.gds_file}: {top[0].child_instances()} instances, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
