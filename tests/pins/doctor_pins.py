#!/usr/bin/env python3
"""Doctored copies of the engine's pin table and DEF pins, for the self-tests of the pin checks."""

import argparse
import sys


def move_in_table(lines, port, step):
    """The port's box and place one step north, in um."""
    found = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or not fields or fields[0] != port:
            continue
        for index in (4, 6, 8):
            fields[index] = f"{float(fields[index]) + step:.3f}"
        lines[number] = " ".join(fields) + "\n"
        found += 1
    return found


def drop_and_rename(lines, port, renamed):
    """The table without one port's row, and with another port under a name that the netlist lacks."""
    kept = [line for line in lines if line.startswith("#") or line.split()[:1] != [port]]
    for number, line in enumerate(kept):
        if not line.startswith("#") and line.split()[0] == renamed:
            kept[number] = line.replace(renamed, renamed + "_spare", 1)
            return kept, len(lines) - len(kept) + 1
    return kept, len(lines) - len(kept)


def move_in_def(lines, port, step):
    """The DEF up to the end of its PINS section, with the port's place one step north in
    database units."""
    out = []
    found = 0
    inside = False
    for line in lines:
        out.append(line)
        if line.startswith("END PINS"):
            break
        fields = line.split()
        if fields[:2] == ["-", port]:
            inside = True
        elif fields[:1] == ["-"]:
            inside = False
        if inside and "PLACED" in fields:
            at = fields.index("PLACED")
            fields[at + 3] = str(int(fields[at + 3]) + step)
            out[-1] = line[:len(line) - len(line.lstrip())] + " ".join(fields) + "\n"
            found += 1
    return out, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["table-moved", "table-names", "def-moved"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--port", required=True)
    parser.add_argument("--renamed", help="for table-names, the port listed under another name")
    parser.add_argument("--step", type=float, default=0.048, help="um in the table, database units in the DEF")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()
    if arguments.fault == "table-moved":
        found = move_in_table(lines, arguments.port, arguments.step)
    elif arguments.fault == "table-names":
        if not arguments.renamed:
            sys.exit("table-names needs --renamed")
        lines, found = drop_and_rename(lines, arguments.port, arguments.renamed)
        found = found == 2
    else:
        lines, found = move_in_def(lines, arguments.port, int(arguments.step))
    if found != 1:
        sys.exit(f"{arguments.source}: {arguments.fault} changed {found} pins where it must change one")
    with open(arguments.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
