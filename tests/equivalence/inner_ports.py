#!/usr/bin/env python3
"""Copy of a flat netlist with chosen output ports kept as inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--inner", action="append", required=True, metavar="PORT",
                        help="output port to keep as a wire only")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    module = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit("FAIL inner ports: no module header")
    if re.search(r"\bmodule\b", text[module.end():]):
        sys.exit("FAIL inner ports: more than one module")
    ports = [port.strip() for port in module.group(2).split(",")]

    # Header
    for port in arguments.inner:
        if port not in ports:
            sys.exit(f"FAIL inner ports: {port} is not a port of {module.group(1)}")
    kept = [port for port in ports if port not in arguments.inner]
    header = f"module {module.group(1)} (\n    " + ",\n    ".join(kept) + ");"
    text = text[:module.start()] + header + text[module.end():]

    # Declarations
    for port in arguments.inner:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"FAIL inner ports: {count} output declarations of {port}")

    with open(arguments.output, "w") as copy:
        copy.write(text)
    print(f"inner ports: {', '.join(arguments.inner)} kept inside of {module.group(1)}")


if __name__ == "__main__":
    main()
