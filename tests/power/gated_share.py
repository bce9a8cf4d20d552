#!/usr/bin/env python3
"""Flip-flops of a routed netlist behind a clock gate, by unit."""

import argparse
import re
import sys
from collections import defaultdict

from power_classes import INSTANCE, PIN, nets_of, unit_of

FLOP = re.compile(r"sg13g2_(s?dfr|dff)")
GATE = re.compile(r"sg13g2_s?lgcp")
REPEATER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    parser.add_argument("--label", required=True)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells = {}
    clock_pins = {}
    drivers = {}
    inputs = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\").strip()
        if cell == "module":
            continue
        cells[name] = cell
        pins = dict(PIN.findall(match.group(3)))
        if FLOP.search(cell) or GATE.search(cell):
            if "CLK" not in pins:
                sys.exit("gated_share: %s (%s) has no CLK pin" % (name, cell))
            clock_pins[name] = nets_of(pins["CLK"])[0]
        if GATE.search(cell):
            drivers[nets_of(pins["GCLK"])[0]] = name
        elif REPEATER.match(cell) and "A" in pins:
            output = pins.get("X", pins.get("Y"))
            if output is not None:
                drivers[nets_of(output)[0]] = name
                inputs[name] = nets_of(pins["A"])[0]
    flops = [name for name in clock_pins if FLOP.search(cells[name])]
    if not flops:
        sys.exit("gated_share: no flip-flops in %s" % args.netlist)

    # Follow each clock pin up through repeaters to a gate or to the clock port.
    def source(net):
        for _ in range(64):
            if net in args.clock:
                return "port"
            driver = drivers.get(net)
            if driver is None:
                return None
            if GATE.search(cells[driver]):
                return "gate"
            net = inputs[driver]
        return None

    total = defaultdict(int)
    gated = defaultdict(int)
    for name in flops:
        found = source(clock_pins[name])
        if found is None:
            sys.exit("gated_share: the clock of %s traces to neither %s nor a clock gate" % (name, " nor ".join(args.clock)))
        unit = unit_of(name, args.depth) or "top"
        total[unit] += 1
        if found == "gate":
            gated[unit] += 1

    count = sum(total.values())
    behind = sum(gated.values())
    print("%s: %d of %d flip-flops behind a clock gate (%.1f%%)" % (args.label, behind, count, 100.0 * behind / count))
    for unit in sorted(total, key=total.get, reverse=True):
        print("  %-26s %5d of %5d" % (unit, gated[unit], total[unit]))


if __name__ == "__main__":
    main()
