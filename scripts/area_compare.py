#!/usr/bin/env python3
"""Cells and cell area of two layouts of a level by class, from their area accounts.

Reads the final-stage account (LEVEL.final.account.txt) of each layout and
prints a reStructuredText table with one row per class, hold buffers by cause.
"""

import argparse
import re
import sys

# Class of the account, and detail for hold, to the row of the table
ROWS = [
    ("synthesis, scan swap and resizing", lambda kind, detail: kind in ("synthesis", "scan swap", "synthesis, resized")),
    ("port buffers", lambda kind, detail: kind == "port buffers"),
    ("repairs of setup and limits", lambda kind, detail: kind.startswith(("setup repair", "repair"))),
    ("clock tree and trunk", lambda kind, detail: kind in ("clock tree", "clock trunk and delays")),
    ("scan stitch and ties", lambda kind, detail: kind in ("scan stitch", "ties")),
    ("hold, port budgets", lambda kind, detail: kind == "hold" and detail == "port budgets"),
    ("hold, scan", lambda kind, detail: kind == "hold" and detail.startswith("scan")),
    ("hold, into memories", lambda kind, detail: kind == "hold" and detail == "functional, into memories"),
    ("hold, other", lambda kind, detail: kind == "hold" and not detail.startswith(("port budgets", "scan", "functional, into"))),
    ("spares", lambda kind, detail: kind == "spares"),
    ("cells of the 1.1 ECO", lambda kind, detail: kind == "unclassified"),
    ("taps", lambda kind, detail: kind == "taps"),
    ("decaps", lambda kind, detail: kind == "decaps"),
    ("fill", lambda kind, detail: kind == "fill"),
    ("SRAMs and tiles", lambda kind, detail: kind == "macros"),
]
LINE = re.compile(r"^(?P<kind>\S.*?)\s{2,}(?:(?P<detail>\S.*?)\s{2,})?(?P<stage>\S.*?)\s{2,}(?P<cells>\d+)\s+(?P<area>-?[\d.]+)\s+-?[\d.]+$")


def read_account(path):
    totals = {}
    removed = 0.0
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("class ")), None)
    if start is None:
        raise ValueError(f"{path}: no class table")
    for line in lines[start + 1:]:
        if not line.strip():
            break
        if line.startswith("synthesis, removed"):
            removed = float(line.split()[-1])
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        kind, detail = match["kind"], match["detail"] or ""
        if kind not in ("hold", "repair of limits", "synthesis, resized") and match["detail"]:
            # A class without detail whose stage name has two words
            detail = ""
        row = next((name for name, test in ROWS if test(kind, detail)), None)
        if row is None:
            raise ValueError(f"{path}: class {kind!r} has no row")
        cells, area = totals.get(row, (0, 0.0))
        totals[row] = (cells + int(match["cells"]), area + float(match["area"]))
    cells, area = totals.get(ROWS[0][0], (0, 0.0))
    totals[ROWS[0][0]] = (cells, area + removed)
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--names", nargs=2, default=("1.1", "2.0"))
    arguments = parser.parse_args()
    try:
        before, after = read_account(arguments.before), read_account(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL area compare: {error}")
        return 1

    header = ("class", f"{arguments.names[0]} cells", "area µm²", f"{arguments.names[1]} cells", "area µm²")
    rows = [header]
    for name, _ in ROWS:
        if name not in before and name not in after:
            continue
        b, a = before.get(name, (0, 0.0)), after.get(name, (0, 0.0))
        rows.append((name, f"{b[0]:,}", f"{b[1]:,.2f}", f"{a[0]:,}", f"{a[1]:,.2f}"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)))
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
