#!/usr/bin/env python3
"""Static IR drop across the hierarchy: the tile's and the engine's drops add."""

import argparse
import json
import re
import sys

# Shares of the 2% limit per rail (Requirements, Power)
LIMITS = {"abe_tile": 0.5, "abe_engine": 1.5}
TOTAL = 2.0


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise ValueError(f"{path}: no passing ir check")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %", item["text"])
        if not match or not value:
            raise ValueError(f"{path}: unread ir item {item['name']!r}: {item['text']!r}")
        drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        raise ValueError(f"{path}: rails {sorted(drops)}, not VDD and VSS")
    # A configuration's variant (abe_engine-eco) is the level it varies.
    return report.get("name", "").split("-", 1)[0], drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/abe_tile/report.json")
    parser.add_argument("--engine", default="build/signoff/abe_engine/report.json")
    options = parser.parse_args()

    try:
        levels = dict(rail_drops(path) for path in (options.tile, options.engine))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir_split {error}")
        return 1
    if set(levels) != set(LIMITS):
        print(f"FAIL ir_split reports of {sorted(levels)}, not {sorted(LIMITS)}")
        return 1

    failed = False
    for rail in ("VDD", "VSS"):
        parts = {level: levels[level][rail] for level in LIMITS}
        total = sum(parts.values())
        over = [level for level, drop in parts.items() if drop > LIMITS[level]]
        verdict = "FAIL" if over or total > TOTAL else "PASS"
        failed |= verdict == "FAIL"
        shares = ", ".join(f"{level} {drop:.4f}% of {LIMITS[level]}" for level, drop in parts.items())
        print(f"{verdict} ir_split {rail} {total:.4f}% of {TOTAL} ({shares})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
