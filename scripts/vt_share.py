#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a level's netlist."""

import argparse
import collections
import re
import sys

# Cells without logic: fill, well taps and decoupling capacitors
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def cell_counts(path):
    """Instances per cell type in the netlist's statements."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    counts = collections.Counter()
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        counts[words[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    arguments = parser.parse_args()

    failed = False
    for item in arguments.netlists:
        level, _, path = item.partition("=")
        try:
            counts = cell_counts(path)
        except OSError as error:
            print(f"FAIL vt share: {level}: {error.strerror}: {path}")
            failed = True
            continue

        standard = {cell: count for cell, count in counts.items() if STANDARD_CELL.search(cell)}
        physical = sum(count for cell, count in standard.items() if PHYSICAL_ONLY.match(cell))
        logic = sum(standard.values()) - physical
        slvt = sum(count for cell, count in standard.items()
                   if cell.endswith("_SL") and not PHYSICAL_ONLY.match(cell))
        if logic == 0:
            print(f"FAIL vt share: {level}: no standard cells in {path}")
            failed = True
            continue

        share = 100.0 * slvt / logic
        verdict = "ok" if share <= arguments.limit else "over the limit"
        print(f"{level}: {slvt} SLVT of {logic} cells, {share:.1f}% (limit {arguments.limit:g}%), "
              f"{physical} fill, tap and decap cells left out, {verdict}")
        if share > arguments.limit:
            print(f"FAIL vt share: {level} has {share:.1f}% SLVT cells")
            failed = True

    if failed:
        sys.exit(1)
    print("PASS vt share")


if __name__ == "__main__":
    main()
