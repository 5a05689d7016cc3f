#!/usr/bin/env python3
"""Copy of the tile's LEF abstract with one change, for the self-test of its comparison with
release 1.0."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=["pin-moved", "size", "obstruction-moved"],
                        help="the first pin's shape one M4 track north; the SIZE line widened by one "
                             "site; the first M4 obstruction one M4 track north")
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.lef) as lef:
        text = lef.read()

    def north(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} ;"

    if arguments.change == "pin-moved":
        pin = re.search(r"\n  PIN (\S+)\n(?:(?!  END).*\n)*?\s*RECT\s+[^;]*;", text)
        if not pin:
            sys.exit(f"{arguments.lef}: no pin with a RECT")
        moved = re.sub(r"(RECT\s+)([^;]*?)\s*;", north, pin.group(0))
        doctored = text.replace(pin.group(0), moved, 1)
        print(f"pin {pin.group(1)} moved one track north")
    elif arguments.change == "size":
        doctored = re.sub(r"^(\s*SIZE\s+)(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.054:g}",
                          text, count=1, flags=re.M)
    else:
        start = text.index("\n  OBS\n")
        layer = re.compile(r"\n    LAYER M4 ;\n(\s*RECT\s+)([^;]*?)\s*;").search(text, start)
        if not layer:
            sys.exit(f"{arguments.lef}: no M4 obstruction")
        moved = re.sub(r"(RECT\s+)([^;]*?)\s*;", north, layer.group(0))
        doctored = text[:layer.start()] + moved + text[layer.end():]
    if doctored == text:
        sys.exit(f"{arguments.lef}: nothing to change for {arguments.change}")
    with open(arguments.output, "w") as lef:
        lef.write(doctored)


if __name__ == "__main__":
    main()
