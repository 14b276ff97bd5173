#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]

# Flops and latches get a clock-to-output delay. With every cell at zero delay, a flop behind a
# deeper branch of the clock tree could take the value that its neighbour launched on the same
# edge, and a scan chain would skip bits.
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL)")
OUTPUT_BUFFER = re.compile(r"\bbuf \((QN?), ")
CLOCK_TO_OUTPUT = "0.01"


def main():
    parser = argparse.ArgumentParser(
        description="Writes a run-time copy of the kit's cell models in every threshold voltage.")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    primitives = {}
    for source in SOURCES:
        path = pathlib.Path(args.kit) / source
        try:
            text = path.read_text()
        except OSError as error:
            print(f"FAIL cannot read {error.filename}")
            return 1
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        print(f"FAIL no cell models in {args.kit}")
        return 1

    delayed = 0
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for cell, body in sorted(modules.items()):
        if SEQUENTIAL.match(cell):
            body, count = OUTPUT_BUFFER.subn(rf"buf #({CLOCK_TO_OUTPUT}) (\1, ", body)
            if count != 1:
                print(f"FAIL {cell}: {count} output buffers, expected 1")
                return 1
            delayed += 1
        for threshold in THRESHOLDS:
            lines.append("`celldefine")
            lines.append(body.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{threshold}", 1))
            lines.append("`endcelldefine")
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"cell models: {len(modules)} cells in {len(THRESHOLDS)} thresholds, "
          f"{delayed} sequential with a clock-to-output delay, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
