#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets.

It reads the level's DEF, the LEF views, the flow's settings for the level, the
synthesized netlist (for port order), the list of synchronizer instances and the
specification's routing limits, and checks utilization, SRAM keep-outs, pin
sides and order, SRAM orientation, scan chain rules and routing layers. Every
violation is printed and the exit status is 1; a missing input is an error too.

The chain rule follows each chain of SCAN_CHAINS from its scan_in port through
buffers and scan inputs to its scan_out port. It fails on a chain that breaks,
forks or ends elsewhere, on a flop clocked from another port than the chain's,
on a scan flop left out of every chain, and on a synchronizer flop that is a
scan flop, feeds a scan input or ends a chain.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import numbers, port_bits, read_ports, read_settings  # noqa: E402

EDGE_TOLERANCE = 1.0


class Lef:
    def __init__(self):
        self.routing_layers = []
        self.masters = {}
        self.row_height = None

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body) and name not in self.routing_layers:
                self.routing_layers.append(name)
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if re.search(r"CLASS\s+CORE", body) and size:
                self.row_height = float(size.group(2))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            directions = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                directions[pin] = direction.group(1) if direction else "INOUT"
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append(tuple(float(value) for value in rect))
            self.masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "directions": directions,
            }

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise SystemExit("layer %s is not a routing layer of the technology LEF" % name)
        return self.routing_layers.index(name)


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in re.search(
            r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
            if match:
                self.components[unescape(match.group(1))] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": float(place.group(2)) / self.units if place else None,
                    "y": float(place.group(3)) / self.units if place else None,
                    "orient": place.group(4) if place else None,
                }
        self.pins = {}
        self.ports = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
            special = "+ SPECIAL" in statement or re.search(r"USE\s+(POWER|GROUND)", statement)
            if not match or special:
                continue
            name = unescape(match.group(1))
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            self.ports[name] = direction.group(1) if direction else "INOUT"
            if not layer or not place:
                self.pins[name] = None
                continue
            x0, y0, x1, y1 = (float(value) / self.units for value in layer.groups()[1:])
            self.pins[name] = {
                "layer": layer.group(1),
                "x": float(place.group(2)) / self.units + (x0 + x1) / 2,
                "y": float(place.group(3)) / self.units + (y0 + y1) / 2,
            }
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units, count_y))
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if statement.startswith("- PLACEMENT") and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                for rect in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
                    self.blockages.append(tuple(float(value) / self.units for value in rect))
        self.nets = {}
        self.net_layers = set()
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            head = statement.split("+", 1)[0]
            self.nets[unescape(match.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


def oriented_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def box_of(component, master):
    width, height = oriented_size(master, component["orient"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    """Boxes overlap by more than a nanometre; abutting boxes do not."""
    margin = 0.001
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def pin_edge(master):
    """The edge of an SRAM that holds all its signal pins, in its own frame."""
    pins = master["pins"]
    if not pins:
        return None
    edges = {
        "bottom": all(rect[1] <= EDGE_TOLERANCE for rect in pins),
        "top": all(rect[3] >= master["height"] - EDGE_TOLERANCE for rect in pins),
        "left": all(rect[0] <= EDGE_TOLERANCE for rect in pins),
        "right": all(rect[2] >= master["width"] - EDGE_TOLERANCE for rect in pins),
    }
    found = [edge for edge, holds in edges.items() if holds]
    return found[0] if len(found) == 1 else None


# where the pin edge of a macro ends up, for each DEF orientation
FACING = {
    "bottom": {"N": "south", "FN": "south", "S": "north", "FS": "north",
               "E": "west", "FE": "east", "W": "east", "FW": "west"},
    "top": {"N": "north", "FN": "north", "S": "south", "FS": "south",
            "E": "east", "FE": "west", "W": "west", "FW": "east"},
}


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print("FAIL %s" % message)

    def ok(self, message):
        print("ok   %s" % message)


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        return "north"
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        return "east"
    return "inside"


def expected_bits(ports, patterns):
    bits = []
    taken = set()
    for pattern in patterns:
        for port in ports:
            if port[0] not in taken and fnmatch.fnmatch(port[0], pattern):
                taken.add(port[0])
                bits.extend(port_bits(port))
    return bits


def check_pin_group(check, design, bits, side, label, x_range=None, y_range=None, ordered_by=None):
    bad = 0
    for bit in bits:
        pin = design.pins.get(bit)
        if pin is None:
            check.fail("%s: pin %s is missing or unplaced" % (label, bit))
            bad += 1
            continue
        if side_of(pin, design.die) != side:
            check.fail("%s: pin %s is on the %s edge, not the %s edge" % (label, bit, side_of(pin, design.die), side))
            bad += 1
        elif x_range and not x_range[0] <= pin["x"] <= x_range[1]:
            check.fail("%s: pin %s at x %.2f lies outside %.2f to %.2f" % (label, bit, pin["x"], *x_range))
            bad += 1
        elif y_range and not y_range[0] <= pin["y"] <= y_range[1]:
            check.fail("%s: pin %s at y %.2f lies outside %.2f to %.2f" % (label, bit, pin["y"], *y_range))
            bad += 1
    if ordered_by and bad == 0:
        coordinates = [design.pins[bit][ordered_by] for bit in bits]
        for index in range(1, len(bits)):
            if coordinates[index] <= coordinates[index - 1]:
                check.fail("%s: pin %s is out of order after %s" % (label, bits[index], bits[index - 1]))
                bad += 1
                break
    if bad == 0:
        check.ok("%s: %d pins on the %s edge%s" % (label, len(bits), side, ", in order" if ordered_by else ""))


def check_pins(check, design, settings, ports, top_level):
    die = design.die
    named = set()
    if not top_level:
        core = numbers(settings["CORE_AREA"])
        corridor = (core[2] - float(settings["CORRIDOR_WIDTH"]), core[2])
        south_patterns = settings["PIN_CORRIDOR_SOUTH"].split()
        north_patterns = settings["PIN_CORRIDOR_NORTH"].split()
        south = expected_bits(ports, south_patterns)
        check_pin_group(check, design, south, "south", "corridor south", x_range=corridor, ordered_by="x")
        north = []
        for bit in south:
            for south_pattern, north_pattern in zip(south_patterns, north_patterns):
                if fnmatch.fnmatch(bit.split("[")[0], south_pattern):
                    north.append(north_pattern.rstrip("*") + bit[len(south_pattern.rstrip("*")):])
                    break
        check_pin_group(check, design, north, "north", "corridor north", x_range=corridor, ordered_by="x")
        misaligned = [(low, high) for low, high in zip(south, north)
                      if design.pins.get(low) and design.pins.get(high)
                      and abs(design.pins[low]["x"] - design.pins[high]["x"]) > 0.001]
        for low, high in misaligned[:10]:
            check.fail("corridor: %s is not directly above %s" % (high, low))
        if not misaligned:
            check.ok("corridor: every north pin directly above its south partner")
        west = expected_bits(ports, settings["PIN_WEST"].split())
        check_pin_group(check, design, west, "west", "west")
        named.update(south + north + west)
    else:
        groups = int(settings["PIN_SOUTH_GROUPS"])
        order = settings["PIN_SOUTH_ORDER"].split()
        south = []
        for group in range(groups):
            south += expected_bits(ports, [pattern.replace("N", str(group), 1) for pattern in order])
        check_pin_group(check, design, south, "south", "south, port 0 at the west end", ordered_by="x")
        west = expected_bits(ports, settings["PIN_WEST"].split())
        check_pin_group(check, design, west, "west", "lower west", y_range=(die[1], float(settings["REGION_TOP_Y"])))
        named.update(south + west)
    stray = sorted(set(design.pins) - named)
    for name in stray[:10]:
        check.fail("pin %s has no place in the pin plan" % name)
    if not stray:
        check.ok("pins: every signal pin is in the pin plan")


def check_macros_and_halos(check, design, lef, settings, top_level):
    halo = float(settings["MACRO_HALO"])
    macros = []
    for name, component in design.components.items():
        master = lef.masters.get(component["master"])
        if master is None:
            check.fail("master %s of %s is in no LEF given" % (component["master"], name))
            return macros
        if master["class"] == "BLOCK":
            if component["status"] not in ("FIXED", "FIRM", "PLACED"):
                check.fail("macro %s is not placed" % name)
                continue
            sram = master["pins"] and pin_edge(master) is not None
            macros.append((name, component, master, box_of(component, master), halo if sram else 0.0))
    for index, (name, _, _, box, _) in enumerate(macros):
        if box[0] < design.die[0] or box[1] < design.die[1] or box[2] > design.die[2] or box[3] > design.die[3]:
            check.fail("macro %s lies outside the die" % name)
        for other, _, _, other_box, _ in macros[index + 1:]:
            if overlap(box, other_box):
                check.fail("macros %s and %s overlap" % (name, other))
    intruders = 0
    for name, component in design.components.items():
        master = lef.masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = box_of(component, master)
        for macro, _, _, macro_box, macro_halo in macros:
            keep_out = (macro_box[0] - macro_halo, macro_box[1] - macro_halo,
                        macro_box[2] + macro_halo, macro_box[3] + macro_halo)
            if overlap(box, keep_out):
                intruders += 1
                if intruders <= 10:
                    check.fail("cell %s lies in the keep-out of %s" % (name, macro))
    if intruders == 0:
        check.ok("keep-outs: no cell within %.1f um of an SRAM or on a partition" % halo)
    if not top_level:
        core = numbers(settings["CORE_AREA"])
        corridor = (core[2] - float(settings["CORRIDOR_WIDTH"]), design.die[1], design.die[2], design.die[3])
        blocking = [name for name, _, _, box, _ in macros if overlap(box, corridor)]
        for name in blocking:
            check.fail("corridor: SRAM %s reaches into the %s um corridor" % (name, settings["CORRIDOR_WIDTH"]))
        if not blocking:
            check.ok("corridor: the east %s um hold no SRAM" % settings["CORRIDOR_WIDTH"])
    return macros


def check_orientation(check, design, settings, macros):
    if "REGION_TOP_Y" in settings:
        band_y = (design.die[1] + float(settings["REGION_TOP_Y"])) / 2
    else:
        band_y = (design.die[1] + design.die[3]) / 2
    checked = 0
    for name, component, master, box, _ in macros:
        edge = pin_edge(master)
        if edge is None:
            continue
        if edge not in FACING:
            check.fail("macro %s has its pins on the %s edge, which the floorplan does not plan for" % (name, edge))
            continue
        facing = FACING[edge][component["orient"]]
        wanted = "north" if (box[1] + box[3]) / 2 < band_y else "south"
        if facing != wanted:
            check.fail("macro %s (%s) faces its pins %s, away from the logic" % (name, component["orient"], facing))
        checked += 1
    check.ok("orientation: %d SRAMs checked against the logic band at y %.1f" % (checked, band_y))


def check_utilization(check, design, lef, settings):
    cell_area = 0.0
    for component in design.components.values():
        master = lef.masters[component["master"]]
        if master["class"] != "BLOCK" and not re.search(r"_(fill|decap)_", component["master"]):
            cell_area += master["width"] * master["height"]
    row_height = lef.row_height
    free = 0.0
    for x, y, width, count in design.rows:
        row = (x, y, x + width, y + row_height * count)
        area = width * row_height * count
        for blockage in design.blockages:
            area -= overlap_area(row, blockage)
        free += area
    if free <= 0:
        check.fail("utilization: the placement has no free rows")
        return
    percent = 100.0 * cell_area / free
    low, high = float(settings["UTILIZATION_MIN_PCT"]), float(settings["UTILIZATION_MAX_PCT"])
    message = "utilization %.1f%% (cells %.0f um2 over %.0f um2 of rows left by macros, halos and blockages)" % (
        percent, cell_area, free)
    if "UTILIZATION_PCT" in settings:
        message += ", start target %s%%" % settings["UTILIZATION_PCT"]
    if low <= percent <= high:
        check.ok(message)
    else:
        check.fail("%s, outside %.0f to %.0f%%" % (message, low, high))


def synchronizer_flops(design, synchronizers_path):
    """Flops that stay out of every chain: all of a reset synchronizer, and
    the first stage of a synchronizer, whose output feeds its own next stage."""
    with open(synchronizers_path) as handle:
        entries = [line.split() for line in handle if line.strip()]
    excluded = []
    missing = []
    for module, instance in entries:
        flops = [name for name, component in design.components.items()
                 if name.startswith(instance + ".") and re.search(r"_s?df", component["master"])]
        if not flops:
            missing.append(instance)
        for flop in flops:
            if module == "cqm_reset_sync":
                excluded.append(flop)
                continue
            output = design.net_of.get((flop, "Q"))
            if any(inst in flops and pin == "D" for inst, pin in design.loads(output)):
                excluded.append(flop)
    return excluded, missing


class Netlist:
    """Connectivity of a DEF with the pin directions of its cells."""

    def __init__(self, design, lef, out_gate=None):
        self.design = design
        self.lef = lef
        self.out_gate = out_gate
        design.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                design.net_of[(inst, pin)] = net
        design.loads = self.loads

    def direction(self, inst, pin):
        master = self.lef.masters.get(self.design.components[inst]["master"], {})
        return master.get("directions", {}).get(pin, "INOUT")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.ports.get(pin) == "INPUT":
                    return inst, pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def repeater_input(self, inst):
        """The one input of a buffer, inverter or delay cell, else None."""
        master = self.lef.masters[self.design.components[inst]["master"]]
        inputs = [pin for pin, way in master["directions"].items() if way == "INPUT"]
        outputs = [pin for pin, way in master["directions"].items() if way == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0]
        return None

    def output_of(self, inst):
        master = self.lef.masters[self.design.components[inst]["master"]]
        return [pin for pin, way in master["directions"].items() if way == "OUTPUT"][0]

    def clock_root(self, inst):
        """The input port at the root of a register's clock, through buffers and clock gates."""
        net = self.design.net_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            pin = "CLK" if "CLK" in self.lef.masters[self.design.components[cell]["master"]]["directions"] \
                else self.repeater_input(cell)
            if pin is None:
                return None
            net = self.design.net_of.get((cell, pin))
        return None

    def scan_reach(self, net, scan_outputs):
        """Scan inputs and scan output ports that a net reaches through repeaters
        and the gates of the scan outputs."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    if pin in scan_outputs:
                        found.append(("PIN", pin))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                if pin == "SCD":
                    found.append((inst, pin))
                elif self.repeater_input(inst) == pin:
                    pending.append(self.design.net_of.get((inst, self.output_of(inst))))
                elif self.out_gate and self.design.components[inst]["master"] == self.out_gate[0] \
                        and pin == self.out_gate[1]:
                    pending.append(self.design.net_of.get((inst, self.out_gate[3])))
        return found


def check_chains(check, design, lef, settings, synchronizers_path):
    netlist = Netlist(design, lef, settings.get("SCAN_OUT_GATE", "").split() or None)
    excluded, missing = synchronizer_flops(design, synchronizers_path)
    for instance in missing:
        check.fail("chains: synchronizer %s has no flops in the layout" % instance)
    scan_masters = set(pair.split(":")[1] for pair in settings["SCAN_FLOPS"].split())
    scan_flops = set(name for name, component in design.components.items() if component["master"] in scan_masters)
    bad = len(missing)

    chains = [chain.split(":") for chain in settings.get("SCAN_CHAINS", "").split()]
    scan_outputs = set(scan_out for _, _, scan_out in chains)
    for flop in excluded:
        if flop in scan_flops:
            check.fail("chains: synchronizer flop %s is a scan flop" % flop)
            bad += 1
        if any(pin == "SCD" for _, pin in netlist.scan_reach(design.net_of.get((flop, "Q")), scan_outputs)):
            check.fail("chains: synchronizer flop %s drives a scan input" % flop)
            bad += 1

    stitched = {}
    for domain, scan_in, scan_out in chains:
        label = "chain %s -> %s" % (scan_in, scan_out)
        if design.ports.get(scan_in) != "INPUT" or design.ports.get(scan_out) != "OUTPUT":
            check.fail("chains: %s names a port that the layout lacks" % label)
            bad += 1
            continue
        order = []
        reach = netlist.scan_reach(design.net_of.get(("PIN", scan_in)), scan_outputs)
        while True:
            if len(reach) != 1:
                where = order[-1] if order else scan_in
                if not reach:
                    check.fail("chains: %s stops at %s, which drives no further scan input" % (label, where))
                else:
                    check.fail("chains: %s forks at %s into %d scan inputs" % (label, where, len(reach)))
                bad += 1
                break
            inst, pin = reach[0]
            if inst == "PIN":
                if pin != scan_out:
                    check.fail("chains: %s ends on %s" % (label, pin))
                    bad += 1
                break
            if inst in stitched or inst in order:
                check.fail("chains: %s meets %s a second time" % (label, inst))
                bad += 1
                break
            order.append(inst)
            reach = netlist.scan_reach(design.net_of.get((inst, "Q")), scan_outputs)
        crossing = [flop for flop in order if netlist.clock_root(flop) != domain]
        for flop in crossing[:5]:
            check.fail("chains: %s takes %s, which is clocked by %s, not %s" % (
                label, flop, netlist.clock_root(flop), domain))
        bad += len(crossing)
        if order and order[-1] in excluded:
            check.fail("chains: %s ends on synchronizer flop %s" % (label, order[-1]))
            bad += 1
        for flop in order:
            stitched[flop] = label

    loose = sorted(scan_flops - set(stitched))
    for flop in loose[:5]:
        if flop not in excluded:
            check.fail("chains: scan flop %s is in no chain" % flop)
    bad += len([flop for flop in loose if flop not in excluded])

    # Spare flops stay plain flops, out of the chains: a flop without a scan
    # twin must be a synchronizer's or a spare of the island mix.
    plain_masters = set(pair.split(":")[0] for pair in settings["SCAN_FLOPS"].split())
    mix = dict(item.split(":", 1) for item in settings.get("SPARE_MIX", "").split())
    spares = set()
    for name, component in design.components.items():
        match = re.match(r"spare_\d+_(\w+)$", name)
        if match and match.group(1) in mix:
            spares.add(name)
            if component["master"] != mix[match.group(1)]:
                check.fail("chains: spare %s is a %s, not the mix's %s" % (name, component["master"], mix[match.group(1)]))
                bad += 1
            if name in stitched:
                check.fail("chains: spare %s is in %s" % (name, stitched[name]))
                bad += 1
        elif component["master"] in plain_masters and name not in excluded:
            check.fail("chains: flop %s is in no chain and neither a synchronizer's nor a spare" % name)
            bad += 1
    spare_flops = len([name for name in spares if design.components[name]["master"] in plain_masters])
    if bad == 0:
        lengths = {}
        for label in stitched.values():
            lengths[label] = lengths.get(label, 0) + 1
        check.ok("chains: %d chains as planned (%s), each within its clock; %d synchronizer flops and %d spare flops kept out" % (
            len(lengths), ", ".join("%s %d flops" % item for item in sorted(lengths.items())), len(excluded), spare_flops))


def check_layers(check, design, lef, settings, limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    routing = limits.get("routing", {})
    if "top_layer" not in routing:
        check.fail("layers: %s has no [routing] top_layer" % limits_path)
        return
    top = lef.layer_index(routing["top_layer"])
    bad = 0
    if lef.layer_index(settings["MAX_ROUTING_LAYER"]) > top:
        check.fail("layers: the router may use %s, above the limit %s" % (settings["MAX_ROUTING_LAYER"], routing["top_layer"]))
        bad += 1
    for name, pin in design.pins.items():
        if pin and lef.layer_index(pin["layer"]) > top:
            check.fail("layers: pin %s is on %s, above %s" % (name, pin["layer"], routing["top_layer"]))
            bad += 1
    for layer in design.net_layers:
        if layer in lef.routing_layers and lef.layer_index(layer) > top:
            check.fail("layers: signal wiring on %s, above %s" % (layer, routing["top_layer"]))
            bad += 1
    supply_top = routing.get("top_supply_layer")
    if supply_top:
        for layer in design.special_layers:
            if layer in lef.routing_layers and lef.layer_index(layer) > lef.layer_index(supply_top):
                check.fail("layers: supply wiring on %s, above %s" % (layer, supply_top))
                bad += 1
    if bad == 0:
        check.ok("layers: signals up to %s, supplies up to %s" % (routing["top_layer"], supply_top))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.settings, args.netlist, args.synchronizers, args.limits] + args.lef:
        if not os.path.isfile(path):
            sys.exit("check_floorplan: input %s is missing" % path)

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    design = Def(args.def_file)
    settings = read_settings(args.settings)
    ports = read_ports(args.netlist, args.top)
    top_level = "PARTITION_STACK" in settings

    print("check_floorplan: %s, %s" % (args.top, args.def_file))
    check = Checker()
    check_utilization(check, design, lef, settings)
    macros = check_macros_and_halos(check, design, lef, settings, top_level)
    check_orientation(check, design, settings, macros)
    check_pins(check, design, settings, ports, top_level)
    check_chains(check, design, lef, settings, args.synchronizers)
    check_layers(check, design, lef, settings, args.limits)
    if check.failures:
        print("check_floorplan: FAIL, %d violations" % len(check.failures))
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
