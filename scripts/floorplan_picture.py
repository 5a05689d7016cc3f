# Engine floorplan picture: outline, notch, tiles, SRAMs and ports, drawn by KLayout

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# Floorplan with the macros' LEF outlines
# The reader looks for relative LEF paths beside the DEF, so they are made
# absolute first.
for lef in args.lef:
    if not os.path.isfile(lef):
        sys.exit(f"FAIL floorplan picture: no LEF file {lef}")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
layout = db.Layout()
try:
    layout.read(args.def_file, options)
except RuntimeError as error:
    sys.exit(f"FAIL floorplan picture: {error}")
top = layout.top_cell()
dbu = layout.dbu

outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline_layer is None:
    sys.exit(f"FAIL floorplan picture: {args.def_file} has no die area")
die = db.Region(top.shapes(outline_layer))
if die.count() != 1:
    sys.exit(f"FAIL floorplan picture: expected one die outline, found {die.count()}")
bounds = die.bbox()
notch = db.Region(bounds) - die

tiles = []
srams = []
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property(1)
    box = instance.bbox()
    if master.startswith("fakeram"):
        srams.append((name, master, box))
    elif master == "abe_tile":
        tiles.append((name, instance.trans, box))
if not tiles or not srams:
    sys.exit(f"FAIL floorplan picture: found {len(tiles)} tiles and {len(srams)} SRAMs in {args.def_file}")
for name, _, box in tiles + srams:
    if box.empty():
        sys.exit(f"FAIL floorplan picture: {name} has no outline in the LEF files given")

pins = db.Region()
for layer in layout.layer_indexes():
    if layout.get_info(layer).name.endswith(".PIN"):
        pins.insert(top.shapes(layer))
if pins.is_empty():
    sys.exit(f"FAIL floorplan picture: {args.def_file} has no pins")

# Picture layers
picture = db.Layout()
picture.dbu = dbu
sheet = picture.create_cell("floorplan")
layers = {name: picture.layer(number, 0) for number, name in enumerate(
    ["die", "notch", "tile", "sram", "port", "text", "flag"], start=1)}
micron = round(1 / dbu)
text_height = 7 * micron
glyphs = db.TextGenerator.default_generator()


def label(text, center, height=text_height, vertical=False):
    shapes = glyphs.text(text, dbu, height * dbu / glyphs.dheight())
    if vertical:
        shapes.transform(db.Trans(db.Trans.R90))
    box = shapes.bbox()
    shapes.move(center.x - box.center().x, center.y - box.center().y)
    sheet.shapes(layers["text"]).insert(shapes)


sheet.shapes(layers["die"]).insert(die)
sheet.shapes(layers["notch"]).insert(notch)
for box in notch.each():
    box = box.bbox()
    width = box.width() * dbu
    height = box.height() * dbu
    label("notch", box.center() + db.Vector(0, text_height), round(1.4 * text_height))
    label(f"{width:g} x {height:g} um", box.center() - db.Vector(0, text_height))

# Tiles
# A small triangle in the corner of each tile's own origin shows its
# orientation: mirrored tiles carry it in the south-east corner.
flag = db.Polygon([db.Point(0, 0), db.Point(12 * micron, 0), db.Point(0, 12 * micron)])
for name, trans, box in tiles:
    sheet.shapes(layers["tile"]).insert(box)
    origin = trans * db.Point(0, 0)
    mirrored = db.Trans(trans.rot, trans.is_mirror(), db.Vector(0, 0))
    sheet.shapes(layers["flag"]).insert(flag.transformed(mirrored).moved(origin.x, origin.y))
    number = re.sub(r"\D", "", name)
    label(f"tile {number}", box.center(), round(1.6 * text_height))

# SRAMs, named by their wrappers, with the macro's words and bits
# The tall macros carry their labels upright inside, the short ones beside
# them to the east, where the engine's logic lies.
for name, master, box in srams:
    sheet.shapes(layers["sram"]).insert(box)
    words = [part.removeprefix("u_") for part in name.split(".") if part not in ("u_macro", "u_sram")]
    words = " ".join(words).replace("sram_", "").replace("lsed", "LSE/D").replace("_", " ")
    size = master.split("_")[-1]
    if box.height() > 60 * micron:
        height = round(0.85 * text_height)
        label(words, box.center() - db.Vector(height, 0), height, vertical=True)
        label(size, box.center() + db.Vector(height, 0), height, vertical=True)
    else:
        height = round(0.75 * text_height)
        place = db.Point(box.right + 3 * micron, box.center().y)
        for line, text in enumerate([words, size]):
            width = glyphs.text(text, dbu, height * dbu / glyphs.dheight()).bbox().width()
            label(text, place + db.Vector(width // 2, round((0.5 - line) * 1.6 * height)), height)

# Engine logic
# The label goes into the largest free rectangle of the column, west of the
# tiles and clear of the SRAMs.
column = db.Region(db.Box(bounds.left, bounds.bottom, min(box.left for _, _, box in tiles), bounds.top))
free = column - db.Region([box for _, _, box in srams])
spaces = [trapezoid.bbox() for polygon in free.each() for trapezoid in polygon.decompose_trapezoids()]
space = max(spaces, key=lambda box: box.area())
label("engine logic", space.center(), round(1.2 * text_height))

# Ports
# Each port is a tick of 4 um outside the edge that carries it, so that the
# port side can be seen at this scale.
tick = 4 * micron
for box in pins.each():
    box = box.bbox()
    if box.left <= bounds.left:
        sheet.shapes(layers["port"]).insert(db.Box(bounds.left - tick, box.bottom, bounds.left, box.top))
    elif box.right >= bounds.right:
        sheet.shapes(layers["port"]).insert(db.Box(bounds.right, box.bottom, bounds.right + tick, box.top))
    elif box.bottom <= bounds.bottom:
        sheet.shapes(layers["port"]).insert(db.Box(box.left, bounds.bottom - tick, box.right, bounds.bottom))
    else:
        sheet.shapes(layers["port"]).insert(db.Box(box.left, bounds.top, box.right, bounds.top + tick))
label(f"{pins.count()} ports", db.Point(bounds.left - 3 * tick, bounds.center().y), vertical=True)
label(f"{bounds.width() * dbu:g} um", db.Point(bounds.center().x, bounds.bottom - 2 * tick))
label(f"{bounds.height() * dbu:g} um", db.Point(bounds.right + 2 * tick, bounds.center().y), vertical=True)

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
styles = {
    "die": (0xe8e8e8, 0x404040, 0, 2),
    "notch": (0xf4c7c3, 0xc0392b, 5, 1),
    "tile": (0xc6dbef, 0x2c5d8f, 0, 1),
    "sram": (0xfdd9a0, 0xb86e00, 0, 1),
    "port": (0x202020, 0x202020, 0, 1),
    "flag": (0x2c5d8f, 0x2c5d8f, 0, 1),
    "text": (0x000000, 0x000000, 0, 1),
}
for name, (fill, frame, pattern, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

area = sheet.bbox().enlarged(8 * micron, 8 * micron)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area.to_dtype(dbu), False)
print(f"floorplan picture: {len(tiles)} tiles, {len(srams)} SRAMs, {pins.count()} ports, {args.width} x {height} px, {args.out}")
