#!/usr/bin/env python3
"""Sign-off's per-instance power, summed by cell class and by unit."""

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "Z"}
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clknet|cts)")


def cell_class(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "lgcp" in cell:
        return "clock gates"
    if re.search(r"sg13g2_(s?dfr|dff|dll)", cell):
        return "flip-flops"
    if CLOCK_NAMES.match(name):
        return "clock tree buffers"
    return "logic and other buffers"


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of sign-off's power check")
    parser.add_argument("--netlist", required=True, help="the routed netlist, to give unnamed cells a unit")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    power = {}
    cells = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit("power_classes: unexpected header in %s" % args.instances)
        total_index = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[total_index])
            cells[fields[0]] = fields[1]
    if not power:
        sys.exit("power_classes: no instances in %s" % args.instances)

    # drivers and loads of every net
    with open(args.netlist) as handle:
        text = handle.read()
    loads = defaultdict(list)
    outputs = defaultdict(list)
    seen = 0
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\").strip()
        if name not in power:
            continue
        seen += 1
        for pin, connection in PIN.findall(match.group(3)):
            for net in nets_of(connection):
                if pin in OUTPUT_PINS:
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
    if seen < 0.5 * len([n for n in cells if not cells[n].startswith("sg13g2_fill")]):
        sys.exit("power_classes: only %d instances of the power report found in %s" % (seen, args.netlist))

    # An unnamed cell goes with the unit of the named cells that its output reaches first.
    named = {name: unit_of(name, args.depth) for name in power if unit_of(name, args.depth)}
    assigned = {}
    for name in power:
        if name in named:
            assigned[name] = named[name]
            continue
        if cell_class(name, cells[name]) == "clock tree buffers":
            assigned[name] = "clock tree"
            continue
        counts = defaultdict(int)
        queue = deque([(name, 0)])
        visited = {name}
        while queue and not counts:
            current, level = queue.popleft()
            if level > 12:
                break
            for net in outputs.get(current, []):
                for load in loads.get(net, []):
                    if load in named:
                        counts[named[load]] += 1
                    elif load not in visited:
                        visited.add(load)
                        queue.append((load, level + 1))
        assigned[name] = max(counts, key=counts.get) if counts else "ports and other"

    by_class = defaultdict(float)
    by_unit = defaultdict(float)
    by_unit_class = defaultdict(float)
    flops = defaultdict(int)
    for name, watts in power.items():
        kind = cell_class(name, cells[name])
        by_class[kind] += watts
        by_unit[assigned[name]] += watts
        by_unit_class[(assigned[name], kind)] += watts
        if kind == "flip-flops":
            flops[assigned[name]] += 1
    total = sum(power.values())

    print("%s: %.2f mW in %d instances" % (args.label, total * 1e3, len(power)))
    print("  %-26s %8s %6s" % ("class", "mW", "share"))
    for kind in ["flip-flops", "clock gates", "clock tree buffers", "SRAMs", "logic and other buffers"]:
        print("  %-26s %8.2f %5.1f%%" % (kind, by_class[kind] * 1e3, 100 * by_class[kind] / total))
    print("  %-26s %8s %8s %8s %8s %6s" % ("unit", "mW", "flops mW", "SRAM mW", "logic mW", "flops"))
    for unit in sorted(by_unit, key=by_unit.get, reverse=True):
        print("  %-26s %8.2f %8.2f %8.2f %8.2f %6d" % (
            unit, by_unit[unit] * 1e3, by_unit_class[(unit, "flip-flops")] * 1e3,
            by_unit_class[(unit, "SRAMs")] * 1e3,
            (by_unit_class[(unit, "logic and other buffers")] + by_unit_class[(unit, "clock gates")]) * 1e3,
            flops[unit]))


if __name__ == "__main__":
    main()
