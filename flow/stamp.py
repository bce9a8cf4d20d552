#!/usr/bin/env python3
"""Writes the content key of a stage: one sha256 line per input file and value.

The key file is rewritten only when its text changes, so make reruns a stage
when an input's content changes and never for a new file date alone.
"""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py KEY [FILE | NAME=VALUE]...")
    key = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            name, value = item.split("=", 1)
            lines.append("%s  value %s" % (hashlib.sha256(value.encode()).hexdigest(), name))
        elif os.path.isfile(item):
            lines.append("%s  %s" % (digest(item), item))
        else:
            sys.exit("stamp.py: input %s is missing" % item)
    text = "\n".join(lines) + "\n"
    old = None
    if os.path.exists(key):
        with open(key) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(key) or ".", exist_ok=True)
        with open(key + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(key + ".tmp", key)
        print("%s: inputs changed" % key)


if __name__ == "__main__":
    main()
