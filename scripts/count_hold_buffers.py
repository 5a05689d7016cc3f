#!/usr/bin/env python3
"""Count the hold buffers of one cause in an area account, against a bound."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="LEVEL.final.instances.tsv of the area account")
    parser.add_argument("--detail", required=True, help="cause of the hold buffers, such as 'port budgets'")
    parser.add_argument("--max", type=int, required=True)
    arguments = parser.parse_args()

    counts = {}
    try:
        with open(arguments.instances) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    print(f"FAIL hold buffers: {arguments.instances}:{number} has {len(fields)} fields, not 7")
                    return 1
                instance, master, stage, kind, detail, area, buses = fields
                if kind == "hold" and detail == arguments.detail:
                    for bus in buses.split(", ") if buses else ["(none)"]:
                        counts[bus] = counts.get(bus, 0) + 1
                    counts.setdefault("", 0)
                    counts[""] += 1
    except OSError as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    total = counts.pop("", 0)
    for bus, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{bus:24s} {count:6d}")
    verdict = "PASS" if total <= arguments.max else "FAIL"
    print(f"{verdict} hold buffers: {total} on {arguments.detail}, at most {arguments.max}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
