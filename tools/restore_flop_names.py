#!/usr/bin/env python3
"""Copy a placed netlist with the flop names of synthesis and chosen outputs made inner wires."""

import argparse
import re
import sys

SYNTH_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
# The layout puts _reg either after the whole name or ahead of its bit
# indices (count_reg[3] or count[3]_reg), so both forms are taken.
LAYOUT_SUFFIX = re.compile(r"_reg((?:\[\d+\])*)$")
INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s.*)$")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def synthesized_names(path, flop_pattern):
    names = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or not flop_pattern.match(match.group(2)):
                continue
            name = bare(match.group(3))
            register = SYNTH_SUFFIX.sub("", name)
            if register in names:
                sys.exit(f"FAIL flop names: {names[register]} and {name} are both register {register}")
            names[register] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", help="netlist that the layout started from")
    parser.add_argument("placed")
    parser.add_argument("output")
    parser.add_argument("--synthesized-flops", default=r"DFFHQN",
                        help="cell name pattern of the flops in the synthesized netlist")
    parser.add_argument("--placed-flops", default=r"SDFH",
                        help="cell name pattern of the flops in the placed netlist")
    parser.add_argument("--inner", action="append", default=[], metavar="PORT",
                        help="output port to keep as a wire only")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of the layout's spare cells, whose flops synthesis lacks")
    arguments = parser.parse_args()

    names = synthesized_names(arguments.synthesized, re.compile(arguments.synthesized_flops))
    placed_flop = re.compile(arguments.placed_flops)
    used = set()
    unmatched = []
    spares = 0
    lines = []
    in_header = True

    with open(arguments.placed) as netlist:
        for line in netlist:
            # Module header and declarations of the inner ports
            if in_header:
                if line.rstrip().endswith(");"):
                    in_header = False
                stripped = line.strip().rstrip(",);")
                if stripped in arguments.inner:
                    if line.rstrip().endswith(");"):
                        lines[-1] = lines[-1].rstrip().rstrip(",") + ");\n"
                    continue
            declaration = re.match(r"^(\s*)output(\s.*\s|\s+)(\S+);\s*$", line)
            if declaration and declaration.group(3) in arguments.inner:
                line = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)};\n"

            # Flops of the layout, renamed
            match = INSTANCE.match(line)
            if match and placed_flop.match(match.group(2)):
                placed_name = bare(match.group(3))
                register = LAYOUT_SUFFIX.sub(r"\1", placed_name)
                # A spare flop stands in the layout for a later metal-only
                # change and has no register of synthesis. It keeps its own
                # name, and the prefix alone decides which flops are spares.
                if placed_name.startswith(arguments.spare_prefix):
                    spares += 1
                elif register not in names or register in used:
                    unmatched.append(placed_name)
                else:
                    used.add(register)
                    line = f"{match.group(1)}{match.group(2)} \\{names[register]} {match.group(4).lstrip()}\n"
            lines.append(line)

    if unmatched:
        shown = ", ".join(unmatched[:5])
        sys.exit(f"FAIL flop names: {len(unmatched)} flops of the layout have no register of synthesis ({shown})")
    missing = len(names) - len(used)
    if missing:
        sys.exit(f"FAIL flop names: {missing} registers of synthesis have no flop in the layout")
    for port in arguments.inner:
        if any(re.match(rf"^\s*output\s.*\b{re.escape(port)};", line) for line in lines):
            sys.exit(f"FAIL flop names: {port} is still an output")

    with open(arguments.output, "w") as copy:
        copy.writelines(lines)
    print(f"flop names: {len(used)} flops renamed, {spares} spare flops kept as they are, "
          f"{', '.join(arguments.inner) or 'no port'} kept inside")


if __name__ == "__main__":
    main()
