#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 17
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?)\s*$", re.S)


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part.strip()) for part in expression.strip("{}").split(",") if part.strip()]
    return [plain(expression)]


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as model_file:
            text = model_file.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([^;)]*)",
                                           match.group(2)):
                for name in declaration.group(1).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name) and name not in ("input", "output", "inout"):
                        pins.add(name)
                    else:
                        break
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, top, outputs):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.shorted = set()
        with open(path) as netlist_file:
            text = netlist_file.read()
        match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise NetlistError(f"no module {top} in {path}")
        for number, statement in enumerate(match.group(1).split(";")):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = plain(name.strip())
                    self.ports[name] = (kind, None if high is None else (int(high), int(low)))
                    if kind == "input":
                        for bit in self.port_bits(name):
                            self.drive(bit, None, name)
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise NetlistError(f"cannot read statement {number}: '{statement.strip()[:120]}'")
            cell, name, body = instance.groups()
            name = plain(name)
            if cell not in outputs:
                raise NetlistError(f"no model for cell {cell} of {name}")
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                pins[pin] = bits(expression)
            self.instances[name] = (cell, pins)
            for pin in outputs[cell]:
                for net in pins.get(pin, []):
                    self.drive(net, name, pin)

    def drive(self, net, instance, pin):
        if net in self.drivers:
            self.shorted.add(net)
        self.drivers[net] = (instance, pin)

    def port_bits(self, name):
        kind, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def trace(netlist, chain):
    net = f"scan_out[{chain}]"
    flops = []
    inverting = False
    seen = set()
    cells = {"buffers": 0, "inverters": 0}
    while True:
        if net in netlist.shorted:
            raise NetlistError(f"chain {chain}: net {net} has more than one driver")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        name, pin = driver
        if name is None:
            if net != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain}: reaches input {net}, not scan_in[{chain}]")
            break
        if name in seen:
            raise NetlistError(f"chain {chain}: loops at {name}")
        seen.add(name)
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inverting = not inverting
            input_pin = "SI"
        elif BUFFER.match(cell):
            cells["buffers"] += 1
            input_pin = "A"
        elif INVERTER.match(cell):
            cells["inverters"] += 1
            inverting = not inverting
            input_pin = "A"
        else:
            raise NetlistError(f"chain {chain}: passes through {cell} {name} (pin {pin})")
        if len(pins.get(input_pin, [])) != 1:
            raise NetlistError(f"chain {chain}: {name} has no {input_pin} connection")
        net = pins[input_pin][0]
    flops.reverse()
    return flops, inverting, cells


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mirepoix_txs")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of cells and macros")
    parser.add_argument("--table", help="chain, length and polarity, one chain a line")
    parser.add_argument("--order", help="flops of each chain from scan_in to scan_out")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top, read_outputs(args.models))
    except (OSError, NetlistError) as error:
        print(f"FAIL {error}")
        print("check: scan chains FAIL")
        return 1

    findings = []
    for port, kind in (("scan_in", "input"), ("scan_out", "output")):
        if netlist.ports.get(port, (None, None))[0] != kind or len(netlist.port_bits(port)) != CHAINS:
            findings.append(f"{port} is not a {CHAINS}-bit {kind}")
    chains = {}
    if not findings:
        for chain in range(CHAINS):
            try:
                chains[chain] = trace(netlist, chain)
            except NetlistError as error:
                findings.append(str(error))

    # Each scan flop on one chain only
    owner = {}
    for chain, (flops, _, _) in chains.items():
        for flop in flops:
            if flop in owner:
                findings.append(f"scan flop {flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    if len(chains) == CHAINS:
        for flop in sorted(set(scan_flops) - set(owner)):
            findings.append(f"scan flop {flop} is on no chain")

    print(f"{'chain':<7}{'length':>7}  {'polarity':<11}{'buffers':>8}{'inverters':>10}")
    for chain, (flops, inverting, cells) in sorted(chains.items()):
        print(f"{chain:<7}{len(flops):>7}  {'inverting' if inverting else 'same':<11}"
              f"{cells['buffers']:>8}{cells['inverters']:>10}")
    print(f"scan flops {len(scan_flops)}, on chains {len(owner)}")
    for finding in findings:
        print(f"FAIL {finding}")

    if args.table and not findings:
        with open(args.table, "w") as table:
            for chain, (flops, inverting, _) in sorted(chains.items()):
                table.write(f"{chain}\t{len(flops)}\t{int(inverting)}\n")
    if args.order and not findings:
        with open(args.order, "w") as order:
            for chain, (flops, _, _) in sorted(chains.items()):
                for position, flop in enumerate(flops):
                    order.write(f"{chain}\t{position}\t{flop}\n")
    print("check: scan chains " + ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
