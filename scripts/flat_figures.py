#!/usr/bin/env python3
"""Figures of the flat netlist, and a check that it holds exactly the cells of both levels."""

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PHYSICAL = re.compile(r"_(fill|decap|antenna)")


def level_cells(partition, top, separator):
    """Cells of the hierarchy by flat name, and the partition's instances in the top."""
    cells = {}
    placements = []
    for instance in top.instances:
        if instance.cell == partition.name:
            placements.append(instance.name)
            for cell in partition.instances:
                cells[instance.name + separator + cell.name] = cell.cell
        else:
            cells[instance.name] = instance.cell
    return cells, placements


def nets(module):
    bits = set()
    for port in module.ports:
        bits.update(module.port_bits(port))
    for instance in module.instances:
        for connected in instance.pins.values():
            bits.update(bit for bit in connected if not bit.startswith("const:"))
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--separator", default=".")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        partition = netlist.read([args.partition_netlist])[args.partition]
        top = netlist.read([args.top_netlist])[args.top]
        flat = netlist.read([args.flat])[args.top]
    except (netlist.NetlistError, KeyError, OSError) as error:
        print("flat-netlist: FAIL, a netlist could not be read: %s" % error)
        return 1

    expected, placements = level_cells(partition, top, args.separator)
    found = {}
    doubled = []
    assigns = 0
    for instance in flat.instances:
        if instance.cell == "assign":
            assigns += 1
        elif instance.name in found:
            doubled.append(instance.name)
        else:
            found[instance.name] = instance.cell

    failures = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for label, names in (("cells missing", missing), ("cells in neither level", extra),
                         ("cells of another kind", changed), ("names given twice", doubled)):
        if names:
            failures.append("%s: %d, first %s" % (label, len(names), ", ".join(names[:3])))
    if not placements:
        failures.append("no instance of %s in %s" % (args.partition, args.top))

    kinds = collections.Counter()
    for cell in found.values():
        if cell in args.macro:
            kinds["SRAM macros"] += 1
        elif PHYSICAL.search(cell):
            kinds["fill, decap and antenna cells"] += 1
        else:
            kinds["logic cells and registers"] += 1
    flat_nets = nets(flat)

    lines = [
        "Flat netlist %s of %s with %s inlined" % (args.flat, args.top, ", ".join(placements)),
        "  cells %d (%d per partition x %d, %d of the top)" % (
            len(found), len(partition.instances), len(placements), len(top.instances) - len(placements)),
    ]
    lines += ["    %s %d" % (kind, count) for kind, count in sorted(kinds.items())]
    lines += [
        "  nets %d, with %d port bits (%d outputs are assigned from an inner net and counted once)" % (
            len(flat_nets) - assigns, sum(len(flat.port_bits(port)) for port in flat.ports), assigns),
        "  nets of the levels: partition %d, top %d" % (len(nets(partition)), len(nets(top))),
        "  read in %.1f s" % (time.time() - start),
    ]
    lines += ["FAIL " + failure for failure in failures]
    lines.append("flat-netlist: %s" % ("FAIL" if failures else "PASS"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
