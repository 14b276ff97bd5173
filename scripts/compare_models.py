#!/usr/bin/env python3
"""Compares two Liberty timing models of one block, written by the same flow from two layouts."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
GROUP = re.compile(r"^\s*(pin|bus|related_pin|timing_type|timing_sense)\s*[:(]\s*\"?([^\";)]*)")


# READING
# Every number is kept with the pin, related pin and timing type that hold it, and the text
# around the numbers must be the same in both models.
def read_model(path):
    numbers = []
    skeleton = []
    pin = related = kind = ""
    area = None
    with open(path) as model:
        for line in model:
            match = GROUP.match(line)
            if match:
                key, value = match.groups()
                if key in ("pin", "bus"):
                    pin, related, kind = value, "", ""
                elif key == "related_pin":
                    related = value
                elif key == "timing_type":
                    kind = value
            if line.strip().startswith("area"):
                area = float(NUMBER.search(line).group())
                continue
            skeleton.append(NUMBER.sub("#", line))
            for value in NUMBER.findall(line):
                numbers.append((float(value), pin, related, kind))
    return numbers, skeleton, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    try:
        before, before_skeleton, before_area = read_model(args.before)
        after, after_skeleton, after_area = read_model(args.after)
    except (OSError, AttributeError) as error:
        print(f"FAIL cannot read the models: {error}")
        return 1
    if not before or before_area is None or after_area is None:
        print("FAIL a model has no numbers or no area")
        return 1
    if before_skeleton != after_skeleton or len(before) != len(after):
        changed = sum(1 for old, new in zip(before_skeleton, after_skeleton) if old != new)
        print(f"FAIL the models differ in structure ({changed} lines, {len(before)} and {len(after)} numbers)")
        return 1

    differences = [(abs(new[0] - old[0]), old, new) for old, new in zip(before, after) if old[0] != new[0]]
    print(f"numbers {len(before)}, changed {len(differences)}")
    print(f"area {before_area:.3f} to {after_area:.3f} um2")
    if differences:
        largest, old, new = max(differences, key=lambda item: item[0])
        print(f"largest change {largest:.3f} (ps or fF) on pin {old[1]}, related pin {old[2] or '-'}, "
              f"{old[3] or 'no timing type'}: {old[0]} to {new[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
