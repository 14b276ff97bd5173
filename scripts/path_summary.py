#!/usr/bin/env python3
"""Lists the worst paths of timing reports: start, end, path group, slack and data stages."""

import argparse
import re
import sys

CELL_PIN = re.compile(r"\s(\S+)/\S+ \((\S+)\)\s*$")


def read_paths(label, path):
    paths = []
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise ValueError(f"{path}: cannot read the path from {start}")
        lines = block.split("\n")
        launch = next((index for index, line in enumerate(lines)
                       if "input external delay" in line or f" {start}/" in line), None)
        arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
        if launch is None or arrival is None:
            raise ValueError(f"{path}: no launch or arrival in the path from {start}")
        stages = sum(1 for line in lines[launch + 1:arrival - 1] if CELL_PIN.search(line))
        paths.append((float(slack.group(1)) * 1000.0, label, start, end.group(1), group.group(1).strip(), stages))
    if not paths:
        raise ValueError(f"{path}: no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports, each as LABEL=PATH or PATH")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    paths = []
    for report in args.reports:
        label, _, path = report.rpartition("=")
        try:
            paths += read_paths(label, path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
    paths.sort()
    print(f"{'slack (ps)':>10}  {'stages':>6}  {'report':<8}  {'group':<10}  start -> end")
    for slack, label, start, end, group, stages in paths[:args.count]:
        print(f"{slack:>10.1f}  {stages:>6}  {label:<8}  {group:<10}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
