#!/usr/bin/env python3
"""Writes a bad copy of a placed DEF, as one floorplan case describes it."""

import fnmatch
import json
import re
import sys


def statement_of(text, section, name):
    """Span of the first statement of a DEF section whose name matches a glob pattern."""
    body = re.search(r"^%s \d+ ;.*?^END %s" % (section, section), text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) .*?;", body.group(0), re.M | re.S):
        if fnmatch.fnmatchcase(match.group(1).replace("\\", ""), name):
            return body.start() + match.start(), body.start() + match.end(), match.group(1).replace("\\", "")
    sys.exit("%s has nothing named %s" % (section, name))


def move_pin(text, edit):
    start, end, _ = statement_of(text, "PINS", edit["name"])
    statement = text[start:end]

    def shift(match):
        return "%s ( %d %d )" % (match.group(1), int(match.group(2)) + edit["dx"], int(match.group(3)) + edit["dy"])

    statement = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", shift, statement)
    return text[:start] + statement + text[end:]


def set_orientation(text, edit):
    start, end, _ = statement_of(text, "COMPONENTS", edit["name"])
    statement = re.sub(r"(\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \)) \S+", r"\1 %s" % edit["orientation"], text[start:end])
    return text[:start] + statement + text[end:]


def set_master(text, edit):
    start, end, _ = statement_of(text, "COMPONENTS", edit["name"])
    statement = re.sub(r"^(\s*- \S+) \S+", r"\1 %s" % edit["master"], text[start:end])
    return text[:start] + statement + text[end:]


def move_into_macro(text, edit):
    """Puts a cell 100 um inside the corner of a macro, which lies in its keep-out."""
    macro_start, macro_end, _ = statement_of(text, "COMPONENTS", edit["macro"])
    corner = re.search(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text[macro_start:macro_end])
    x, y = int(corner.group(1)) + 100000, int(corner.group(2)) + 5040
    start, end, _ = statement_of(text, "COMPONENTS", edit["name"])
    statement = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", r"\1 ( %d %d )" % (x, y), text[start:end])
    return text[:start] + statement + text[end:]


def move_pin_to_net(text, edit):
    """Takes one instance pin off its net and puts it on the net of another pin."""
    body = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    statements = [match for match in re.finditer(r"^\s*- (\S+) (.*?);", body.group(0), re.M | re.S)]

    def find(name, pin):
        for match in statements:
            head = match.group(2).split("+", 1)[0]
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if token.group(2) == pin and fnmatch.fnmatchcase(token.group(1).replace("\\", ""), name):
                    return match, token
        sys.exit("NETS has no pin %s %s" % (name, pin))

    source, token = find(edit["name"], edit["pin"])
    target, _ = find(edit["to_name"], edit["to_pin"])
    if source.start() == target.start():
        sys.exit("%s %s is on that net already" % (edit["name"], edit["pin"]))
    start = body.start() + source.start(2) + token.start()
    end = body.start() + source.start(2) + token.end()
    moved = token.group(0)
    insert = body.start() + target.start(2)
    if insert < start:
        return text[:insert] + moved + " " + text[insert:start] + text[end:]
    return text[:start] + text[end:insert] + moved + " " + text[insert:]


EDITS = {
    "move_pin": move_pin,
    "set_orientation": set_orientation,
    "set_master": set_master,
    "move_into_macro": move_into_macro,
    "move_pin_to_net": move_pin_to_net,
}


def main():
    case_file, def_in, def_out, synchronizers = sys.argv[1:5]
    with open(synchronizers) as handle:
        reset_syncs = [line.split()[1] for line in handle if line.startswith("cqm_reset_sync ")]
    if not reset_syncs:
        sys.exit("no reset synchronizer listed in %s" % synchronizers)
    with open(case_file) as handle:
        case = json.loads(handle.read().replace("@reset_sync", reset_syncs[0]))
    with open(def_in) as handle:
        text = handle.read()
    for edit in case["edits"]:
        text = EDITS[edit["kind"]](text, edit)
    with open(def_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
