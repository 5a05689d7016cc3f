#!/usr/bin/env python3
"""Copy of a GDS with other dates, or with one coordinate moved (--move).

The view checksums must take the first as equal to the original and the
second as different.
"""

import argparse
import struct


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", action="store_true", help="move the first XY point by one unit")
    arguments = parser.parse_args()

    data = bytearray(open(arguments.source, "rb").read())
    position = 0
    dated = 0
    moved = False
    while position < len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length == 0:
            break
        if record in (0x01, 0x05) and length == 28:
            struct.pack_into(">12h", data, position + 4, 1999, 1, 2, 3, 4, 5, 1999, 1, 2, 3, 4, 5)
            dated += 1
        if arguments.move and not moved and record == 0x10:
            x, = struct.unpack_from(">i", data, position + 4)
            struct.pack_into(">i", data, position + 4, x + 1)
            moved = True
        position += length
    with open(arguments.target, "wb") as handle:
        handle.write(data)
    print(f"{dated} dated records rewritten" + (", one point moved" if moved else ""))


if __name__ == "__main__":
    main()
