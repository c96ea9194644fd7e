#!/usr/bin/env python3
"""Write the content hash of the given files, and touch the stamp only when it changes."""

import hashlib
import os
import sys


def main():
    stamp, files = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for name in files:
        digest.update(name.encode() + b"\0")
        if os.path.exists(name):
            with open(name, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    digest.update(block)
        else:
            digest.update(b"missing\0")
    text = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as new:
        new.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
