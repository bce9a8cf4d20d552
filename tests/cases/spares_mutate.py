#!/usr/bin/env python3
"""Writes a bad copy of a routed DEF with spare islands, as one spare case describes it."""

import json
import re
import sys

SPARE = re.compile(r"^\s*- (spare_(\d+)_(\w+)) (\S+) .*?\( (-?\d+) (-?\d+) \)", re.M)


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("the DEF has no %s section" % name)
    return match


def replace_section(text, name, statements_body, count):
    match = section(text, name)
    return text[:match.start()] + "%s %d ;\n%s" % (name, count, statements_body) + "END %s\n" % name + text[match.end():]


def islands_of(text):
    islands = {}
    for match in SPARE.finditer(section(text, "COMPONENTS").group(2)):
        islands.setdefault(int(match.group(2)), []).append((int(match.group(5)), int(match.group(6))))
    if len(islands) < 2:
        sys.exit("the DEF has fewer than two spare islands")
    return islands


def busiest_island(text, islands):
    """The island that is nearest to the most cells, by their origins."""
    centres = {island: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for island, points in islands.items()}
    counts = dict.fromkeys(centres, 0)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS").group(2), re.M):
        if match.group(1).startswith("spare_") or re.match(r"sg13g2_(fill|decap)_", match.group(2)):
            continue
        x, y = int(match.group(3)), int(match.group(4))
        nearest = min(centres, key=lambda island: abs(x - centres[island][0]) + abs(y - centres[island][1]))
        counts[nearest] += 1
    return max(counts, key=counts.get)


def delete_components(text, pattern):
    """Takes out the components whose names match, and their pins from every net."""
    match = section(text, "COMPONENTS")
    statements = re.findall(r"^\s*- .*?;\n", match.group(2), re.M | re.S)
    kept = [statement for statement in statements if not re.match(r"\s*- %s " % pattern, statement)]
    if len(kept) == len(statements):
        sys.exit("COMPONENTS has nothing named %s" % pattern)
    text = replace_section(text, "COMPONENTS", "".join(kept), len(kept))
    nets = section(text, "NETS")
    body = re.sub(r"\( %s \S+ \) ?" % pattern, "", nets.group(2))
    return text[:nets.start(2)] + body + text[nets.end(2):]


def delete_island(text, edit):
    return delete_components(text, r"spare_%s_\w+" % edit["island"])


def delete_kind(text, edit):
    return delete_components(text, r"spare_%s_%s" % (edit["island"], edit["spare_kind"]))


def thin_islands(text, edit):
    """Keeps the lowest-numbered islands only."""
    for island in sorted(islands_of(text))[edit["keep"]:]:
        text = delete_components(text, r"spare_%d_\w+" % island)
    return text


def connect_output(text, edit):
    """Puts a spare's output on the first net that joins two or more pins of other cells."""
    name = "spare_%s_%s" % (edit["island"], edit["spare_kind"])
    nets = section(text, "NETS")
    for match in re.finditer(r"^(\s*- \S+ )((?:\( \S+ \S+ \) )+)", nets.group(2), re.M):
        pins = re.findall(r"\( (\S+) \S+ \)", match.group(2))
        if len(pins) >= 2 and not any(pin.startswith("spare_") or pin == "PIN" for pin in pins):
            at = nets.start(2) + match.end(1)
            return text[:at] + "( %s %s ) " % (name, edit["pin"]) + text[at:]
    sys.exit("NETS has no net of two or more logic pins")


def move_pin_to_net(text, edit):
    """Takes one spare pin off its net and puts it on the net of another spare pin."""
    name = "spare_%s_%s" % (edit["island"], edit["spare_kind"])
    target = "( spare_%s_%s %s ) " % (edit["to_island"], edit["to_kind"], edit["to_pin"])
    token = "( %s %s ) " % (name, edit["pin"])
    nets = section(text, "NETS")
    body = nets.group(2)
    if token not in body or target not in body:
        sys.exit("NETS lacks %s or %s" % (token, target))
    body = body.replace(token, "", 1)
    body = body.replace(target, target + token, 1)
    return text[:nets.start(2)] + body + text[nets.end(2):]


def garble_net(text, edit):
    """Adds a line that is no DEF to the net of a spare pin."""
    token = "( spare_%s_%s %s )" % (edit["island"], edit["spare_kind"], edit["pin"])
    at = text.find(token, section(text, "NETS").start())
    if at < 0:
        sys.exit("NETS lacks %s" % token)
    at += len(token)
    return text[:at] + "\n      %s" % edit["line"] + text[at:]


def rename_component(text, edit):
    old = "spare_%s_%s" % (edit["island"], edit["spare_kind"])
    new = "spare_%s_%s" % (edit["island"], edit["new_kind"])
    if not re.search(r"^\s*- %s " % old, text, re.M):
        sys.exit("COMPONENTS has nothing named %s" % old)
    return re.sub(r"(?<!\w)%s(?!\w)" % old, new, text)


def move_island(text, edit):
    """Shifts every cell of one island so that its first cell stands at x, in um."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = islands_of(text)[int(edit["island"])]
    shift = int(round(edit["x"] * units)) - min(x for x, _ in points)

    def moved(match):
        x = int(match.group(2)) + shift
        return "%s( %d %s )" % (match.group(1), x, match.group(3))

    pattern = re.compile(r"^(\s*- spare_%s_\w+ \S+ .*?)\( (-?\d+) (-?\d+) \)" % edit["island"], re.M)
    return pattern.sub(moved, text)


EDITS = {
    "move_island": move_island,
    "delete_island": delete_island,
    "delete_kind": delete_kind,
    "thin_islands": thin_islands,
    "connect_output": connect_output,
    "move_pin_to_net": move_pin_to_net,
    "garble_net": garble_net,
    "rename_component": rename_component,
}


def main():
    case_file, def_in, def_out = sys.argv[1:4]
    with open(def_in) as handle:
        text = handle.read()
    islands = sorted(islands_of(text))
    with open(case_file) as handle:
        case = handle.read()
    if "@busiest" in case:
        case = case.replace("@busiest", str(busiest_island(text, islands_of(text))))
    case = json.loads(case.replace("@first", str(islands[0])).replace("@second", str(islands[1])))
    for edit in case["edits"]:
        text = EDITS[edit["kind"]](text, edit)
    with open(def_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
