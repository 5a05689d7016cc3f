#!/usr/bin/env python3
"""The base's synthesized netlist with the derived patch applied, as the ECO applies it.

The new cells of the patch file are added with their own nets, their inputs
on the outputs of the named base registers, and each join puts an inverter
on the enable register's output and an AO21 at the joined register's data
input, as the ECO stage does on the layout.
"""

import argparse
import re
import sys

SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


def tcl_list(text):
    """Split a Tcl list into its elements, braces kept as nesting."""
    items = []
    depth = 0
    word = ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
            elif depth == 0:
                items.append(word)
                word = ""
        elif character.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += character
    if word:
        items.append(word)
    if depth:
        raise ValueError("unbalanced braces")
    return items


def read_patch(path):
    text = open(path).read()
    cells = re.search(r"set eco_cells \{\n(.*?)\n\}\n", text, re.S)
    joins = re.search(r"set eco_joins \{\n(.*?)\n\}\n", text, re.S)
    if not cells or not joins:
        sys.exit(f"FAIL eco netlist: {path} has no cell or join list")
    return tcl_list(cells.group(1)), tcl_list(joins.group(1))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patch", required=True, help="patch file of the derivation")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.base).read()
    cells, joins = read_patch(arguments.patch)

    # Output net of each base register, by its source name
    outputs = {}
    data = {}
    for match in re.finditer(r"^  (DFF\S+) (\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        register = SUFFIX.sub("", name.lstrip("\\"))
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        outputs[register] = pins.get("QN", "").strip()
        data[register] = (match.start(3), match.end(3), body)

    def net_of(source):
        kind = source[0]
        if kind == "net":
            return escaped(source[1])
        if kind == "register":
            if source[1] not in outputs or source[2] != "QN":
                sys.exit(f"FAIL eco netlist: no output {source[2]} of register {source[1]}")
            return outputs[source[1]]
        if kind in ("port", "clock"):
            return escaped(source[1])
        sys.exit(f"FAIL eco netlist: source {source} is not handled")

    wires = set()
    lines = []
    for cell in cells:
        name, master, pins = tcl_list(cell)
        pins = tcl_list(pins)
        connections = []
        for pin, source in zip(pins[0::2], pins[1::2]):
            source = tcl_list(source)
            if source[0] == "net":
                wires.add(source[1])
            connections.append(f".{pin}({net_of(source)})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")

    # Joins at the data inputs of the joined registers
    replacements = []
    for index, join in enumerate(joins):
        joined, source, enable = tcl_list(join)
        source = tcl_list(source)
        if joined not in data or enable not in outputs:
            sys.exit(f"FAIL eco netlist: join {joined} or its enable {enable} is not a base register")
        start, end, body = data[joined]
        old = re.search(r"\.D\(([^()]*?)\)", body)
        if not old:
            sys.exit(f"FAIL eco netlist: register {joined} has no data input")
        enable_net = f"eco_join_enable_net_{index}"
        joined_net = f"eco_join_net_{index}"
        wires.update([enable_net, joined_net])
        lines.append(f"  INVx1_ASAP7_75t_R eco_join_enable_{index} (.A({outputs[enable]}), .Y({enable_net}));")
        lines.append(f"  AO21x1_ASAP7_75t_R eco_join_{index} (.A1({net_of(source)}), .A2({enable_net}), "
                     f".B({old.group(1).strip()}), .Y({joined_net}));")
        replacements.append((start, end, body.replace(old.group(0), f".D({joined_net})")))

    for start, end, body in sorted(replacements, reverse=True):
        text = text[:start] + body + text[end:]
    declarations = "".join(f"  wire {escaped(wire)};\n" for wire in sorted(wires))
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    header = re.search(r"^module [^;]*;\n", text, re.M | re.S)
    text = text[:header.end()] + declarations + text[header.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"PASS eco netlist: {len(cells)} cells and {len(joins)} joins added to {arguments.base}")


if __name__ == "__main__":
    main()
