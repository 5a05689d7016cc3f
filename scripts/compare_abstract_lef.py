#!/usr/bin/env python3
"""LEF abstract against that of an earlier release: equal outside the obstructions, and a
report of how the obstructions differ, layer by layer."""

import argparse
import collections
import hashlib
import sys


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


def split_abstract(path):
    """Lines outside the OBS sections, numbered, and {layer: Counter of shapes} inside them.

    A shape is its keyword and its coordinates as written, so that equal shapes compare equal."""
    outside = []
    shapes = collections.defaultdict(collections.Counter)
    with open(path) as lef:
        lines = lef.read().split("\n")
    inside = False
    layer = None
    statement = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not inside:
            if stripped == "OBS":
                inside = True
                layer = None
            outside.append((number, line))
            continue
        if stripped == "END" and not statement:
            inside = False
            outside.append((number, line))
            continue
        statement += line.split("#", 1)[0].split()
        if not statement or statement[-1] != ";":
            continue
        keyword = statement[0]
        if keyword == "LAYER":
            layer = statement[1]
            shapes[layer]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError(f"{path} line {number}: {keyword} before any LAYER")
            values = statement[1:-1]
            if values[:1] == ["MASK"]:
                values = values[2:]
            shapes[layer][(keyword, tuple(float(value) for value in values))] += 1
        else:
            raise ValueError(f"{path} line {number}: '{keyword}' is not read in an OBS section")
        statement = []
    if inside:
        raise ValueError(f"{path}: an OBS section has no END")
    return outside, shapes


def rectangles(shapes):
    """Rectangles (x0, y0, x1, y1) of a layer's shapes; a polygon counts by its bounding box."""
    boxes = []
    for (_, values), count in shapes.items():
        xs, ys = values[0::2], values[1::2]
        boxes += [(min(xs), min(ys), max(xs), max(ys))] * count
    return boxes


def union_area(boxes):
    """Area covered by the rectangles, by a sweep across x."""
    edges = sorted({x for x0, _, x1, _ in boxes for x in (x0, x1)})
    by_left = sorted(boxes)
    area = 0.0
    active = []
    start = 0
    for left, right in zip(edges, edges[1:]):
        while start < len(by_left) and by_left[start][0] <= left:
            active.append(by_left[start])
            start += 1
        active = [box for box in active if box[2] > left]
        spans = sorted((box[1], box[3]) for box in active if box[2] >= right)
        covered = 0.0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def shape_text(shape):
    keyword, values = shape
    return f"{keyword} " + " ".join(f"{value:g}" for value in values)


def compare(arguments):
    reference_outside, reference_shapes = split_abstract(arguments.reference)
    outside, shapes = split_abstract(arguments.lef)
    failures = []

    # Every line outside the obstructions, in order
    for (number, line), (reference_number, reference_line) in zip(outside, reference_outside):
        if line != reference_line:
            failures.append(f"line {number} reads '{line.strip()}' where the reference's line "
                            f"{reference_number} reads '{reference_line.strip()}'")
    if len(outside) != len(reference_outside):
        failures.append(f"{len(outside)} lines outside the obstructions against the reference's "
                        f"{len(reference_outside)}")

    # Obstructions, layer by layer
    rows = []
    listing = []
    for layer in sorted(set(shapes) | set(reference_shapes)):
        before, after = reference_shapes.get(layer, collections.Counter()), shapes.get(layer, collections.Counter())
        removed, added = before - after, after - before
        area_before, area_after = union_area(rectangles(before)), union_area(rectangles(after))
        rows.append((layer, sum(before.values()), sum(after.values()), sum(removed.values()),
                     sum(added.values()), area_before, area_after))
        for name, group in (("removed", removed), ("added", added)):
            for shape, count in sorted(group.items()):
                listing += [f"{layer} {name} {shape_text(shape)}"] * count

    changed = [row for row in rows if row[3] or row[4]]
    lines = [f"Obstructions of {arguments.lef} against {arguments.reference}",
             f"  {arguments.lef} sha256 {sha256(arguments.lef)}",
             f"  {arguments.reference} sha256 {sha256(arguments.reference)}",
             "",
             "layer     shapes before  shapes after  removed  added  area before um2  area after um2"]
    for layer, before, after, removed, added, area_before, area_after in rows:
        lines.append(f"{layer:<8} {before:>14} {after:>13} {removed:>8} {added:>6} {area_before:>16.4f} "
                     f"{area_after:>15.4f}")
    lines += ["", f"Shapes removed and added ({len(listing)}), layer by layer", *listing, ""]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines))

    print(f"abstract {arguments.lef} against {arguments.reference}: {len(outside)} lines outside the "
          f"obstructions, obstructions on {len(rows)} layers, {len(changed)} of them changed")
    for layer, before, after, removed, added, _, _ in changed:
        print(f"  {layer}: {removed} of {before} shapes removed, {added} added")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL abstract against release: {failures[0]}; {len(failures)} "
              f"{'difference' if len(failures) == 1 else 'differences'} outside the obstructions")
        sys.exit(1)
    print(f"PASS abstract against release: equal outside the obstructions, which differ on "
          f"{len(changed)} of {len(rows)} layers" + (f" (report {arguments.report})" if arguments.report else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True, help="the earlier release's abstract")
    parser.add_argument("--report", help="file for the table and listing of obstruction changes")
    arguments = parser.parse_args()
    try:
        compare(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL abstract against release: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
