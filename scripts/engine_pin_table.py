#!/usr/bin/env python3
"""Table of the engine's signal pins, written from the routed engine of release 1.0."""

import argparse
import hashlib
import os
import sys

COLUMNS = "port direction layer x_low y_low x_high y_high place_x place_y orientation"


def microns(value, scale):
    """Database units as microns, exactly, with as many decimals as the scale needs."""
    decimals = len(str(scale)) - 1
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), scale)
    return f"{sign}{whole}.{part:0{decimals}d}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_pins(path):
    """Scale and {port: (direction, layer, box, place, orientation)} of the DEF's signal pins.

    Each pin must have exactly one shape. The box is in die coordinates and database units."""
    scale = None
    pins = {}
    with open(path) as lines:
        words = []
        in_pins = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words += line.split()
        else:
            raise ValueError(f"{path}: no complete PINS section")
    if scale is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")

    # One statement per pin, from "-" to ";"
    statements = []
    for word in words:
        if word == "-":
            statements.append([])
        elif not statements:
            raise ValueError(f"{path}: '{word}' ahead of the first pin")
        else:
            statements[-1].append(word)
    for statement in statements:
        if statement[-1] != ";":
            raise ValueError(f"{path}: pin {statement[0]} does not end with ';'")
        name = statement[0]
        fields = {"USE": "SIGNAL", "LAYER": [], "PLACED": [], "FIXED": []}
        position = 1
        while position < len(statement) - 1:
            word = statement[position]
            if word == "+":
                position += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                fields[word] = statement[position + 1]
                position += 2
            elif word in ("PORT", "SPECIAL"):
                position += 1
            elif word == "LAYER":
                # LAYER name ( x y ) ( x y )
                layer = statement[position + 1]
                numbers = [statement[position + index] for index in (3, 4, 7, 8)]
                fields["LAYER"].append((layer, [int(number) for number in numbers]))
                position += 10
            elif word in ("PLACED", "FIXED"):
                # PLACED ( x y ) orientation
                fields[word].append((int(statement[position + 2]), int(statement[position + 3]),
                                     statement[position + 5]))
                position += 6
            else:
                raise ValueError(f"{path}: pin {name}: '{word}' is not read here")
        if fields["USE"] in ("POWER", "GROUND"):
            continue
        if len(fields["LAYER"]) != 1 or len(fields["PLACED"]) + len(fields["FIXED"]) != 1:
            raise ValueError(f"{path}: pin {name} has {len(fields['LAYER'])} shapes and "
                             f"{len(fields['PLACED']) + len(fields['FIXED'])} places, where one of each is read")
        if fields["FIXED"]:
            raise ValueError(f"{path}: pin {name} is FIXED, where 1.0 has every pin PLACED")
        layer, (x0, y0, x1, y1) = fields["LAYER"][0]
        x, y, orientation = fields["PLACED"][0]
        if orientation != "N":
            raise ValueError(f"{path}: pin {name} is placed {orientation}, where the table takes N only")
        box = (x + x0, y + y0, x + x1, y + y1)
        pins[name] = (fields.get("DIRECTION", "").lower(), layer, box, (x, y), orientation)
    return scale, pins


def table_text(source, scale, pins):
    """The committed table: header, then one line a pin from south to north along the edge."""
    lines = [
        f"# Written by scripts/engine_pin_table.py from {source} (sha256 {sha256(source)}),",
        "# the routed engine of release 1.0; remake it with that script, never by hand.",
        f"# Signal pins of abe_engine, {len(pins)} of them; box and place in um, place as in the DEF.",
        f"# {COLUMNS}",
    ]
    rows = sorted(pins.items(), key=lambda item: ((item[1][2][1] + item[1][2][3]), item[0]))
    for name, (direction, layer, box, place, orientation) in rows:
        numbers = " ".join(microns(value, scale) for value in (*box, *place))
        lines.append(f"{name} {direction} {layer} {numbers} {orientation}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed engine of release 1.0")
    parser.add_argument("--table", required=True, help="pin table to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="derive the table again and compare it")
    parser.add_argument("--pins-only", action="store_true",
                        help="with --check, compare the pins and not the header, for a DEF of a later layout")
    arguments = parser.parse_args()

    try:
        scale, pins = read_pins(arguments.def_file)
        text = table_text(arguments.def_file, scale, pins)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL engine pin table: {error}")
        sys.exit(1)

    if not arguments.check:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as table:
            table.write(text)
        print(f"PASS engine pin table: {len(pins)} pins of {arguments.def_file} written to {arguments.table}")
        return

    try:
        with open(arguments.table) as table:
            committed = table.read()
    except OSError as error:
        print(f"FAIL engine pin table: {error}")
        sys.exit(1)
    def rows(table):
        return [line for line in table.splitlines() if line.strip() and not line.startswith("#")]

    if committed == text or (arguments.pins_only and rows(committed) == rows(text)):
        print(f"PASS engine pin table: {arguments.table} is what {arguments.def_file} gives, {len(pins)} pins"
              f"{' (pins only)' if arguments.pins_only else ''}")
        return

    # Name the ports, then the header lines, that differ
    derived = {line.split()[0]: line for line in text.splitlines() if not line.startswith("#")}
    held = {line.split()[0]: line for line in committed.splitlines() if line.strip() and not line.startswith("#")}
    faults = [f"port {name} is {held.get(name, 'missing')!r} in the table and "
              f"{derived.get(name, 'missing')!r} in the layout"
              for name in sorted(set(derived) | set(held)) if derived.get(name) != held.get(name)]
    header = [line for line in text.splitlines() if line.startswith("#")]
    if not arguments.pins_only and header != [line for line in committed.splitlines() if line.startswith("#")]:
        faults.append("the header differs, such as the source or its checksum")
    if not faults:
        faults.append("the order or spacing of the lines differs")
    for fault in faults[1:20]:
        print(f"  {fault}")
    print(f"FAIL engine pin table: {faults[0]}; {len(faults)} "
          f"{'difference' if len(faults) == 1 else 'differences'} between {arguments.table} "
          f"and what {arguments.def_file} gives")
    sys.exit(1)


if __name__ == "__main__":
    main()
