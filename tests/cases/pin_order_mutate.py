#!/usr/bin/env python3
"""Spoils a copy of the top's DEF, or a pin order written from it, as one pin order case says."""

import fnmatch
import json
import re
import sys

from floorplan_mutate import move_pin, statement_of

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+")


def pin_statements(text):
    body = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    return body, list(re.finditer(r"^\s*- (\S+) .*?;", body.group(0), re.M | re.S))


def place_pin(text, edit):
    start, end, _ = statement_of(text, "PINS", edit["name"])
    statement = PLACEMENT.sub("+ FIXED ( %d %d ) N" % (edit["x"], edit["y"]), text[start:end])
    return text[:start] + statement + text[end:]


def swap_pins(text, edit):
    """Exchanges the placements of every pin named FIRST* with its partner named SECOND*."""
    body, statements = pin_statements(text)
    placements = {}
    for match in statements:
        placements[match.group(1).replace("\\", "")] = PLACEMENT.search(match.group(0)).group(0)
    pairs = {}
    for name in placements:
        if name.startswith(edit["first"]):
            partner = edit["second"] + name[len(edit["first"]):]
            if partner not in placements:
                sys.exit("no partner %s for %s" % (partner, name))
            pairs[name] = partner
            pairs[partner] = name
    if not pairs:
        sys.exit("PINS has nothing named %s*" % edit["first"])
    pieces = []
    last = 0
    for match in statements:
        name = match.group(1).replace("\\", "")
        if name in pairs:
            pieces.append(body.group(0)[last:match.start()])
            pieces.append(PLACEMENT.sub(placements[pairs[name]], match.group(0)))
            last = match.end()
    pieces.append(body.group(0)[last:])
    return text[:body.start()] + "".join(pieces) + text[body.end():]


def rename_pin(text, edit):
    start, end, _ = statement_of(text, "PINS", edit["name"])
    statement = re.sub(r"^(\s*- )\S+ \+ NET \S+", r"\1%s + NET %s" % (edit["to"], edit["to"]), text[start:end])
    return text[:start] + statement + text[end:]


def drop_shape(text, edit):
    start, end, _ = statement_of(text, "PINS", edit["name"])
    statement, count = re.subn(r"\s*\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", "", text[start:end])
    if count == 0:
        sys.exit("pin %s has no shape to drop" % edit["name"])
    return text[:start] + statement + text[end:]


def replace_line(text, edit):
    """Replaces the first line of a pin order that matches a glob pattern."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if fnmatch.fnmatchcase(line, edit["line"]):
            lines[index] = edit["with"]
            return "\n".join(lines)
    sys.exit("no line matches %s" % edit["line"])


DEF_EDITS = {
    "move_pin": move_pin,
    "place_pin": place_pin,
    "swap_pins": swap_pins,
    "rename_pin": rename_pin,
    "drop_shape": drop_shape,
}
LISTING_EDITS = {
    "replace_line": replace_line,
}


def main():
    # case DEF_IN DEF_OUT spoils the DEF; case --listing FILE spoils a pin order in place
    case_file = sys.argv[1]
    with open(case_file) as handle:
        case = json.load(handle)
    if sys.argv[2] == "--listing":
        edits, table, source, target = case.get("listing_edits", []), LISTING_EDITS, sys.argv[3], sys.argv[3]
    else:
        edits, table, source, target = case.get("edits", []), DEF_EDITS, sys.argv[2], sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    for edit in edits:
        text = table[edit["kind"]](text, edit)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
