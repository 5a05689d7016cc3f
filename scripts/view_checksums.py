#!/usr/bin/env python3
"""Checksums of built views, and their comparison with a committed list.

Each view is hashed by SHA-256 over its bytes, except GDS, whose library and
structure records carry the date at which they were written. Those dates are
zeroed before hashing, so two GDS files of the same layout hash alike.
"""

import argparse
import hashlib
import os
import struct
import sys

# GDS record types that hold twelve 16-bit date fields
GDS_DATED = {0x01, 0x05}
GDS_CHUNK = 1 << 20


def gds_digest(path):
    """SHA-256 over the GDS records with the dates of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    size = len(data)
    pieces = []
    while position < size:
        if size - position < 4:
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length == 0:
            # Padding after ENDLIB
            pieces.append(data[position:])
            break
        if length < 4 or position + length > size:
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record in GDS_DATED and length == 28:
            pieces.append(data[position:position + 4])
            pieces.append(bytes(24))
        else:
            pieces.append(data[position:position + length])
        position += length
        if len(pieces) > 4096:
            digest.update(b"".join(pieces))
            pieces = []
    digest.update(b"".join(pieces))
    return digest.hexdigest(), "gds-without-dates"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(GDS_CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest(), "bytes"


def view_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return file_digest(path)


def parse_views(pairs):
    views = []
    for pair in pairs:
        name, separator, path = pair.partition("=")
        if not separator or not name or not path:
            raise SystemExit(f"FAIL view checksums: '{pair}' is not NAME=PATH")
        views.append((name, path))
    return views


def read_list(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"FAIL view checksums: {path} line {number} unread: {line}")
            digest, kind, name = fields
            expected[name] = (digest, kind)
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="FILE", help="write the list of checksums")
    parser.add_argument("--check", metavar="FILE", help="compare with this list")
    parser.add_argument("--header", default="", help="comment lines for --write")
    parser.add_argument("--subset", action="store_true",
                        help="with --check, compare the given views only, not every view of the list")
    parser.add_argument("views", nargs="+", metavar="NAME=PATH")
    arguments = parser.parse_args()
    if bool(arguments.write) == bool(arguments.check):
        raise SystemExit("FAIL view checksums: give exactly one of --write and --check")

    views = parse_views(arguments.views)
    results = []
    failed = False
    for name, path in views:
        if not os.path.isfile(path):
            print(f"FAIL view checksums: {name}: {path} is missing")
            failed = True
            continue
        try:
            digest, kind = view_digest(path)
        except ValueError as error:
            print(f"FAIL view checksums: {name}: {error}")
            failed = True
            continue
        results.append((name, digest, kind))

    if arguments.write:
        if failed:
            sys.exit(1)
        with open(arguments.write, "w") as handle:
            for line in arguments.header.splitlines():
                handle.write(f"# {line}\n" if line else "#\n")
            for name, digest, kind in results:
                handle.write(f"{digest}  {kind}  {name}\n")
        print(f"PASS view checksums: {len(results)} views written to {arguments.write}")
        return

    expected = read_list(arguments.check)
    for name, digest, kind in results:
        if name not in expected:
            print(f"FAIL view checksums: {name} is not in {arguments.check}")
            failed = True
        elif expected[name] != (digest, kind):
            print(f"FAIL view checksums: {name} differs from {arguments.check} ({kind} {digest[:16]})")
            failed = True
        else:
            print(f"equal {name} {digest[:16]}")
    checked = {name for name, _ in views}
    for name in sorted(set(expected) - checked if not arguments.subset else ()):
        print(f"FAIL view checksums: {name} of {arguments.check} was not checked")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS view checksums: {len(results)} views equal to {arguments.check}")


if __name__ == "__main__":
    main()
