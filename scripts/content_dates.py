#!/usr/bin/env python3
"""Gives each tracked file the date at which its content was first seen.

make judges by dates, and a fresh checkout dates every file anew. Run before
make, this turns date into content: a file whose content the build folder has
seen before gets back the date it had then, so stages redo only when an
input's content changes.
"""

import hashlib
import json
import os
import subprocess
import sys
import tempfile

RECORD = os.path.join("build", "content_dates.json")


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    try:
        files = tracked_files()
    except (OSError, subprocess.CalledProcessError):
        print("content_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0
    os.makedirs("build", exist_ok=True)
    try:
        with open(RECORD) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    restored = 0
    for path in files:
        content = digest(path)
        seen = record.get(path)
        mtime = os.stat(path).st_mtime
        if seen and seen[0] == content:
            if seen[1] != mtime:
                os.utime(path, (seen[1], seen[1]))
                restored += 1
        else:
            record[path] = [content, mtime]

    folder = os.path.dirname(RECORD)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as handle:
        json.dump(record, handle)
    os.replace(handle.name, RECORD)
    if restored:
        print(f"content_dates: {restored} files given back the dates of their content", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
