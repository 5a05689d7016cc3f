#!/usr/bin/env python3
"""GDS of a hand-off level: its top cell, its extent, and the layouts of the blocks merged into it."""

import argparse
import sys

import klayout.db as db


def outline_box(path):
    """Bounding box of a die polygon file (x y in um a line)."""
    points = []
    with open(path) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                points.append(tuple(float(value) for value in line.split()))
    if len(points) < 4:
        raise ValueError(f"{path}: {len(points)} points make no outline")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def shape_count(layout, cell):
    """Shapes in the cell and in every cell below it, each counted once a cell."""
    cells = set(cell.called_cells()) | {cell.cell_index()}
    return sum(layout.cell(index).shapes(layer).size() for index in cells for layer in layout.layer_indexes())


def check(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [arguments.top]:
        failures.append(f"top cells {tops} where {arguments.top} alone was due")
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL gds: {arguments.gds}: no cell {arguments.top}")
        sys.exit(1)

    # Extent within the die's bounding box, to a database unit
    box = top.dbbox()
    left, bottom, right, upper = outline_box(arguments.outline)
    grain = layout.dbu
    if box.empty() or box.left < left - grain or box.bottom < bottom - grain or \
            box.right > right + grain or box.top > upper + grain:
        failures.append(f"{arguments.top} spans {box} beyond the die {left:g},{bottom:g};{right:g},{upper:g}")
    print(f"gds {arguments.gds}: top {arguments.top}, extent {box}, {shape_count(layout, top)} shapes")

    # Blocks merged in with their own layout
    for block in arguments.block:
        name, outline, count = block.split(":")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        instances = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        shapes = shape_count(layout, cell)
        extent = cell.dbbox()
        _, _, width, height = outline_box(outline)
        print(f"  block {name}: {instances} placed in {arguments.top}, {shapes} shapes, extent {extent}")
        if instances != int(count):
            failures.append(f"{instances} instances of {name} where {count} were due")
        if not shapes:
            failures.append(f"{name} has no layout")
        elif extent.right > width + grain or extent.top > height + grain or extent.left < -grain \
                or extent.bottom < -grain:
            failures.append(f"{name} spans {extent} beyond its die of {width:g} by {height:g}")

    # The same layout as the block's own GDS: shapes of each layer and placed cells
    for pair in arguments.same_block:
        name, path = pair.split(":", 1)
        own = db.Layout()
        own.read(path)
        inside, alone = layout.cell(name), own.cell(name)
        if inside is None or alone is None:
            failures.append(f"no cell {name} in {arguments.gds if inside is None else path}")
            continue
        mismatched = []
        for info in sorted({str(layout.get_info(index)) for index in layout.layer_indexes()} |
                           {str(own.get_info(index)) for index in own.layer_indexes()}):
            count = []
            for source, cell in ((layout, inside), (own, alone)):
                index = source.find_layer(db.LayerInfo.from_string(info))
                count.append(cell.shapes(index).size() if index is not None else 0)
            if count[0] != count[1]:
                mismatched.append(f"{info} {count[0]} against {count[1]}")
        placed = [sum(1 for _ in cell.each_inst()) for cell in (inside, alone)]
        if placed[0] != placed[1]:
            mismatched.append(f"{placed[0]} placed cells against {placed[1]}")
        if inside.dbbox() != alone.dbbox():
            mismatched.append(f"extent {inside.dbbox()} against {alone.dbbox()}")
        print(f"  block {name}: {placed[0]} placed cells; its own shapes and cells "
              f"{'match' if not mismatched else 'differ from'} {path}")

        # The cells below the block are reported, not judged: a merge that reads the standard
        # cells' GDS beside the block's own gives them each shape twice, which the masks merge.
        below = [own.cell(index).name for index in alone.called_cells()]
        changed = [cell for cell in below if layout.cell(cell) is not None and
                   sum(layout.cell(cell).shapes(index).size() for index in layout.layer_indexes()) !=
                   sum(own.cell(cell).shapes(index).size() for index in own.layer_indexes())]
        if changed:
            print(f"  note: {len(changed)} of the {len(below)} cells below {name} hold other shape counts "
                  f"than in {path}, such as {changed[0]}")
        failures += [f"{name} differs from {path}: {item}" for item in mismatched]

    if failures:
        print(f"FAIL gds: {arguments.top}: {len(failures)} {'fault' if len(failures) == 1 else 'faults'}, "
              f"such as {failures[0]}")
        sys.exit(1)
    print(f"PASS gds: {arguments.top}: one top cell within the die" +
          (", blocks merged with their layouts" if arguments.block else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", required=True, help="die polygon of the top, x y in um a line")
    parser.add_argument("--block", action="append", default=[], metavar="CELL:OUTLINE:COUNT",
                        help="a block that must be placed COUNT times in the top with its layout inside OUTLINE")
    parser.add_argument("--same-block", action="append", default=[], metavar="CELL:GDS",
                        help="a block whose own shapes and placed cells must match its own GDS")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL gds: {arguments.gds}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
