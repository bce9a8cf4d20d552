#!/usr/bin/env python3
"""Remove every [[extra_bench]] table from sign-off configurations, in place.

Used on a scratch copy of the project, so that the function checks count the
top-level testbench alone, as at a release. The comment lines directly above
a table go with it. A file without an [[extra_bench]] table, or one that
still names extra_bench afterwards, is an error.
"""
import sys


def drop(text):
    lines = text.splitlines(keepends=True)
    kept = []
    removed = 0
    skipping = False
    for line in lines:
        header = line.strip()
        if header.startswith("["):
            skipping = header == "[[extra_bench]]"
            if skipping:
                removed += 1
                while kept and kept[-1].lstrip().startswith("#"):
                    kept.pop()
                continue
        if not skipping:
            kept.append(line)
    return "".join(kept), removed


def main(paths):
    if not paths:
        print("usage: drop_extra_bench.py CONFIG...", file=sys.stderr)
        return 2
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        result, removed = drop(text)
        if removed == 0:
            print(f"{path}: no [[extra_bench]] table", file=sys.stderr)
            return 1
        if "extra_bench" in result:
            print(f"{path}: extra_bench still named after {removed} table(s) were removed", file=sys.stderr)
            return 1
        with open(path, "w") as handle:
            handle.write(result)
        print(f"{path}: {removed} [[extra_bench]] table(s) removed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
