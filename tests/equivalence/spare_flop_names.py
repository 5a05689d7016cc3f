#!/usr/bin/env python3
"""Runs the flop-name restore on a placed netlist with one flop added that synthesis lacks, named as a spare, as a used spare and as neither."""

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


def with_extra_register(text, name):
    """The synthesized netlist with one register more, ahead of the first endmodule."""
    cell = re.search(r"^\s*(DFFHQNx\d_ASAP7_75t_\w+)\s", text, re.M)
    if not cell:
        raise SystemExit("FAIL flop names selftest: the synthesized netlist has no flop to copy")
    register = f" {cell.group(1)} \\{name}$_DFF_P_  (.CLK(1'b0),\n    .D(1'b0));\n"
    position = text.index("endmodule")
    return text[:position] + register + text[position:]


def restore(synthesized, placed, out, used=None):
    options = ["--used-spares", used] if used else []
    result = subprocess.run([sys.executable, RESTORE, "--synthesized-flops", "^DFFHQN", "--placed-flops", "^SDFH",
                             *options, synthesized, placed, out], capture_output=True, text=True)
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

    # A used spare flop must take the register that synthesis has left over,
    # and fails where none is left.
    with open(arguments.synthesized) as netlist:
        synthesized = netlist.read()
    changed = os.path.join(arguments.out, "synthesized_changed.v")
    with open(changed, "w") as netlist:
        netlist.write(with_extra_register(synthesized, "selftest_taken"))
    used = os.path.join(arguments.out, "used_spares.txt")
    with open(used, "w") as listing:
        listing.write("spare_selftest_flop CLK D SE SI QN\n")

    # Each case: name of the added flop, synthesized netlist, list of used
    # spares, text that a pass must print or None where the restore must fail
    cases = [("spare_selftest_flop", arguments.synthesized, None, "spare flops kept"),
             ("selftest_flop_reg", arguments.synthesized, None, None),
             ("spare_selftest_flop", changed, used, "used spare spare_selftest_flop as selftest_taken"),
             ("spare_selftest_flop", arguments.synthesized, used, None)]
    misses = 0
    for number, (name, source, listing, expected) in enumerate(cases):
        copy = os.path.join(arguments.out, f"{name}.v")
        with open(copy, "w") as netlist:
            netlist.write(with_extra_flop(text, name))
        restored = os.path.join(arguments.out, f"{name}.{number}.restored.v")
        status, output = restore(source, copy, restored, listing)
        label = f"{name}{' listed as used' if listing else ''}"
        if expected and status == 0 and expected in output:
            print(f"PASS flop names selftest: {label} passes the restore ({output})")
        elif not expected and status != 0 and name in output:
            print(f"PASS flop names selftest: {label} fails the restore ({output})")
        else:
            print(f"FAIL flop names selftest: {label} gave exit code {status}: {output}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
