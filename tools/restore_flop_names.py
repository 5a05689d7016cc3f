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
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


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


def read_used_spares(path):
    """Names of the used spare cells in a list, one a line with its pins."""
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in names or len(fields) < 2:
                sys.exit(f"FAIL flop names: {path} line {number} lists {fields[0]} again or without pins")
            names.add(fields[0])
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
    parser.add_argument("--used-spares", metavar="LIST",
                        help="spare cells that a metal-only change uses, one a line with its pins")
    parser.add_argument("--spare-register", action="append", default=[], metavar="SPARE=REGISTER",
                        help="register of synthesis that a used spare flop takes, where more than one is left")
    parser.add_argument("--renamed", action="append", default=[], metavar="LAYOUT=REGISTER",
                        help="register of synthesis that a layout flop takes, where a later RTL renamed it")
    arguments = parser.parse_args()

    names = synthesized_names(arguments.synthesized, re.compile(arguments.synthesized_flops))
    placed_flop = re.compile(arguments.placed_flops)
    used_spares = read_used_spares(arguments.used_spares) if arguments.used_spares else set()
    renamed = dict(entry.partition("=")[::2] for entry in arguments.renamed)
    for entry in arguments.renamed:
        layout, _, register = entry.partition("=")
        if not layout or register not in names:
            sys.exit(f"FAIL flop names: {entry} names no register of synthesis")
    renames_taken = set()
    used = set()
    unmatched = []
    spares = 0
    used_flops = {}
    cells = set()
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
            if match and match.group(2) not in KEYWORDS:
                cells.add(bare(match.group(3)))
            if match and placed_flop.match(match.group(2)):
                placed_name = bare(match.group(3))
                register = LAYOUT_SUFFIX.sub(r"\1", placed_name)
                if register in renamed:
                    renames_taken.add(register)
                    register = renamed[register]
                # A spare flop stands in the layout for a later metal-only
                # change and has no register of synthesis, so it keeps its
                # own name. A used one, which the change could not rename,
                # takes the name of the register that is left over.
                if placed_name in used_spares:
                    used_flops[placed_name] = len(lines)
                elif placed_name.startswith(arguments.spare_prefix):
                    spares += 1
                elif register not in names or register in used:
                    unmatched.append(placed_name)
                else:
                    used.add(register)
                    line = f"{match.group(1)}{match.group(2)} \\{names[register]} {match.group(4).lstrip()}\n"
            lines.append(line)

    unused_renames = sorted(set(renamed) - renames_taken)
    if unused_renames:
        sys.exit(f"FAIL flop names: renamed flops {', '.join(unused_renames[:5])} are no flops of {arguments.placed}")
    absent = sorted(used_spares - cells)
    if absent:
        sys.exit(f"FAIL flop names: used spares {', '.join(absent[:5])} are no cells of {arguments.placed}")
    if unmatched:
        shown = ", ".join(unmatched[:5])
        sys.exit(f"FAIL flop names: {len(unmatched)} flops of the layout have no register of synthesis ({shown})")

    # Used spare flops and the registers left over
    left = sorted(set(names) - used)
    pairs = {}
    for entry in arguments.spare_register:
        spare, _, register = entry.partition("=")
        if spare not in used_flops or register not in left or register in pairs.values():
            sys.exit(f"FAIL flop names: {entry} pairs no used spare flop with a register left over")
        pairs[spare] = register
    unpaired = sorted(set(used_flops) - set(pairs))
    rest = [register for register in left if register not in pairs.values()]
    if len(unpaired) == 1 and len(rest) == 1:
        pairs[unpaired[0]] = rest[0]
    elif unpaired:
        sys.exit(f"FAIL flop names: used spare flops {', '.join(unpaired[:5])} have {len(rest)} registers of "
                 f"synthesis left to take, so each needs its --spare-register")
    for spare, register in pairs.items():
        match = INSTANCE.match(lines[used_flops[spare]])
        lines[used_flops[spare]] = f"{match.group(1)}{match.group(2)} \\{names[register]} {match.group(4).lstrip()}\n"
        used.add(register)

    missing = len(names) - len(used)
    if missing:
        sys.exit(f"FAIL flop names: {missing} registers of synthesis have no flop in the layout")
    for port in arguments.inner:
        if any(re.match(rf"^\s*output\s.*\b{re.escape(port)};", line) for line in lines):
            sys.exit(f"FAIL flop names: {port} is still an output")

    with open(arguments.output, "w") as copy:
        copy.writelines(lines)
    taken = "".join(f", used spare {spare} as {register}" for spare, register in sorted(pairs.items()))
    print(f"flop names: {len(used)} flops renamed{taken}, {spares} spare flops kept as they are, "
          f"{', '.join(arguments.inner) or 'no port'} kept inside")


if __name__ == "__main__":
    main()
