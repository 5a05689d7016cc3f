#!/usr/bin/env python3
"""Broken copies of the flat timing and SLVT share checks' inputs."""

import argparse
import re
import sys


def changed(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        sys.exit(f"bad inputs: {what} found nothing to change")
    return result


def tight_budget(text):
    """The tile's dn_out budget raised to the whole period, which no register
    at the west edge can meet across the tile, while the flat paths stay as
    they are."""
    return changed(text, r"^(set_output_delay \{\*\}\$outside -max )[0-9.]+( \[get_ports dn_out_\*\])",
                   r"\g<1>1100\g<2>", "the dn_out output delay")


def fast_clock(text):
    """The engine's core clock at 700 ps, which the crossings between tiles
    can not meet, while the tile's budgets stay as they are."""
    return changed(text, r"^(create_clock -name clk -period )[0-9.]+", r"\g<1>700", "the core clock")


def head_hold(text):
    """A minimum delay of 1000 ps through tile 0's up_out pins, which only
    the chain head's return crosses and none of its paths meets."""
    if not re.search(r"^create_clock -name clk ", text, flags=re.M):
        sys.exit("bad inputs: the engine's core clock is missing")
    return text + "\n# Broken on purpose\nset_min_delay 1000 -through [get_pins u_tile_0/up_out_*]\n"


def slvt_netlist(text):
    """Every standard cell of the netlist swapped to its SLVT twin."""
    return changed(text, r"^(\s*\w+_ASAP7_75t_)(R|L)(\s)", r"\g<1>SL\g<3>", "the standard cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=["tight-budget", "fast-clock", "head-hold", "slvt-netlist"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()
    change = {"tight-budget": tight_budget, "fast-clock": fast_clock, "head-hold": head_hold,
              "slvt-netlist": slvt_netlist}[arguments.change]
    with open(arguments.target, "w") as file:
        file.write(change(text))


if __name__ == "__main__":
    main()
