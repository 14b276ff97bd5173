#!/usr/bin/env python3
"""Lists every module instance of a hierarchical gate netlist as path and module name.

Paths join the instance names with dots, as the flat netlist of the same run names its
cells. Variants that synthesis made of a module (name$1, name__hash) are given the name of
the module they came from.
"""
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def base_name(module):
    return re.sub(r"(\$\d+|__[0-9a-f]+)+$", "", module)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: module_map.py HIER_NETLIST TOP OUT_TSV")
    netlist, top, out_path = sys.argv[1:]
    children = {}
    module = None
    with open(netlist) as text:
        for line in text:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                children[module] = []
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            match = INSTANCE.match(line)
            if module and match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                children[module].append((match.group(1), match.group(2).lstrip("\\")))
    if top not in children:
        sys.exit(f"module {top} not found in {netlist}")

    rows = []
    pending = [("", top)]
    while pending:
        path, module = pending.pop()
        for kind, name in children[module]:
            if kind in children:
                child = f"{path}.{name}" if path else name
                rows.append((child, base_name(kind)))
                pending.append((child, kind))
    with open(out_path, "w") as out:
        for path, kind in sorted(rows):
            out.write(f"{path}\t{kind}\n")


if __name__ == "__main__":
    main()
