#!/usr/bin/env python3
"""Pin order of the top for chip integration: written from the routed DEF, and checked."""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import read_settings  # noqa: E402

GENERATOR = "scripts/pin_order.py"
DESIGN = "draba_cqm"
EDGES = ("south", "west", "north", "east")
DIRECTIONS = ("input", "output", "inout")
COLUMNS = ("pin", "direction", "edge", "rank", "layer", "x", "y", "width", "height")
EDGE_TOLERANCE = 0.005

# Pins of draba_cqm (Draba-CQM interface, section Pins): name, direction,
# width. PORT_GROUP is also one port's order along the south edge from the
# west, the queue manager's pins and then the scheduler's (Draba-CQM plan,
# section Pins). Bus bits run from bit 0 at the west, as the flow places
# them, because the specification leaves the bit order open.
PORTS = 4
PORT_GROUP = (
    ("evt%d_valid", "input", 1),
    ("evt%d_data", "input", 28),
    ("evt%d_ready", "output", 1),
    ("rel%d_valid", "output", 1),
    ("rel%d_data", "output", 10),
    ("rel%d_credit", "input", 1),
)
WEST_PINS = (
    ("clk", "input", 1),
    ("rst_n", "input", 1),
    ("pclk", "input", 1),
    ("presetn", "input", 1),
    ("psel", "input", 1),
    ("penable", "input", 1),
    ("pwrite", "input", 1),
    ("paddr", "input", 12),
    ("pwdata", "input", 32),
    ("pstrb", "input", 4),
    ("pprot", "input", 3),
    ("prdata", "output", 32),
    ("pready", "output", 1),
    ("pslverr", "output", 1),
    ("scan_en", "input", 1),
    ("scan_in", "input", 10),
    ("scan_out", "output", 10),
)


def bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, index) for index in range(width)]


def port_sequence(port):
    sequence = []
    for pattern, direction, width in PORT_GROUP:
        sequence += [(bit, direction) for bit in bits(pattern % port, width)]
    return sequence


def west_sequence():
    sequence = []
    for name, direction, width in WEST_PINS:
        sequence += [(bit, direction) for bit in bits(name, width)]
    return sequence


class Failure(Exception):
    pass


# DEF reading

# DEF orientation of a pin shape, as a map of (x, y) about the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

LAYER_CLAUSE = re.compile(r"^LAYER\s+(\S+)\s+(?:(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+\s+)*"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
PLACE_CLAUSE = re.compile(r"^(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$")


def read_def(path):
    if not os.path.isfile(path):
        raise Failure("DEF %s is missing" % path)
    with open(path, "rb") as handle:
        data = handle.read()
    text = data.decode()

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    for found, what in ((design, "DESIGN"), (units, "UNITS"), (die, "a rectangular DIEAREA"), (pins, "a PINS section")):
        if not found:
            raise Failure("DEF %s has no %s" % (path, what))
    scale = float(units.group(1))
    statements = [statement.strip() for statement in pins.group(2).split(";") if statement.strip()]
    if len(statements) != int(pins.group(1)):
        raise Failure("DEF %s declares %s pins and holds %d" % (path, pins.group(1), len(statements)))

    signals = []
    supplies = []
    for statement in statements:
        pin = read_pin(statement, scale)
        if pin is None:
            supplies.append(statement.split()[1])
        else:
            signals.append(pin)
    return {
        "design": design.group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "pins": signals,
        "supplies": supplies,
        "sha256": hashlib.sha256(data).hexdigest(),
    }


def read_pin(statement, scale):
    """One signal pin as a dict, or None for a supply pin."""
    clauses = [clause.strip() for clause in re.split(r"\s\+\s", " " + statement[1:] + " ")]
    head = clauses[0].split()
    if not statement.startswith("-") or len(head) != 1:
        raise Failure("unparsed PINS statement: %s" % statement[:80])
    name = head[0].replace("\\", "")
    direction = "inout"
    supply = False
    ports = [[]]
    places = [None]
    for clause in clauses[1:]:
        keyword = clause.split()[0]
        if keyword == "SPECIAL":
            supply = True
        elif keyword == "USE":
            supply = supply or clause.split()[1] in ("POWER", "GROUND")
        elif keyword == "DIRECTION":
            direction = clause.split()[1].lower()
        elif keyword == "PORT":
            if ports[-1] or places[-1]:
                ports.append([])
                places.append(None)
        elif keyword == "LAYER":
            ports[-1].append(clause)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            places[-1] = clause
        elif keyword not in ("NET",):
            if not supply:
                raise Failure("pin %s: unparsed clause '+ %s'" % (name, clause[:60]))
    if supply:
        return None

    shapes = []
    for layers, place in zip(ports, places):
        if not layers:
            continue
        if place is None:
            raise Failure("pin %s is not placed" % name)
        placed = PLACE_CLAUSE.match(place)
        if not placed or placed.group(3) not in ORIENT:
            raise Failure("pin %s: unparsed placement '+ %s'" % (name, place))
        for clause in layers:
            layer = LAYER_CLAUSE.match(clause)
            if not layer:
                raise Failure("pin %s: unparsed shape '+ %s'" % (name, clause[:60]))
            corners = [ORIENT[placed.group(3)](int(layer.group(2 + 2 * index)), int(layer.group(3 + 2 * index)))
                       for index in range(2)]
            x0 = min(corner[0] for corner in corners) + int(placed.group(1))
            x1 = max(corner[0] for corner in corners) + int(placed.group(1))
            y0 = min(corner[1] for corner in corners) + int(placed.group(2))
            y1 = max(corner[1] for corner in corners) + int(placed.group(2))
            shapes.append((layer.group(1), x0 / scale, y0 / scale, x1 / scale, y1 / scale))
    if not shapes:
        raise Failure("pin %s has no shape" % name)

    # A pin with a second shape is refused rather than guessing which one the
    # chip connects to. Every signal pin of the top has exactly one.
    if len(shapes) > 1:
        raise Failure("pin %s has %d shapes, the pin order takes one" % (name, len(shapes)))
    layer, x0, y0, x1, y1 = shapes[0]
    return {
        "pin": name, "direction": direction, "layer": layer,
        "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "width": x1 - x0, "height": y1 - y0,
    }


# edges and ranks

def edge_of(pin, die):
    x0, y0 = pin["x"] - pin["width"] / 2, pin["y"] - pin["height"] / 2
    x1, y1 = pin["x"] + pin["width"] / 2, pin["y"] + pin["height"] / 2
    if abs(y0 - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(x0 - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(y1 - die[3]) <= EDGE_TOLERANCE:
        return "north"
    if abs(x1 - die[2]) <= EDGE_TOLERANCE:
        return "east"
    return "inside"


def placement(pin):
    return "off every edge" if pin["edge"] == "inside" else "on the %s edge" % pin["edge"]


def along(pin, edge):
    return pin["x"] if edge in ("south", "north") else pin["y"]


def rank_pins(pins, die):
    """Sets edge and rank of every pin: from the west end on the south and north edges, from the south end on the others."""
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
        pin["rank"] = None
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (along(pin, edge), pin["pin"]))
        for rank, pin in enumerate(on_edge, 1):
            pin["rank"] = rank
    order = {edge: index for index, edge in enumerate(EDGES + ("inside",))}
    return sorted(pins, key=lambda pin: (order[pin["edge"]], pin["rank"] or 0, pin["y"], pin["x"]))


# listing

HEADER = re.compile(r"^# Generated by (\S+) from (\S+) \(sha256 ([0-9a-f]{64})\); do not edit$")
DESIGN_LINE = re.compile(r"^# design (\S+), die (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) um, supply pins not listed:( .*)?$")
ROW = "%-14s %-9s %-6s %4s  %-9s %9.3f %9.3f %6.3f %6.3f"


def write_listing(design, def_path, output):
    pins = rank_pins(design["pins"], design["die"])
    lines = [
        "# Generated by %s from %s (sha256 %s); do not edit" % (GENERATOR, def_path, design["sha256"]),
        "# design %s, die %.3f %.3f %.3f %.3f um, supply pins not listed: %s" % (
            (design["design"],) + design["die"] + (" ".join(design["supplies"]),)),
        "# %-12s %-9s %-6s %4s  %-9s %9s %9s %6s %6s" % COLUMNS,
    ]
    for pin in pins:
        rank = str(pin["rank"]) if pin["rank"] else "-"
        lines.append((ROW % (pin["pin"], pin["direction"], pin["edge"], rank, pin["layer"],
                             pin["x"], pin["y"], pin["width"], pin["height"])).rstrip())
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(pins)


def read_listing(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        raise Failure("%s has no header" % path)
    header = HEADER.match(lines[0])
    if not header:
        raise Failure("line 1 of %s does not say which script and DEF it was generated from" % path)
    design = DESIGN_LINE.match(lines[1])
    if not design:
        raise Failure("line 2 of %s does not give the design and die" % path)
    listing = {
        "generator": header.group(1), "def": header.group(2), "sha256": header.group(3),
        "design": design.group(1), "die": tuple(float(value) for value in design.group(2, 3, 4, 5)),
        "pins": [],
    }
    for number, line in enumerate(lines[2:], 3):
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != len(COLUMNS) or fields[1] not in DIRECTIONS or fields[2] not in EDGES + ("inside",):
                raise ValueError
            pin = {"pin": fields[0], "direction": fields[1], "edge": fields[2],
                   "rank": None if fields[3] == "-" else int(fields[3]), "layer": fields[4]}
            for key, value in zip(COLUMNS[5:], fields[5:]):
                pin[key] = float(value)
        except ValueError:
            raise Failure("line %d of %s is not a pin line: %s" % (number, path, line[:80]))
        listing["pins"].append(pin)
    return listing


# rules

class Rules:
    def __init__(self):
        self.failed = 0

    def report(self, rule, problems, good):
        if problems:
            more = ", and %d more" % (len(problems) - 1) if len(problems) > 1 else ""
            print("FAIL %s: %s%s" % (rule, problems[0], more))
            self.failed += 1
        else:
            print("ok   %s: %s" % (rule, good))


def check_source(rules, listing, def_path):
    problems = []
    if listing["generator"] != GENERATOR:
        problems.append("written by %s, not %s" % (listing["generator"], GENERATOR))
    if listing["design"] != DESIGN:
        problems.append("the listing is of %s, not %s" % (listing["design"], DESIGN))
    if def_path:
        if not os.path.isfile(def_path):
            problems.append("DEF %s is missing" % def_path)
        else:
            with open(def_path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            if digest != listing["sha256"]:
                problems.append("written from a DEF with sha256 %s, not from %s (sha256 %s)" % (
                    listing["sha256"][:16], def_path, digest[:16]))
    compared = "the DEF given has the same sha256" if def_path else "no DEF given to compare"
    rules.report("source", problems, "%s, written by %s from %s, %s" % (
        listing["design"], GENERATOR, listing["def"], compared))


def check_listing(rules, listing):
    problems = []
    expected = {pin["pin"]: (pin["edge"], pin["rank"]) for pin in
                rank_pins([dict(pin) for pin in listing["pins"]], listing["die"])}
    for pin in listing["pins"]:
        edge, rank = expected[pin["pin"]]
        if (pin["edge"], pin["rank"]) != (edge, rank):
            problems.append("%s is listed as %s %s, its shape gives %s %s" % (
                pin["pin"], pin["edge"], pin["rank"] or "-", edge, rank or "-"))
    rules.report("listing", problems, "%d pins, edges and ranks agree with their shapes" % len(listing["pins"]))


def check_names(rules, listing, known):
    problems = []
    seen = set()
    for pin in listing["pins"]:
        if pin["pin"] not in known:
            problems.append("%s is not a pin of %s" % (pin["pin"], DESIGN))
        elif pin["pin"] in seen:
            problems.append("%s is listed twice" % pin["pin"])
        elif pin["direction"] != known[pin["pin"]]:
            problems.append("%s is an %s, not an %s" % (pin["pin"], pin["direction"], known[pin["pin"]]))
        seen.add(pin["pin"])
    problems += ["%s is missing" % name for name in known if name not in seen]
    rules.report("pins", problems, "the %d pins of %s, each once and with its direction" % (len(known), DESIGN))


def check_south(rules, by_name):
    problems = []
    count = 0
    for port in range(PORTS):
        for name, _ in port_sequence(port):
            count += 1
            pin = by_name.get(name)
            if pin and pin["edge"] != "south":
                problems.append("%s is %s, not on the south edge" % (name, placement(pin)))
    rules.report("south", problems, "%d event and release pins on the south edge" % count)


def check_ports(rules, by_name):
    spans = []
    problems = []
    for port in range(PORTS):
        xs = [by_name[name]["x"] for name, _ in port_sequence(port)
              if name in by_name and by_name[name]["edge"] == "south"]
        spans.append((min(xs), max(xs)) if xs else None)
    for port in range(PORTS - 1):
        west, east = spans[port], spans[port + 1]
        if west and east and west[1] >= east[0]:
            problems.append("port %d and port %d are not in order from the west (port %d spans x %.3f to %.3f, "
                            "port %d spans %.3f to %.3f)" % (port, port + 1, port, west[0], west[1],
                                                             port + 1, east[0], east[1]))
    rules.report("ports", problems, "port 0 at the west end, then %s eastwards" % ", ".join(
        "%d at x %.3f" % (port, spans[port][0]) for port in range(1, PORTS) if spans[port]))


def check_groups(rules, listing, by_name):
    problems = []
    south = [pin["pin"] for pin in listing["pins"] if pin["edge"] == "south"]
    for port in range(PORTS):
        sequence = [name for name, _ in port_sequence(port)]
        placed = [name for name in south if name in sequence]
        expected = [name for name in sequence if name in placed]
        for want, found in zip(expected, placed):
            if want != found:
                problems.append("port %d: %s stands where %s belongs" % (port, found, want))
                break
        if placed:
            first, last = south.index(placed[0]), south.index(placed[-1])
            strangers = [name for name in south[first:last + 1] if name not in sequence]
            if strangers:
                problems.append("port %d: %s lies inside its group" % (port, strangers[0]))
    rules.report("order", problems, "each port's %d pins in the order %s" % (
        len(port_sequence(0)), ", ".join(pattern.replace("%d", "N") for pattern, _, _ in PORT_GROUP)))


def check_west(rules, by_name, region_top):
    problems = []
    high = []
    names = [name for name, _ in west_sequence()]
    for name in names:
        pin = by_name.get(name)
        if not pin:
            continue
        if pin["edge"] != "west":
            problems.append("%s is %s, not on the west edge" % (name, placement(pin)))
        elif pin["y"] + pin["height"] / 2 > region_top:
            high.append("%s at y %.3f lies above the top region (%.3f um)" % (name, pin["y"], region_top))
    rules.report("west", problems, "%d APB, clock, reset and scan pins on the west edge" % len(names))
    top = max((by_name[name]["y"] for name in names if name in by_name), default=0.0)
    rules.report("lower west", high, "all of them below y %.3f, the top of the top region (highest at %.3f)" % (
        region_top, top))


def check(listing_path, def_path, settings_path):
    listing = read_listing(listing_path)
    if not os.path.isfile(settings_path):
        raise Failure("settings %s are missing" % settings_path)
    settings = read_settings(settings_path)
    if "REGION_TOP_Y" not in settings:
        raise Failure("settings %s give no REGION_TOP_Y" % settings_path)

    # The lower west edge is the stretch beside the top region, below the
    # partitions, as the floorplan check takes it.
    region_top = float(settings["REGION_TOP_Y"])

    known = dict(west_sequence())
    for port in range(PORTS):
        known.update(port_sequence(port))
    by_name = {pin["pin"]: pin for pin in listing["pins"] if pin["pin"] in known}

    rules = Rules()
    check_source(rules, listing, def_path)
    check_listing(rules, listing)
    check_names(rules, listing, known)
    check_south(rules, by_name)
    check_ports(rules, by_name)
    check_groups(rules, listing, by_name)
    check_west(rules, by_name, region_top)
    return rules.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF of the top")
    parser.add_argument("--output", help="pin order to write from the DEF")
    parser.add_argument("--check", metavar="LISTING", help="pin order to hold to the specification")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           "..", "flow", DESIGN, "config.mk"))
    args = parser.parse_args()
    if bool(args.output) == bool(args.check) or (args.output and not args.def_file):
        parser.error("give --def and --output to write, or --check (with --def to match its source)")

    try:
        if args.output:
            design = read_def(args.def_file)
            count = write_listing(design, args.def_file, args.output)
            print("pin_order: %d pins of %s written to %s" % (count, design["design"], args.output))
            return
        print("pin_order: %s" % args.check)
        failed = check(args.check, args.def_file, args.settings)
    except Failure as failure:
        print("FAIL %s" % failure)
        print("pin_order: FAIL")
        sys.exit(1)
    if failed:
        print("pin_order: FAIL")
        sys.exit(1)
    print("pin_order: PASS")


if __name__ == "__main__":
    main()
