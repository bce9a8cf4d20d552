#!/usr/bin/env python3
"""Writes the place_pin commands of one level from its settings and netlist ports."""

import argparse
import fnmatch
import math
import sys

from settings import numbers, port_bits, read_ports, read_settings

VERTICAL_PIN = (0.2, 0.8)
HORIZONTAL_PIN = (0.8, 0.2)
TRACK_X = 0.48
TRACK_Y = 0.42


def matching(ports, patterns, taken):
    chosen = []
    for pattern in patterns:
        for port in ports:
            if port[0] not in taken and fnmatch.fnmatch(port[0], pattern):
                chosen.append(port)
                taken.add(port[0])
    return chosen


def on_grid(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def command(bit, layer, x, y, size):
    return "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f}" % (
        bit, layer, x, y, size[0], size[1])


def partition_pins(settings, ports):
    die = numbers(settings["DIE_AREA"])
    core = numbers(settings["CORE_AREA"])
    taken = set()
    lines = []

    # corridor: south and north edges share x bit for bit
    south = matching(ports, settings["PIN_CORRIDOR_SOUTH"].split(), taken)
    north_names = dict(zip(settings["PIN_CORRIDOR_SOUTH"].split(), settings["PIN_CORRIDOR_NORTH"].split()))
    by_name = {port[0]: port for port in ports}
    layers = settings["PIN_CORRIDOR_LAYERS"].split()
    pitch = float(settings["PIN_CORRIDOR_PITCH"])
    bits = [bit for port in south for bit in port_bits(port)]
    corridor_x0 = core[2] - float(settings["CORRIDOR_WIDTH"])
    span = pitch * (len(bits) - 1)
    if span > float(settings["CORRIDOR_WIDTH"]):
        sys.exit("corridor pins need %.1f um, the corridor is %s um" % (span, settings["CORRIDOR_WIDTH"]))
    x = on_grid(corridor_x0 + (core[2] - corridor_x0 - span) / 2, TRACK_X)
    for index, bit in enumerate(bits):
        layer = layers[index % len(layers)]
        lines.append(command(bit, layer, x, die[1] + VERTICAL_PIN[1] / 2, VERTICAL_PIN))
        partner = None
        for south_pattern, north_pattern in north_names.items():
            prefix_south = south_pattern.rstrip("*")
            if bit.startswith(prefix_south):
                partner = north_pattern.rstrip("*") + bit[len(prefix_south):]
                break
        if partner is None or partner.split("[")[0] not in by_name:
            sys.exit("no north partner for %s" % bit)
        taken.add(partner.split("[")[0])
        lines.append(command(partner, layer, x, die[3] - VERTICAL_PIN[1] / 2, VERTICAL_PIN))
        x = round(x + pitch, 3)

    # west edge, centred on the logic band
    west = matching(ports, settings["PIN_WEST"].split(), taken)
    west_bits = [bit for port in west for bit in port_bits(port)]
    west_pitch = float(settings["PIN_WEST_PITCH"])
    y = on_grid((die[1] + die[3]) / 2 - west_pitch * (len(west_bits) - 1) / 2, TRACK_Y)
    for bit in west_bits:
        lines.append(command(bit, settings["PIN_WEST_LAYER"], die[0] + HORIZONTAL_PIN[0] / 2, y, HORIZONTAL_PIN))
        y = round(y + west_pitch, 3)

    left = [port[0] for port in ports if port[0] not in taken]
    if left:
        sys.exit("ports without a pin rule: %s" % " ".join(left))
    return lines


def top_pins(settings, ports):
    die = numbers(settings["DIE_AREA"])
    taken = set()
    lines = []

    # south edge: one group per port, port 0 at the west end
    groups = int(settings["PIN_SOUTH_GROUPS"])
    order = settings["PIN_SOUTH_ORDER"].split()
    pitch = float(settings["PIN_SOUTH_PITCH"])
    south_x0, south_x1 = numbers(settings["PIN_SOUTH_SPAN"])
    group_width = (south_x1 - south_x0) / groups
    for group in range(groups):
        patterns = [pattern.replace("N", str(group), 1) for pattern in order]
        bits = [bit for port in matching(ports, patterns, taken) for bit in port_bits(port)]
        if len(bits) == 0:
            sys.exit("south group %d matches no port" % group)
        span = pitch * (len(bits) - 1)
        x = on_grid(south_x0 + group_width * group + (group_width - span) / 2, TRACK_X)
        for bit in bits:
            lines.append(command(bit, settings["PIN_SOUTH_LAYER"], x, die[1] + VERTICAL_PIN[1] / 2, VERTICAL_PIN))
            x = round(x + pitch, 3)

    # lower west edge, from the south upwards
    west = matching(ports, settings["PIN_WEST"].split(), taken)
    west_bits = [bit for port in west for bit in port_bits(port)]
    west_pitch = float(settings["PIN_WEST_PITCH"])
    y = on_grid(float(settings["PIN_WEST_START"]), TRACK_Y)
    for bit in west_bits:
        lines.append(command(bit, settings["PIN_WEST_LAYER"], die[0] + HORIZONTAL_PIN[0] / 2, y, HORIZONTAL_PIN))
        y = round(y + west_pitch, 3)

    left = [port[0] for port in ports if port[0] not in taken]
    if left:
        sys.exit("ports without a pin rule: %s" % " ".join(left))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kind", choices=["partition", "top"], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ports = read_ports(args.netlist, args.top)
    if args.kind == "partition":
        lines = partition_pins(settings, ports)
    else:
        lines = top_pins(settings, ports)
    with open(args.output, "w") as handle:
        handle.write("# Generated by flow/pins.py from %s; do not edit\n" % args.settings)
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
