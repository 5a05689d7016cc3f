#!/usr/bin/env python3
"""Liberty models of the hardened levels against their routed layouts and port budgets."""

import argparse
import re
import sys

# Liberty tokens: comments, strings, punctuation, line continuations and words
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_groups(text):
    """Liberty text as nested groups: (kind, arguments, attributes, children)."""
    tokens = [next(group for group in match.groups()[1:] if group is not None)
              for match in TOKEN.finditer(text) if not match.group(1) and not match.group(4)]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:close] if value != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return (kind, arguments, attributes, children)

    return group("file", [])


def model_cell(path):
    """Name and ports of the one cell of a Liberty model: {port: (direction, (high, low) or None)}."""
    with open(path) as library:
        top = liberty_groups(library.read())
    libraries = [child for child in top[3] if child[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: no library group")
    library = libraries[0]
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells where the model must have one")
    types = {}
    for child in library[3]:
        if child[0] == "type":
            types[child[1][0]] = (int(child[2]["bit_from"]), int(child[2]["bit_to"]))

    ports = {}
    for child in cells[0][3]:
        if child[0] == "pin":
            ports[child[1][0]] = (child[2].get("direction"), None)
        elif child[0] == "bus":
            bus_type = child[2].get("bus_type")
            if bus_type not in types:
                raise ValueError(f"{path}: bus {child[1][0]} has no known type")
            directions = {pin[2].get("direction") for pin in child[3] if pin[0] == "pin"}
            directions.add(child[2].get("direction"))
            directions.discard(None)
            if len(directions) != 1:
                raise ValueError(f"{path}: bus {child[1][0]} has the directions {sorted(directions)}")
            ports[child[1][0]] = (directions.pop(), types[bus_type])
    for name, (direction, width) in ports.items():
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"{path}: port {name} has no direction")
    return cells[0][1][0], ports


def write_wrapper(arguments):
    """A top module with the model's ports, which holds one instance of the model."""
    cell, ports = model_cell(arguments.library)
    lines = [f"// Top for timing the model {cell}, written by scripts/liberty_check.py from {arguments.library}",
             f"module {arguments.top} ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  {cell} u_model (\n    {connections});", "endmodule", ""]
    with open(arguments.output, "w") as netlist:
        netlist.write("\n".join(lines))
    print(f"wrapper {arguments.output}: {len(ports)} ports of {cell}")


def read_reports(path):
    """A session's lines of name, check, value in ps, start and end of the path:
    {(name, check): (value or None, start, end)}."""
    reports = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 3 and words[2] == "none":
                reports[(words[0], words[1])] = (None, "", "")
            elif len(words) == 5:
                reports[(words[0], words[1])] = (float(words[2]), words[3], words[4])
            else:
                raise ValueError(f"{path} line {number} unparsed: {line.strip()}")
    if not reports:
        raise ValueError(f"{path} holds no report")
    return reports


def compare(arguments):
    """Table of the model against the routed level; fails past the tolerance."""
    try:
        level = read_reports(arguments.level)
        model = read_reports(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL liberty models: {arguments.name}: {error}")
        sys.exit(1)

    print(f"{arguments.name}: the model's arcs against the routed level, ps; the tolerance is "
          f"{arguments.tolerance_ps:g} ps or {arguments.tolerance_share * 100:g}% of the level's value")
    print(f"{'port':<18} {'check':<6} {'level':>9} {'model':>9} {'diff':>7}  {'result':<10} path in the level")
    failed = []
    for (port, check), (value, start, end) in level.items():
        other = model.get((port, check), (None, "", ""))[0]
        if value is None or other is None:
            side = "level" if value is None else "model"
            print(f"{port:<18} {check:<6} {'':>9} {'':>9} {'':>7}  {'no path':<10} in the {side}")
            failed.append(f"{port} {check}: no path in the {side}")
            continue
        difference = other - value
        allowed = max(arguments.tolerance_ps, arguments.tolerance_share * abs(value))
        result = "ok" if abs(difference) <= allowed else "over"
        if result != "ok":
            failed.append(f"{port} {check} {difference:+.2f} ps against {allowed:.2f}")
        path = start if check in ("late", "early") else end
        print(f"{port:<18} {check:<6} {value:9.2f} {other:9.2f} {difference:+7.2f}  {result:<10} {path}")
    for key in sorted(set(model) - set(level)):
        failed.append(f"{key[0]} {key[1]}: only in the model's report")

    if failed:
        print(f"FAIL liberty models: {arguments.name}: {len(failed)} of {len(level)} checks, such as {failed[0]}")
        sys.exit(1)
    print(f"PASS liberty models: {arguments.name}: {len(level)} checks within tolerance")


def budgets(arguments):
    """Worst slack of the model by port group under the level's budgets; fails on a miss."""
    try:
        model = read_reports(arguments.model)
        level = read_reports(arguments.level) if arguments.level else {}
    except (OSError, ValueError) as error:
        print(f"FAIL port budgets: {arguments.name}: {error}")
        sys.exit(1)

    print(f"{arguments.name}: worst slack of the model under the port budgets, ps, beside the routed level's")
    print(f"{'group':<16} {'check':<6} {'model':>9} {'level':>9}  {'result':<7} worst port of the model")
    failed = []
    for (group, check), (slack, start, end) in model.items():
        from_level = level.get((group, check), (None,))[0]
        shown = f"{from_level:9.2f}" if from_level is not None else f"{'':>9}"
        if slack is None:
            print(f"{group:<16} {check:<6} {'':>9} {shown}  {'no path':<7}")
            failed.append(f"{group} {check}: no path")
            continue
        result = "ok" if slack >= 0 else "missed"
        if slack < 0:
            failed.append(f"{group} {check} {slack:.2f} ps")
        port = start if check in ("setup", "hold") else end
        print(f"{group:<16} {check:<6} {slack:9.2f} {shown}  {result:<7} {port}")
    if failed:
        print(f"FAIL port budgets: {arguments.name}: {len(failed)} of {len(model)}, such as {failed[0]}")
        sys.exit(1)
    print(f"PASS port budgets: {arguments.name}: {len(model)} groups and checks met")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help=write_wrapper.__doc__)
    wrapper.add_argument("library")
    wrapper.add_argument("output")
    wrapper.add_argument("--top", default="model_top")
    wrapper.set_defaults(run=write_wrapper)

    table = commands.add_parser("compare", help=compare.__doc__)
    table.add_argument("--name", required=True, help="level and corner, as the result lines give them")
    table.add_argument("--level", required=True, help="reports of the routed level")
    table.add_argument("--model", required=True, help="reports of the model")
    table.add_argument("--tolerance-ps", type=float, default=2.0)
    table.add_argument("--tolerance-share", type=float, default=0.01)
    table.set_defaults(run=compare)

    slack = commands.add_parser("budgets", help=budgets.__doc__)
    slack.add_argument("--name", required=True, help="level and corner, as the result lines give them")
    slack.add_argument("--model", required=True, help="group slacks of the model")
    slack.add_argument("--level", help="group slacks of the routed level, shown beside them")
    slack.set_defaults(run=budgets)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except ValueError as error:
        print(f"FAIL liberty models: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
