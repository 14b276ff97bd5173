#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATIONS = ("module", "input", "output", "wire", "inout", "assign")
CLOCK_BUFFER = re.compile(r"(BUF|HB\d|INV|CKINV)")
GATE = re.compile(r"ICG")
TIE_HIGH = re.compile(r"TIEHI")


class PlantError(Exception):
    pass


# NETLIST
def read_instances(text):
    instances = {}
    for match in STATEMENT.finditer(text):
        cell, name, body = match.groups()
        if cell in DECLARATIONS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if pins:
            instances[name.lstrip("\\")] = (cell, pins, match.span())
    if not instances:
        raise PlantError("no cell instances in the netlist")
    return instances


# CLOCK PATHS
# Each gate's output is followed through the clock tree's buffers and inverters to the clock
# pins that it reaches, and those registers are counted by top-level unit.
def units_of_gates(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    units = {}
    for name, (cell, pins, _) in instances.items():
        if not GATE.match(cell):
            continue
        if "GCLK" not in pins or "ENA" not in pins:
            raise PlantError(f"clock gate {name} ({cell}) has no GCLK or ENA connection")
        count = collections.Counter()
        front = [pins["GCLK"]]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                load_cell, load_pins, _ = instances[load]
                if load == name or (CLOCK_BUFFER.match(load_cell) and pin == "Y"):
                    continue
                if CLOCK_BUFFER.match(load_cell) and pin == "A":
                    front.append(load_pins["Y"])
                elif pin.lower() == "clk":
                    count[load.split(".")[0]] += 1
                else:
                    raise PlantError(f"gated clock of {name} reaches {load}/{pin} ({load_cell})")
        units[name] = count
    if not units:
        raise PlantError("no clock gate cells in the netlist")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--unit", required=True, help="top-level instance whose root clock gate is tied open")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise PlantError("the netlist is not one flat module")
        instances = read_instances(text)
        units = units_of_gates(instances)
        for name, count in sorted(units.items()):
            reached = ", ".join(f"{unit} {registers}" for unit, registers in count.most_common())
            print(f"gate {name}: {reached or 'no registers'}")

        # GATE OF THE UNIT
        # The unit's gate must clock every register of the unit that a gate reaches, and
        # nothing outside it.
        chosen = [name for name, count in units.items() if args.unit in count]
        if len(chosen) != 1:
            raise PlantError(f"{len(chosen)} clock gates reach registers of {args.unit}, expected exactly one")
        gate = chosen[0]
        others = [unit for unit in units[gate] if unit != args.unit]
        if others:
            raise PlantError(f"gate {gate} also clocks {', '.join(others)}")
        cell, pins, (start, end) = instances[gate]
        enable = pins["ENA"]
        if enable.startswith("1'b") or TIE_HIGH.match(instances.get(enable, ("",))[0]):
            raise PlantError(f"enable of {gate} is already a constant ({enable})")
        tie_cells = sorted({cell for cell, _, _ in instances.values() if TIE_HIGH.match(cell)})
        if not tie_cells:
            raise PlantError("the netlist has no tie-high cell to copy")

        # MUTANT
        tie_net = "gate_mutant_enable"
        tie_name = "gate_mutant_tie"
        if tie_net in text or tie_name in text:
            raise PlantError(f"{tie_net} or {tie_name} is already in the netlist")
        statement = text[start:end]
        tied, replaced = re.subn(r"\.ENA\s*\(\s*" + re.escape(enable) + r"\s*\)", f".ENA({tie_net})", statement)
        if replaced != 1:
            raise PlantError(f"found {replaced} ENA connections in the statement of {gate}")
        close = text.rindex("endmodule")
        declaration = text.index("\n", text.index(" wire ")) + 1
        mutant = (text[:declaration] + f" wire {tie_net};\n" + text[declaration:start] + tied + text[end:close]
                  + f" {tie_cells[0]} {tie_name} (.H({tie_net}));\n" + text[close:])

        # CHECK
        planted = read_instances(mutant)
        if planted[gate][1]["ENA"] != tie_net or planted[tie_name][1] != {"H": tie_net}:
            raise PlantError("the mutant netlist does not read back as planted")
        if len(planted) != len(instances) + 1:
            raise PlantError(f"the mutant has {len(planted)} instances, expected {len(instances) + 1}")
        with open(args.out, "w") as out:
            out.write(mutant)
    except (PlantError, OSError) as error:
        print(f"FAIL gate mutant: {error}")
        return 1

    print(f"tied {gate}/ENA ({cell}, was {enable}) high through {tie_cells[0]} {tie_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
