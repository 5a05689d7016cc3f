#!/usr/bin/env python3
"""LEF abstract of a hardened level against the die polygon of its routed database."""

import argparse
import sys


def read_outline(path, scale):
    """Die polygon from the file of x y lines in um, as integer database units."""
    points = []
    with open(path) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                x, y = line.split()
                points.append((round(float(x) * scale), round(float(y) * scale)))
    if len(points) < 4:
        raise ValueError(f"{path}: {len(points)} points make no outline")
    return points


def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF file, in um."""
    with open(path) as lef:
        words = []
        for line in lef:
            words += line.split("#", 1)[0].replace(";", " ; ").split()
    macro = {"pins": {}, "obstructions": {}, "scale": 1000, "name": None, "size": None}
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    def shapes(into, stop):
        """LAYER, RECT and POLYGON statements up to END, into {layer: [polygon]}."""
        nonlocal position
        layer = None
        while words[position] != stop:
            keyword = words[position]
            if keyword == "LAYER":
                layer = statement()[1]
                into.setdefault(layer, [])
            elif keyword in ("RECT", "POLYGON"):
                found = statement()[1:]
                if found and found[0] == "MASK":
                    found = found[2:]
                values = [float(value) for value in found]
                if layer is None:
                    raise ValueError(f"{path}: {keyword} before any LAYER")
                if keyword == "RECT":
                    x0, y0, x1, y1 = values[-4:]
                    into[layer].append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
                else:
                    into[layer].append(list(zip(values[0::2], values[1::2])))
            else:
                statement()
        position += 1

    macros = 0
    while position < len(words):
        keyword = words[position]
        if keyword == "UNITS":
            while words[position] != "END":
                found = statement()
                if found[:2] == ["DATABASE", "MICRONS"]:
                    macro["scale"] = int(float(found[2]))
            position += 2
        elif keyword == "MACRO":
            macros += 1
            macro["name"] = words[position + 1]
            position += 2
            while not (words[position] == "END" and words[position + 1] == macro["name"]):
                keyword = words[position]
                if keyword == "SIZE":
                    found = statement()
                    macro["size"] = (float(found[1]), float(found[3]))
                elif keyword == "PIN":
                    name = words[position + 1]
                    position += 2
                    pin = {"use": "SIGNAL", "direction": None, "shapes": {}}
                    while not (words[position] == "END" and words[position + 1] == name):
                        if words[position] == "PORT":
                            position += 1
                            shapes(pin["shapes"], "END")
                        else:
                            found = statement()
                            if found[0] == "USE":
                                pin["use"] = found[1]
                            elif found[0] == "DIRECTION":
                                pin["direction"] = found[1]
                    position += 2
                    macro["pins"][name] = pin
                elif keyword == "OBS":
                    position += 1
                    shapes(macro["obstructions"], "END")
                else:
                    statement()
            position += 2
        elif keyword == "END" and position + 1 < len(words) and words[position + 1] == "LIBRARY":
            break
        else:
            statement()
    if macros != 1:
        raise ValueError(f"{path}: {macros} macros where the abstract must have one")
    return macro


def slabs(polygon):
    """A rectilinear polygon as disjoint rectangles (x0, y0, x1, y1), one row of them per slab."""
    ys = sorted({y for _, y in polygon})
    edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1])]
    for a, b in edges:
        if a[0] != b[0] and a[1] != b[1]:
            raise ValueError(f"edge {a} to {b} is not rectilinear")
    rectangles = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        xs = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(xs[0::2], xs[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def overlap(first, second):
    """Area shared by two rectangles."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def area(rectangles):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rectangles)


def union_area(rectangles):
    """Area covered by possibly overlapping rectangles, on a grid of their own edges."""
    xs = sorted({x for x0, _, x1, _ in rectangles for x in (x0, x1)})
    ys = sorted({y for _, y0, _, y1 in rectangles for y in (y0, y1)})
    covered = set()
    for x0, y0, x1, y1 in rectangles:
        for i in range(xs.index(x0), xs.index(x1)):
            for j in range(ys.index(y0), ys.index(y1)):
                covered.add((i, j))
    return sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in covered)


def named_edges(polygon):
    """Edges of the outline as (name, axis, coordinate, low, high); the inner of two edges that
    face one side belongs to the notch."""
    signed = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(polygon, polygon[1:] + polygon[:1]))
    edges = []
    for a, b in zip(polygon, polygon[1:] + polygon[:1]):
        if a[0] == b[0]:
            side = "east" if (b[1] > a[1]) == (signed > 0) else "west"
            edges.append([side, "x", a[0], min(a[1], b[1]), max(a[1], b[1])])
        else:
            side = "south" if (b[0] > a[0]) == (signed > 0) else "north"
            edges.append([side, "y", a[1], min(a[0], b[0]), max(a[0], b[0])])
    for edge in edges:
        rivals = [other[2] for other in edges if other[0] == edge[0]]
        outer = max(rivals) if edge[0] in ("east", "north") else min(rivals)
        if edge[2] != outer:
            edge[0] = "notch_" + edge[0]
    return edges


def touched_edges(rectangle, edges):
    x0, y0, x1, y1 = rectangle
    touched = set()
    for name, axis, coordinate, low, high in edges:
        if axis == "x" and coordinate in (x0, x1) and y1 > low and y0 < high:
            touched.add(name)
        if axis == "y" and coordinate in (y0, y1) and x1 > low and x0 < high:
            touched.add(name)
    return touched


def check(arguments):
    macro = read_lef(arguments.lef)
    scale = macro["scale"]
    outline = read_outline(arguments.outline, scale)
    outline_slabs = slabs(outline)
    outline_area = area(outline_slabs)

    def units(polygon):
        return [(round(x * scale), round(y * scale)) for x, y in polygon]

    def outside(polygon):
        """Area of the shape that lies off the outline."""
        pieces = slabs(units(polygon))
        return area(pieces) - sum(overlap(piece, part) for piece in pieces for part in outline_slabs)

    failures = []
    if arguments.macro and macro["name"] != arguments.macro:
        failures.append(f"the macro is {macro['name']}, not {arguments.macro}")

    # Size against the bounding box of the die
    box = (min(x for x, _ in outline), min(y for _, y in outline),
           max(x for x, _ in outline), max(y for _, y in outline))
    if box[:2] != (0, 0):
        failures.append(f"the die does not start at the origin: {box[:2]}")
    size = tuple(round(value * scale) for value in macro["size"] or (0, 0))
    if size != box[2:]:
        failures.append(f"SIZE {macro['size']} against the die's bounding box "
                        f"{box[2] / scale:g} by {box[3] / scale:g}")

    # The outline on the OVERLAP layer, where the die is no rectangle
    rectangle = area(outline_slabs) == (box[2] - box[0]) * (box[3] - box[1])
    overlap_shapes = macro["obstructions"].get("OVERLAP", [])
    if not rectangle or overlap_shapes:
        pieces = [piece for shape in overlap_shapes for piece in slabs(units(shape))]
        if not pieces:
            failures.append("no OVERLAP shape gives the outline, which is not a rectangle")
        elif any(outside(shape) for shape in overlap_shapes) or union_area(pieces) != outline_area:
            failures.append(f"the OVERLAP shapes cover {union_area(pieces) / scale ** 2:.3f} um2 "
                            f"against the die's {outline_area / scale ** 2:.3f} um2")

    # Obstructions inside the outline, so the notch is free
    for layer, shapes in sorted(macro["obstructions"].items()):
        off = sum(outside(shape) for shape in shapes)
        if off:
            failures.append(f"obstructions on {layer} reach {off / scale ** 2:.3f} um2 off the outline")
    for layer in arguments.closed_layers:
        pieces = [piece for shape in macro["obstructions"].get(layer, []) for piece in slabs(units(shape))]
        covered = union_area([(max(a, c), max(b, d), min(e, g), min(f, h))
                              for a, b, e, f in pieces for c, d, g, h in outline_slabs
                              if overlap((a, b, e, f), (c, d, g, h))])
        if covered != outline_area:
            failures.append(f"{layer} is obstructed over {covered / scale ** 2:.3f} um2 of the die's "
                            f"{outline_area / scale ** 2:.3f} um2")

    # Pins inside the outline, signal pins on the given edges only
    edges = named_edges(outline)
    signal_pins = 0
    for name, pin in sorted(macro["pins"].items()):
        shapes = [shape for layer_shapes in pin["shapes"].values() for shape in layer_shapes]
        if not shapes:
            failures.append(f"pin {name} has no shape")
            continue
        for shape in shapes:
            if outside(shape):
                failures.append(f"pin {name} reaches off the outline")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        for shape in shapes:
            pieces = slabs(units(shape))
            touched = set().union(*(touched_edges(piece, edges) for piece in pieces))
            if not touched:
                failures.append(f"pin {name} is not on an edge")
            elif not touched <= set(arguments.pin_edges):
                failures.append(f"pin {name} is on the {' and '.join(sorted(touched))} edge")

    edge_names = ", ".join(f"{name} ({'x' if axis == 'x' else 'y'} = {coordinate / scale:g})"
                           for name, axis, coordinate, _, _ in edges)
    print(f"abstract {arguments.lef}: macro {macro['name']}, {signal_pins} signal pins, "
          f"obstructions on {len(macro['obstructions'])} layers; die edges {edge_names}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL abstract: {macro['name']}: {len(failures)} {'fault' if len(failures) == 1 else 'faults'}, "
              f"such as {failures[0]}")
        sys.exit(1)
    print(f"PASS abstract: {macro['name']}: outline, obstructions and pins agree with the die")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--outline", required=True, help="die polygon, x y in um a line")
    parser.add_argument("--macro", help="name the macro must have")
    parser.add_argument("--pin-edges", nargs="+", required=True,
                        help="edges that may carry signal pins: west, east, south, north")
    parser.add_argument("--closed-layers", nargs="*", default=[],
                        help="layers whose obstructions must cover the whole outline")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL abstract: {arguments.lef}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
