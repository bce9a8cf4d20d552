#!/usr/bin/env python3
"""Lists, cell by cell, the GDS layers and instances that differ between two layouts."""

import argparse
import fnmatch
import hashlib
import sys

import klayout.db as db

FILL_DATATYPE = 22


def layer_names(map_path):
    """GDS layer and datatype to the stream map's name, with the filler datatype marked."""
    names = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), words[0])
    return names


def digest(path):
    """For each cell: per layer the count and hash of its shapes, and per child cell its instances."""
    layout = db.Layout()
    layout.read(path)
    result = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            text = sorted(str(shape) for shape in shapes.each())
            result[(cell.name, "layer", info.layer, info.datatype)] = (len(text), hashlib.sha256("\n".join(text).encode()).hexdigest())
        children = {}
        for instance in cell.each_inst():
            children.setdefault(layout.cell(instance.cell_index).name, []).append(str(instance.trans))
        for child, places in children.items():
            result[(cell.name, "instances", child, 0)] = (len(places), hashlib.sha256("\n".join(sorted(places)).encode()).hexdigest())
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--allow", action="append", default=[],
                        help="CELL:NAME pattern of a layer (map name, /fill for the filler datatype) or of a "
                             "child cell that may differ; anything else that differs fails")
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    before, after = digest(args.before), digest(args.after)
    if not before or not after:
        print("gds-compare: FAIL, a layout holds no shapes")
        sys.exit(1)

    unexpected = []
    changed = 0
    for key in sorted(set(before) | set(after), key=str):
        if before.get(key) == after.get(key):
            continue
        changed += 1
        cell, kind, what, datatype = key
        if kind == "layer":
            label = names.get((what, datatype), "%d/%d" % (what, datatype))
            if datatype == FILL_DATATYPE:
                label = "%s/fill" % names.get((what, 0), str(what))
        else:
            label = what
        old = before.get(key, (0, ""))[0]
        new = after.get(key, (0, ""))[0]
        print("gds: %s %s %s, %d to %d" % (cell, "layer" if kind == "layer" else "instances of", label, old, new))
        if not any(fnmatch.fnmatchcase("%s:%s" % (cell, label), pattern) for pattern in args.allow):
            unexpected.append("%s:%s" % (cell, label))
    print("gds: %d layers or instance sets differ" % changed)
    if unexpected:
        print("gds-compare: FAIL, not allowed to differ: %s" % " ".join(unexpected))
        sys.exit(1)
    print("gds-compare: PASS")


if __name__ == "__main__":
    main()
