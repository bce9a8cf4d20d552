#!/usr/bin/env python3
"""Counts the spare cell islands of a routed level and checks their share, reach and ties."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import numbers, read_settings  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
FILL_MASTERS = ("sg13g2_fill_*", "sg13g2_decap_*")
ANTENNA_MASTERS = ("sg13g2_antennanp",)
# A spare flop or clock gate may take its CLK pin from a clock port or the
# clock tree instead of a tie, so that a fix needs no new clock wire.
CLOCK_NET_NAMES = ("clk", "pclk", "clknet_*")
CLOCK_PINS = ("CLK",)
BEYOND_SHOWN = 5

COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "FIRM", "UNPLACED", "WEIGHT", "HALO",
                      "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "XTALK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def figure(self, name, value):
        print("spares: %s %s %s" % (self.level, name, value))

    def fail(self, reason):
        self.failures.append(reason)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def unescape(name):
    return name.replace("\\", "")


# LEF views

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure("cannot read LEF %s (%s)" % (path, error.strerror))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def is_tie(master):
    """A tie cell drives outputs and has no input."""
    directions = set(master["pins"].values())
    return master["class"] == "CORE" and directions == {"OUTPUT"}


# DEF sections

def section_statements(text, name, path):
    """Statements of one DEF section, each as its first line number and its lines."""
    start = re.search(r"^%s (\d+) ;\s*$" % name, text, re.M)
    if not start:
        raise Failure("%s has no %s section" % (path, name))
    end = re.search(r"^END %s\s*$" % name, text[start.end():], re.M)
    if not end:
        raise Failure("%s section of %s has no end" % (name, path))
    first_line = text.count("\n", 0, start.end()) + 2
    body = text[start.end():start.end() + end.start()].split("\n")[1:]
    statements = []
    current = None
    for offset, line in enumerate(body):
        line = line.strip()
        if not line:
            continue
        if current is None:
            if not line.startswith("- "):
                raise Failure("%s line %d of %s cannot be read: %s" % (path, first_line + offset, name, line[:80]))
            current = (first_line + offset, [])
        current[1].append(line)
        if line.endswith(";"):
            statements.append(current)
            current = None
    if current is not None:
        raise Failure("%s line %d of %s has no closing ';'" % (path, current[0], name))
    if len(statements) != int(start.group(1)):
        raise Failure("%s declares %s %s but holds %d" % (path, name, start.group(1), len(statements)))
    return statements


def attributes(rest, keywords, where):
    """Splits the '+ KEYWORD ...' part of a statement and refuses unknown keywords."""
    if not rest:
        return []
    if not rest.startswith("+"):
        raise Failure("%s cannot be read at '%s'" % (where, rest[:60]))
    found = []
    for part in re.split(r"(?:^|\s)\+\s+", rest)[1:]:
        words = part.split()
        if not words or words[0] not in keywords:
            raise Failure("%s has an unknown attribute '+ %s'" % (where, part[:40]))
        found.append(words)
    return found


def read_components(statements, path, units):
    components = {}
    for line_number, lines in statements:
        where = "%s line %d of COMPONENTS" % (path, line_number)
        if any(not line.startswith(("+", ";")) for line in lines[1:]):
            raise Failure("%s cannot be read" % where)
        match = re.match(r"^-\s+(\S+)\s+(\S+)\s*(.*?)\s*;$", " ".join(lines))
        if not match:
            raise Failure("%s cannot be read" % where)
        place = None
        for words in attributes(match.group(3), COMPONENT_KEYWORDS, where):
            if words[0] in ("PLACED", "FIXED", "COVER", "FIRM"):
                if (len(words) != 6 or words[1] != "(" or words[4] != ")" or words[5] not in ORIENTATIONS
                        or not all(re.fullmatch(r"-?\d+", word) for word in words[2:4])):
                    raise Failure("%s has a placement that cannot be read" % where)
                place = (int(words[2]) / units, int(words[3]) / units, words[5])
        components[unescape(match.group(1))] = {"master": match.group(2), "place": place}
    return components


CONNECTIONS = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(.*?)\s*;$", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
GEOMETRY_WORD = re.compile(r"^[\w.*()\-\[\]]+$")


def read_nets(statements, path):
    nets = {}
    for line_number, lines in statements:
        where = "%s line %d of NETS" % (path, line_number)
        if any(not line.startswith(("(", "+", "NEW ", ";")) for line in lines[1:]):
            bad = next(line for line in lines[1:] if not line.startswith(("(", "+", "NEW ", ";")))
            raise Failure("%s holds a line that cannot be read: %s" % (where, bad[:80]))
        match = CONNECTIONS.match(" ".join(lines))
        if not match:
            raise Failure("%s cannot be read" % where)
        for words in attributes(match.group(3), NET_KEYWORDS, where):
            if words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and not all(GEOMETRY_WORD.match(word) for word in words):
                raise Failure("%s holds wiring that cannot be read" % where)
        pins = []
        for instance, pin in CONNECTION.findall(match.group(2)):
            if instance == "*":
                raise Failure("%s connects every instance's %s, which is not read" % (where, pin))
            pins.append((unescape(instance), pin))
        nets[unescape(match.group(1))] = pins
    return nets


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure("cannot read DEF %s (%s)" % (path, error.strerror))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise Failure("%s has no DESIGN or UNITS line" % path)
    components = read_components(section_statements(text, "COMPONENTS", path), path, float(units.group(1)))
    nets = read_nets(section_statements(text, "NETS", path), path)
    return design.group(1), components, nets


# settings

def read_areas(text):
    areas = []
    for word in text.split():
        corners = [float(value) for value in word.split(":")]
        if len(corners) != 4:
            raise ValueError(word)
        areas.append((min(corners[0], corners[2]), min(corners[1], corners[3]),
                      max(corners[0], corners[2]), max(corners[1], corners[3])))
    return areas


def read_keep_out(path):
    settings = read_settings(path)
    try:
        return read_areas(settings.get("SPARE_KEEP_OUT", "")), float(settings.get("SPARE_MACRO_SPACE", "0"))
    except ValueError as error:
        raise Failure("SPARE_KEEP_OUT or SPARE_MACRO_SPACE in %s cannot be read (%s)" % (path, error))


def read_spare_settings(path):
    if not os.path.isfile(path):
        raise Failure("cannot read settings %s" % path)
    settings = read_settings(path)
    missing = [name for name in ("SPARE_MIX", "SPARE_RADIUS", "SPARE_SHARE", "SPARE_EXEMPT_AREAS") if name not in settings]
    if missing:
        raise Failure("%s does not set %s" % (path, " ".join(missing)))
    mix = {}
    for word in settings["SPARE_MIX"].split():
        kind, _, master = word.partition(":")
        if not kind or not master or kind in mix:
            raise Failure("SPARE_MIX entry '%s' is not a new kind:master" % word)
        mix[kind] = master
    if not mix:
        raise Failure("SPARE_MIX is empty")
    try:
        radius = float(settings["SPARE_RADIUS"])
        reach = float(settings.get("SPARE_LEFT_OUT_RADIUS", settings["SPARE_RADIUS"]))
        share = numbers(settings["SPARE_SHARE"])
        areas = [read_areas(settings["SPARE_EXEMPT_AREAS"]), read_areas(settings.get("SPARE_LEFT_OUT_AREAS", ""))]
    except ValueError as error:
        raise Failure("spare settings in %s cannot be read (%s)" % (path, error))
    if len(share) != 2 or share[0] > share[1]:
        raise Failure("SPARE_SHARE must be a minimum and a maximum percentage, not '%s'" % settings["SPARE_SHARE"])
    if reach < radius:
        raise Failure("SPARE_LEFT_OUT_RADIUS %g is under SPARE_RADIUS %g" % (reach, radius))
    return mix, (radius, reach), share, areas


# checks

class Level:
    """Cells of a routed level with their LEF views, and the settings of its spares."""

    def __init__(self, components, nets, masters, mix):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.mix = mix
        self.tie_kinds = {kind for kind, master in mix.items() if is_tie(masters[master])}
        self.spares = {}
        self.islands = {}

    def master(self, name):
        return self.masters[self.components[name]["master"]]

    def area(self, name):
        width, height = self.master(name)["size"]
        return width * height

    def centre(self, name):
        x, y, orient = self.components[name]["place"]
        width, height = self.master(name)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


def check_keep_out(report, level, keep_out, space):
    """No spare lies in a keep-out area or within the clearance of a macro."""
    def box(name):
        x, y, orient = level.components[name]["place"]
        width, height = level.master(name)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    macros = [box(name) for name, item in level.components.items()
              if level.masters[item["master"]]["class"] == "BLOCK" and item["place"] is not None]
    bad = []
    for name in sorted(level.spares):
        x0, y0, x1, y1 = box(name)
        for left, bottom, right, top in keep_out:
            if x0 < right and left < x1 and y0 < top and bottom < y1:
                bad.append("%s in keep-out %g:%g:%g:%g" % (name, left, bottom, right, top))
        for left, bottom, right, top in macros:
            if x0 < right + space and left - space < x1 and y0 < top + space and bottom - space < y1:
                bad.append("%s within %g um of a macro at %g, %g" % (name, space, left, bottom))
    report.figure("spares_in_keep_out", len(bad))
    for line in bad[:BEYOND_SHOWN]:
        report.figure("keep_out", line)
    if bad:
        report.fail("%d spares in a keep-out or a macro's clearance, %s first" % (len(bad), bad[0].split()[0]))


def check_masters(report, level):
    unsized = sorted({item["master"] for item in level.components.values()
                      if item["master"] not in level.masters or level.masters[item["master"]]["size"] is None})
    if unsized:
        raise Failure("no LEF size for %s" % " ".join(unsized[:8]))
    if not level.tie_kinds:
        report.fail("SPARE_MIX has no tie cell")


def check_islands(report, level):
    """Sorts the spares into islands and returns the centre of every complete one."""
    for name, item in level.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in level.mix:
            report.fail("spare %s has no island and kind of SPARE_MIX" % name)
            continue
        island, kind = int(match.group(1)), match.group(2)
        if item["master"] != level.mix[kind]:
            report.fail("spare %s is a %s, not the %s of its kind" % (name, item["master"], level.mix[kind]))
        if item["place"] is None:
            raise Failure("spare %s is not placed" % name)
        level.islands.setdefault(island, {})[kind] = name
        level.spares[name] = (island, kind)

    report.figure("spares", len(level.spares))
    for kind in level.mix:
        report.figure("spares_%s" % kind, sum(1 for _, found in level.spares.values() if found == kind))
    report.figure("spare_area_um2", "%.1f" % sum(level.area(name) for name in level.spares))
    report.figure("islands", len(level.islands))
    if not level.spares:
        report.fail("the level has no spare cell")

    complete = {}
    for island in sorted(level.islands):
        members = level.islands[island]
        points = [level.centre(name) for name in members.values()]
        x, y = sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)
        lacking = [kind for kind in level.mix if kind not in members]
        if lacking:
            report.figure("island", "%d at (%.1f, %.1f) lacks %s" % (island, x, y, " ".join(lacking)))
            report.fail("island %d is incomplete, it lacks %s" % (island, " ".join(lacking)))
            continue
        report.figure("island", "%d at (%.1f, %.1f) complete" % (island, x, y))
        complete[island] = (x, y)
    report.figure("islands_complete", len(complete))
    return complete


def check_share(report, level, share):
    """The share counts spare cells, ties included, against logic cells."""
    logic = [name for name, item in level.components.items()
             if level.masters[item["master"]]["class"] == "CORE" and name not in level.spares
             and not matches(item["master"], FILL_MASTERS + ANTENNA_MASTERS) and not is_tie(level.master(name))]
    logic_area = sum(level.area(name) for name in logic)
    report.figure("logic_cells", len(logic))
    report.figure("logic_area_um2", "%.1f" % logic_area)
    percent = 100.0 * len(level.spares) / len(logic) if logic else 0.0
    report.figure("share_percent", "%.2f" % percent)
    if logic_area:
        report.figure("share_area_percent", "%.2f" % (100.0 * sum(level.area(name) for name in level.spares) / logic_area))
    if not share[0] <= percent <= share[1]:
        report.fail("spare share %.2f%% of %d logic cells is outside SPARE_SHARE %g to %g%%"
                    % (percent, len(logic), share[0], share[1]))


def check_coverage(report, level, complete, radii, areas):
    """Cells beyond the radius count against the level unless they lie in an exempt area, or in a
    left-out area within the wider radius that the level's settings give it. Tie cells and
    antenna diodes hold no logic that a fix could change, so they need no island."""
    radius, reach = radii
    exempt, wider = areas
    covered = [name for name, item in level.components.items()
               if level.masters[item["master"]]["class"] == "CORE" and name not in level.spares
               and not matches(item["master"], FILL_MASTERS + ANTENNA_MASTERS) and not is_tie(level.master(name))]
    unplaced = [name for name in covered if level.components[name]["place"] is None]
    if unplaced:
        raise Failure("%d cells are not placed, %s first" % (len(unplaced), unplaced[0]))

    centres = list(complete.values())
    if not centres:
        report.figure("checked_cells", len(covered))
        report.fail("no complete island, so none of %d cells is covered" % len(covered))
        return
    worst = (0.0, None)
    beyond = []
    far = []
    left_out = {}
    left_out_area = 0.0
    for name in covered:
        x, y = level.centre(name)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > radius and any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in exempt):
            master = level.components[name]["master"]
            left_out[master] = left_out.get(master, 0) + 1
            left_out_area += level.area(name)
            continue
        allowed = reach if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in wider) else radius
        if distance > allowed:
            beyond.append((distance, name, x, y))
        elif distance > radius:
            far.append((distance, name, x, y))
        if distance > worst[0]:
            worst = (distance, name)

    report.figure("checked_cells", len(covered) - sum(left_out.values()))
    report.figure("worst_distance_um", "%.1f%s" % (worst[0], " (%s)" % worst[1] if worst[1] else ""))
    report.figure("beyond_radius", len(beyond) + len(far))
    if wider:
        report.figure("left_out_within_%g_um" % reach, len(far))
    for distance, name, x, y in sorted(beyond + far, reverse=True)[:BEYOND_SHOWN]:
        report.figure("beyond", "%s %s at (%.1f, %.1f) %.1f um" % (name, level.components[name]["master"], x, y, distance))
    report.figure("left_out_cells", sum(left_out.values()))
    report.figure("left_out_area_um2", "%.1f" % left_out_area)
    for master in sorted(left_out):
        report.figure("left_out_%s" % master, left_out[master])
    if beyond:
        report.fail("%d cells beyond %g um of a complete island%s" % (
            len(beyond), radius, " (%g um in SPARE_LEFT_OUT_AREAS)" % reach if wider else ""))


def check_wiring(report, level, taken=()):
    """Every spare must be open at its outputs and tied within its own island at its inputs. A spare
    that a fix took is counted as taken, and a tie that a fix took as a constant still holds its island."""
    net_of = {}
    for net, pins in level.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def island_of(instance):
        return level.spares.get(instance, (None, None))[0]

    def is_logic(instance):
        """A pin of logic or a port, as opposed to another island's spare or a tie cell."""
        if instance == "PIN":
            return True
        if instance not in level.components:
            raise Failure("a net connects %s, which COMPONENTS does not hold" % instance)
        return not instance.startswith("spare_") and not is_tie(level.master(instance))

    def clock_net(net):
        if matches(net, CLOCK_NET_NAMES):
            return True
        return any(pin in CLOCK_PINS and instance != "PIN" and instance not in level.spares
                   for instance, pin in level.nets[net])

    taken_ties = {net_of.get((name, pin)) for name in taken if name in level.spares
                  and level.spares[name][1] in level.tie_kinds for pin in level.master(name)["pins"]}
    used = {}
    mis_tied = {}
    for name, (island, kind) in sorted(level.spares.items()):
        if name in taken:
            outputs = [net_of.get((name, pin)) for pin, direction in level.master(name)["pins"].items()
                       if direction == "OUTPUT"]
            if not any(net is not None and len(level.nets[net]) > 1 for net in outputs):
                mis_tied.setdefault(name, "taken by a fix, but its output drives nothing")
            continue
        for pin, direction in sorted(level.master(name)["pins"].items()):
            net = net_of.get((name, pin))
            tie = kind in level.tie_kinds
            if direction == "OUTPUT" and not tie:
                if net is not None:
                    others = [item for item in level.nets[net] if item != (name, pin)]
                    reach = ", which reaches %s %s" % others[0] if others else ""
                    used.setdefault(name, "output %s on %s%s" % (pin, net, reach))
                continue
            if net is None:
                if direction != "OUTPUT":
                    mis_tied.setdefault(name, "input %s is on no net" % pin)
                continue
            if direction != "OUTPUT" and pin in CLOCK_PINS and clock_net(net):
                continue

            others = [(instance, other) for instance, other in level.nets[net] if (instance, other) != (name, pin)]
            strangers = [(instance, other) for instance, other in others if island_of(instance) != island]
            ties = [instance for instance, _ in others if level.spares.get(instance, (None, None))[1] in level.tie_kinds
                    and island_of(instance) == island]
            logic = [item for item in strangers if is_logic(item[0])]
            role = "tie" if tie else "input %s" % pin
            if logic and net in taken_ties:
                logic = []
                strangers = [item for item in strangers if not is_logic(item[0])]
            if logic:
                used.setdefault(name, "%s on %s, which reaches %s %s" % (role, net, *logic[0]))
            elif strangers:
                mis_tied.setdefault(name, "%s on %s, which reaches %s %s outside island %d" % (role, net, *strangers[0], island))
            elif not tie and len(ties) != 1:
                mis_tied.setdefault(name, "input %s on %s, which is not driven by exactly one tie of island %d" % (pin, net, island))

    unknown = sorted(set(taken) - set(level.spares))
    if unknown:
        report.fail("%d taken spares are not spares of the level, %s first" % (len(unknown), unknown[0]))
    for name in sorted(set(taken) & set(level.spares)):
        report.figure("taken", name)
    report.figure("taken_spares", len(set(taken) & set(level.spares)))
    report.figure("used_spares", len(used))
    for name in sorted(used):
        report.figure("used", "%s %s" % (name, used[name]))
    report.figure("mis_tied_spares", len(mis_tied))
    for name in sorted(mis_tied):
        report.figure("mis_tied", "%s %s" % (name, mis_tied[name]))
    if used:
        report.fail("%d used spares, %s first" % (len(used), sorted(used)[0]))
    if mis_tied:
        report.fail("%d mis-tied spares, %s first" % (len(mis_tied), sorted(mis_tied)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--settings", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="LEF view, repeated")
    parser.add_argument("--level", required=True, help="level name, the DEF's design")
    parser.add_argument("--taken", help="spares that a fix took, one name a line")
    args = parser.parse_args()

    report = Report(args.level)
    try:
        mix, radius, share, areas = read_spare_settings(args.settings)
        masters = read_lefs(args.lef)
        design, components, nets = read_def(args.def_file)
        if design != args.level:
            report.fail("the DEF holds %s, not %s" % (design, args.level))
        for kind, master in mix.items():
            if master not in masters:
                raise Failure("SPARE_MIX kind %s names %s, which no LEF holds" % (kind, master))
        level = Level(components, nets, masters, mix)

        check_masters(report, level)
        complete = check_islands(report, level)
        check_share(report, level, share)
        check_coverage(report, level, complete, radius, areas)
        taken = []
        if args.taken:
            with open(args.taken) as handle:
                taken = [line.strip() for line in handle if line.strip()]
        check_wiring(report, level, taken)
        check_keep_out(report, level, *read_keep_out(args.settings))
    except Failure as failure:
        report.fail(str(failure))
    if report.failures:
        print("spare-report: FAIL %s" % "; ".join(report.failures))
        sys.exit(1)
    print("spare-report: PASS")


if __name__ == "__main__":
    main()
