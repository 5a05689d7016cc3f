#!/usr/bin/env python3
"""Copy of a Liberty model with the tables of one pin's arcs of one type moved, for the self-tests
of the model comparison and of the port budgets."""

import argparse
import os
import re
import sys

TABLES = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("library")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="setup_rising, hold_rising, rising_edge and the like")
    parser.add_argument("--add", type=float, required=True, help="ps added to every value of those tables")
    arguments = parser.parse_args()

    lines = open(arguments.library).read().split("\n")
    depth = 0
    pin_depth = timing_depth = table_depth = None
    matching = False
    changed = 0
    for number, line in enumerate(lines):
        if pin_depth is None and re.match(rf'^\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)', line):
            pin_depth = depth
        elif pin_depth is not None and timing_depth is None and re.match(r"^\s*timing\s*\(", line):
            timing_depth, matching = depth, False
        elif timing_depth is not None and re.match(rf"^\s*timing_type\s*:\s*{arguments.timing_type}\s*;", line):
            matching = True
        elif matching and table_depth is None and TABLES.match(line):
            table_depth = depth
        elif table_depth is not None and '"' in line:
            lines[number] = re.sub(r'"([^"]*)"', lambda quoted: '"' + ",".join(
                f"{float(value) + arguments.add:g}" for value in quoted.group(1).split(",")) + '"', line)
            changed += 1
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, matching = None, False
        if pin_depth is not None and depth <= pin_depth and "}" in line:
            break
    if not changed:
        sys.exit(f"{arguments.library}: no {arguments.timing_type} table of pin {arguments.pin}")
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as library:
        library.write("\n".join(lines))
    print(f"{arguments.output}: {changed} lines of {arguments.pin}'s {arguments.timing_type} tables "
          f"moved by {arguments.add:g} ps")


if __name__ == "__main__":
    main()
