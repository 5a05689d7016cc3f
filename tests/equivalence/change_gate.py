#!/usr/bin/env python3
"""Copy of a netlist with the gate at one register's data input, or a named gate, changed."""

import argparse
import re
import sys

# Cells with the same pins and another function
SWAPS = [
    (r"AND2x", "OR2x"), (r"OR2x", "AND2x"),
    (r"AND3x", "OR3x"), (r"OR3x", "AND3x"),
    (r"NAND2x", "NOR2x"), (r"NOR2x", "NAND2x"),
    (r"AOI21x", "OAI21x"), (r"OAI21x", "AOI21x"),
    (r"XNOR2x", "XOR2x"), (r"XOR2x", "XNOR2x"),
    (r"AO21x1", "OA21x2"), (r"OA21x2", "AO21x1"),
    (r"AO22x1", "OA22x2"), (r"OA22x2", "AO22x1"),
]

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def instances(lines):
    """Start line, cell, name and pin connections of every instance."""
    start = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            start, cell, name, text = number, match.group(1), match.group(2), ""
        if start is not None:
            text += line
            if line.rstrip().endswith(");"):
                pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", text))
                yield start, cell, name.lstrip("\\"), pins
                start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--register", help="name of the flop, up to its synthesis suffix")
    target.add_argument("--instance", help="name of the gate")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.readlines()
    found = list(instances(lines))

    if arguments.instance:
        drivers = [(start, cell, name) for start, cell, name, _ in found if name == arguments.instance]
        if len(drivers) != 1:
            sys.exit(f"change gate: {len(drivers)} cells named {arguments.instance}")
        place = f"instance {arguments.instance}"
    else:
        flops = [pins for _, _, name, pins in found if name.split("$")[0] == arguments.register]
        if len(flops) != 1 or "D" not in flops[0]:
            sys.exit(f"change gate: {len(flops)} flops named {arguments.register}")
        data = flops[0]["D"].strip()
        drivers = [(start, cell, name) for start, cell, name, pins in found if pins.get("Y", "").strip() == data]
        if len(drivers) != 1:
            sys.exit(f"change gate: {len(drivers)} cells drive {data}")
        place = f"the data input of {arguments.register}"
    start, cell, name = drivers[0]

    for old, new in SWAPS:
        # An entry that ends in its drive names the twin's drive too
        if re.match(old if old[-1].isdigit() else old + r"\d", cell):
            changed = new + cell[len(old):]
            break
    else:
        sys.exit(f"change gate: {name} is a {cell}, which has no twin in the table")
    lines[start] = lines[start].replace(cell, changed, 1)

    with open(arguments.output, "w") as copy:
        copy.writelines(lines)
    print(f"change gate: {name} ({cell} to {changed}) at {place}")


if __name__ == "__main__":
    main()
