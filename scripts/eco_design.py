#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(arguments.copy, path)
        if not os.path.exists(full):
            sys.exit(f"FAIL eco design: {full} is missing")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench runs from the project's root and finds its vectors by the
    # cases argument, which points it at the copy's own.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{arguments_line} +cases={cases}" for arguments_line in bench["plusargs"]]
    for key in ("model",):
        if design.get(key):
            design[key] = moved(design[key])

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"PASS eco design: {arguments.out}")


if __name__ == "__main__":
    main()
