#!/usr/bin/env python3
"""Broken copies of the area account's inputs."""

import argparse
import re
import sys


def changed(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count == 0:
        sys.exit(f"bad inputs: {what} found nothing to change")
    return result


def renamed_flop(text):
    """One register of the netlist under another name, as in a netlist of
    another synthesis run, which the layout did not start from."""
    return changed(text, r"^(\s*DFFHQNx\d_ASAP7_75t_\w+\s+\\?)(\S+?)(\$_\w+\s*\()",
                   r"\g<1>\g<2>_renamed\g<3>", "the first register")


def unknown_cell(text):
    """One cell of the netlist of a type that no library of the layout has."""
    return changed(text, r"^(\s*)INVx1_ASAP7_75t_R(\s)", r"\g<1>INVx1_UNKNOWN\g<2>", "the first inverter")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=["renamed-flop", "unknown-cell", "list-without-stage"])
    parser.add_argument("source", help="netlist to copy, or an instance list of an earlier stage")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()
    if arguments.change == "list-without-stage":
        # The instance list of an earlier stage, cut to its first line and
        # one instance without a stage
        first = text.splitlines()[1].split("\t")[0]
        text = f"# instance\tmaster\tstage\n{first}\tINVx1_ASAP7_75t_R\n"
    else:
        text = {"renamed-flop": renamed_flop, "unknown-cell": unknown_cell}[arguments.change](text)
    with open(arguments.target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
