#!/usr/bin/env python3
"""Runs the flop-name restore on a placed netlist with one flop added that synthesis lacks, once named as a spare and once not."""

import argparse
import os
import re
import subprocess
import sys

RESTORE = os.path.join(os.path.dirname(__file__), "..", "..", "tools", "restore_flop_names.py")


def with_extra_flop(text, name):
    """The netlist with one scan flop more, tied off, ahead of the first endmodule."""
    cell = re.search(r"^\s*(SDFHx\d_ASAP7_75t_\w+)\s", text, re.M)
    if not cell:
        raise SystemExit("FAIL flop names selftest: the placed netlist has no scan flop to copy")
    flop = f" {cell.group(1)} {name} (.CLK(1'b0),\n    .D(1'b0),\n    .SE(1'b0),\n    .SI(1'b0));\n"
    position = text.index("endmodule")
    return text[:position] + flop + text[position:]


def restore(synthesized, placed, out):
    result = subprocess.run([sys.executable, RESTORE, "--synthesized-flops", "^DFFHQN", "--placed-flops", "^SDFH",
                             synthesized, placed, out], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", help="netlist that the layout started from")
    parser.add_argument("placed", help="placed netlist, which must pass the restore as it is")
    parser.add_argument("--out", required=True, help="work folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.placed) as netlist:
        text = netlist.read()

    # Each case: name of the added flop, whether the restore must pass
    cases = [("spare_selftest_flop", True), ("selftest_flop_reg", False)]
    misses = 0
    for name, passes in cases:
        copy = os.path.join(arguments.out, f"{name}.v")
        with open(copy, "w") as netlist:
            netlist.write(with_extra_flop(text, name))
        status, output = restore(arguments.synthesized, copy, os.path.join(arguments.out, f"{name}.restored.v"))
        if passes and status == 0 and "spare flops kept" in output:
            print(f"PASS flop names selftest: {name} is kept as a spare ({output})")
        elif not passes and status != 0 and name in output:
            print(f"PASS flop names selftest: {name} fails the restore ({output})")
        else:
            print(f"FAIL flop names selftest: {name} gave exit code {status}: {output}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
