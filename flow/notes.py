#!/usr/bin/env python3
"""Collects the figures of the last build into build/flow_notes.txt.

The record of runs by hand, from its heading line on, is kept as it stands.
"""

import os
import re
import sys

STAGES = ["synth", "floorplan", "pdn", "place_global", "scan_stitch", "place_detail", "cts", "global_route",
          "detailed_route", "eco", "final", "abstract", "views_slow", "views_typ", "views_fast", "gds"]
RECORD_HEADING = "== runs by hand"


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
                if re.match(r"^(utilization|timing|scan|clock|antenna|route|eco|gds|FLOW-CHECK)", line):
                    lines.append("  " + line)
        for stage, target in (("place_detail", "check-floorplan"), ("final", "check-final")):
            check = read(os.path.join(build, level, stage, "check_floorplan.txt"))
            if check:
                lines.append("floorplan check of %s (make %s.%s):" % (stage, level, target))
                lines += ["  " + line for line in check.splitlines()]
        equivalence = read(os.path.join(build, level, "equivalence", "run", "result.txt"))
        if equivalence:
            lines.append("%s (make %s.equivalence)" % (equivalence.strip(), level))
        lines.append("")
    old = read(output) or ""
    if RECORD_HEADING in old:
        lines.append(old[old.index(RECORD_HEADING):].rstrip("\n"))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % output)


if __name__ == "__main__":
    main()
