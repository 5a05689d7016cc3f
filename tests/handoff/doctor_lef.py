#!/usr/bin/env python3
"""Copy of a level's LEF abstract with one fault, for the abstract check's self-test."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_abstract_lef import named_edges, read_outline  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["box-obstruction", "notch-pin", "no-overlap"],
                        help="M7 closed over the bounding box, notch included; the first signal pin moved "
                             "onto the notch's east-facing edge; the OVERLAP outline left out")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--outline", required=True)
    arguments = parser.parse_args()
    with open(arguments.lef) as lef:
        text = lef.read()

    if arguments.fault == "box-obstruction":
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
        doctored, count = re.subn(r"(\n\s*LAYER M7 ;\n)\s*POLYGON [^;]*;",
                                  rf"\1     RECT  0 0 {size.group(1)} {size.group(2)} ;", text, count=1)
    elif arguments.fault == "notch-pin":
        outline = read_outline(arguments.outline, 1000)
        wall = [edge for edge in named_edges(outline) if edge[0] == "notch_east"]
        if not wall:
            sys.exit(f"{arguments.outline}: no notch")
        _, _, x, low, high = wall[0]
        middle = (low + high) // 2
        pin = re.search(r"\n  PIN (\S+)\n(?:(?!  END).*\n)*?\s*RECT\s+[^;]*;", text)
        if not pin:
            sys.exit(f"{arguments.lef}: no pin with a RECT")
        moved = re.sub(r"RECT\s+[^;]*;", f"RECT  {(x - 240) / 1000:.3f} {middle / 1000:.3f} {x / 1000:.3f} "
                       f"{(middle + 24) / 1000:.3f} ;", pin.group(0))
        doctored, count = text.replace(pin.group(0), moved, 1), 1
        print(f"pin {pin.group(1)} moved to x = {x / 1000:g}, y = {middle / 1000:g}")
    else:
        doctored, count = re.subn(r"\n\s*LAYER OVERLAP ;\n\s*POLYGON [^;]*;", "", text)
    if not count or doctored == text:
        sys.exit(f"{arguments.lef}: nothing to change for {arguments.fault}")
    with open(arguments.output, "w") as lef:
        lef.write(doctored)


if __name__ == "__main__":
    main()
