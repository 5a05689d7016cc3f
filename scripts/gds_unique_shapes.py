# Removes repeated shapes from each cell of a merged GDS
#
# The engine's GDS is merged from the kit's cells and the tile's own GDS,
# which holds the same cells again, and the merge adds their shapes twice.
# Run with: klayout -zz -r scripts/gds_unique_shapes.py -rd in_gds=A -rd out_gds=B
import sys

import klayout.db as db

in_gds = globals().get("in_gds")
out_gds = globals().get("out_gds")
if not in_gds or not out_gds:
    print("FAIL gds_unique_shapes: give in_gds and out_gds")
    sys.exit(1)

layout = db.Layout()
layout.read(in_gds)

removed = 0
kept = 0
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        seen = set()
        repeats = []
        for shape in shapes.each():
            key = (shape.type(), str(shape))
            if key in seen:
                repeats.append(shape)
            else:
                seen.add(key)
        for shape in repeats:
            shapes.erase(shape)
        removed += len(repeats)
        kept += len(seen)

layout.write(out_gds)
print(f"gds_unique_shapes: {removed} repeated shapes removed, {kept} kept, in {layout.cells()} cells")
