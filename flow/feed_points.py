#!/usr/bin/env python3
"""Prints the [power] sources of both levels for sign-off, from the routed DEFs."""

import argparse
import re


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return [statement for statement in match.group(1).split(";") if statement.strip()] if match else []


def read(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return text, units


def top_vias(text, net):
    """Points of the vias from TopMetal1 up to TopMetal2 on a supply net."""
    points = []
    for statement in section(text, "SPECIALNETS"):
        if not re.match(r"\s*- %s\b" % net, statement):
            continue
        for x, y in re.findall(r"(?:ROUTED|NEW) TopMetal1 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \S+", statement):
            points.append((int(x), int(y)))
    return points


def strap_ends(text, net):
    """Both ends of each TopMetal2 strap of a supply net."""
    ends = []
    for statement in section(text, "SPECIALNETS"):
        if not re.match(r"\s*- %s\b" % net, statement):
            continue
        for x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) TopMetal2 (?:\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            ends += [(int(x0), int(y0)), (int(x1), int(y1))]
    return ends


def partitions(text, master):
    found = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) %s \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N\b" % master, statement)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def toml(level, points, units):
    lines = ["# %s" % level]
    for net, chosen in points.items():
        entries = ", ".join('["TopMetal%s", %.3f, %.3f]' % (layer, x / units + dx, y / units)
                            for layer, x, y, dx in chosen)
        lines.append("sources.%s = [%s]" % (net, entries))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="cqm_port")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    top, units = read(args.top_def)
    block, block_units = read(args.partition_def)
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block).groups()]
    places = partitions(top, args.partition)
    if not places:
        raise SystemExit("no %s is placed unturned in %s" % (args.partition, args.top_def))

    # A partition is fed only through the top's vias where a TopMetal2 strap
    # crosses one of its TopMetal1 straps. The placement with the fewest of
    # them gives the points, and the top is fed at its strap ends.
    partition_points = {}
    top_points = {}
    for net in args.nets:
        vias = top_vias(top, net)
        best = None
        for name, (x0, y0) in sorted(places.items()):
            inside = [(x - x0, y - y0) for x, y in vias
                      if x0 + die[0] <= x <= x0 + die[2] and y0 + die[1] <= y <= y0 + die[3]]
            if best is None or len(inside) < len(best[1]):
                best = (name, inside)
        if not best[1]:
            raise SystemExit("no TopMetal2 via of %s lands on a partition" % net)
        partition_points[net] = [(1, x * block_units / units, y * block_units / units, 0.0) for x, y in best[1]]
        ends = strap_ends(top, net)
        if not ends:
            raise SystemExit("%s has no TopMetal2 strap in %s" % (net, args.top_def))
        # a point just inside each end, on the strap's metal
        top_points[net] = [(2, x, y, 1.0 if x <= 0 else -1.0) for x, y in ends]
        print("# %s: %d vias on %s, %d strap ends" % (net, len(best[1]), best[0], len(ends)))
    print(toml(args.partition, partition_points, block_units))
    print(toml("top", top_points, units))


if __name__ == "__main__":
    main()
