#!/usr/bin/env python3
"""Picture of a layout's cells from its DEF, with the cells of an ECO in red.

Macros are drawn as grey boxes, standard cells as light grey, and the cells
whose names match the ECO's patterns in red, drawn larger so that a few
hundred of them show on the whole die. Fill and taps are left out.
"""

import argparse
import fnmatch
import re
import struct
import zlib

SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif master and fields[:1] == ["SIZE"]:
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--eco", action="append", default=[], help="name pattern of the ECO's cells")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    width = int(max(die[0::2]) * arguments.scale) + 1
    height = int(max(die[1::2]) * arguments.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
    eco = 0
    later = []
    for name, master, x, y, orient in placed:
        if SKIP.match(master):
            continue
        x0 = int(x) / units * arguments.scale
        y0 = int(y) / units * arguments.scale
        size_x, size_y = sizes.get(master, (0.2, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x1 = x0 + size_x * arguments.scale
        y1 = y0 + size_y * arguments.scale
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in arguments.eco):
            later.append((x0 - 1, y0 - 1, x1 + 1, y1 + 1))
            eco += 1
        elif size_x > 5:
            fill(x0, y0, x1, y1, b"\x90\x90\x90")
        else:
            fill(x0, y0, x1, y1, b"\xd0\xd0\xd0")
    for box in later:
        fill(*box, b"\xd0\x10\x10")

    raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(arguments.out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"{arguments.out}: {width} x {height} pixels, {eco} ECO cells in red")


if __name__ == "__main__":
    main()
