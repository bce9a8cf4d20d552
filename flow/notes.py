#!/usr/bin/env python3
"""Collects the figures of the last build into build/flow_notes.txt."""

import os
import re
import sys

STAGES = ["synth", "floorplan", "pdn", "place_global", "place_detail", "abstract", "views_slow", "views_typ", "views_fast"]


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read()


def main():
    build, output = sys.argv[1], sys.argv[2]
    levels = sys.argv[3:]
    lines = ["Flow figures of the last build, collected by 'make notes' from the stage logs.", ""]
    for level in levels:
        lines.append("== %s" % level)
        cells = read(os.path.join(build, level, "synth", "cells.txt"))
        if cells:
            lines.append("synthesis cell counts (make %s.synth, flow/cell_report.py):" % level)
            lines += ["  " + line for line in cells.splitlines()[1:]]
        for stage in STAGES:
            log = read(os.path.join(build, level, stage, "log"))
            if log is None:
                continue
            runtime = read(os.path.join(build, level, stage, "runtime.txt")) or "?"
            lines.append("%s (make %s.%s): %s" % (stage, level, stage, runtime.strip()))
            for line in log.splitlines():
                if re.match(r"^(utilization|timing|scan|FLOW-CHECK)", line):
                    lines.append("  " + line)
        check = read(os.path.join(build, level, "place_detail", "check_floorplan.txt"))
        if check:
            lines.append("floorplan check (make %s.check-floorplan):" % level)
            lines += ["  " + line for line in check.splitlines()]
        equivalence = read(os.path.join(build, level, "equivalence", "run", "result.txt"))
        if equivalence:
            lines.append("%s (make %s.equivalence)" % (equivalence.strip(), level))
        lines.append("")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print("wrote %s" % output)


if __name__ == "__main__":
    main()
