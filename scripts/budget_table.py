#!/usr/bin/env python3
"""Writes the partition's port budget table from its constraints and the flat timing."""

import argparse
import csv
import os
import re
import subprocess
import sys

RECORDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_record.tcl")


class TableError(Exception):
    pass


def port_patterns(path):
    with open(path) as handle:
        text = re.sub(r"(?m)^\s*#.*$", "", handle.read())
    patterns = []
    for names in re.findall(r"get_ports\s+\{?([^\]}]+)\}?\]", text):
        for pattern in names.split():
            if pattern not in patterns:
                patterns.append(pattern)
    if not patterns:
        raise TableError("%s names no ports" % path)
    return patterns


def sdc_records(path):
    result = subprocess.run(["tclsh", RECORDER, path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise TableError("%s could not be read: %s" % (path, result.stdout.strip()[-300:]))
    return [line.split("\t") for line in result.stdout.splitlines() if line]


def group_name(pattern):
    return pattern.rstrip("*_")


class Budgets:
    """What the mode's constraints give each port pattern."""

    def __init__(self, records):
        self.records = records
        clocks = [record for record in records if record[0] == "clock"]
        if len(clocks) != 1:
            raise TableError("expected one clock in the partition's constraints, found %d" % len(clocks))
        self.clock, self.period = clocks[0][1], float(clocks[0][2])
        setup = [float(record[2]) for record in records if record[:2] == ["uncertainty", "setup"]]
        self.uncertainty = setup[-1] if setup else 0.0

    def last(self, kind, pattern, side=None, everyone=None):
        value = None
        for record in self.records:
            if record[0] != kind or (side and record[1] != side):
                continue
            names = record[-1].split()
            if pattern in names or (everyone and everyone in names):
                value = record[-2]
        return value

    def direction(self, pattern):
        if self.last("output_delay", pattern, "max"):
            return "output"
        if self.last("input_delay", pattern, "max") or self.last("max_delay", pattern):
            return "input"
        raise TableError("the constraints give %s no delay" % pattern)

    def delay_text(self, pattern):
        direction = self.direction(pattern)
        kind = direction + "_delay"
        late, early = self.last(kind, pattern, "max"), self.last(kind, pattern, "min")
        if late is not None:
            return "%s delay %.3f / %.3f" % (direction, float(late), float(early or 0))
        text = "max delay %.3f from the pin" % float(self.last("max_delay", pattern))
        if self.last("false_path", pattern, "hold"):
            text += ", no hold check"
        return text

    def load_text(self, pattern):
        if self.direction(pattern) == "output":
            load = self.last("load", pattern, everyone="@outputs")
            return "%.0f fF" % (float(load) * 1000) if load else "none"
        cell = self.last("driving_cell", pattern, everyone="@inputs")
        return "driven by %s" % cell if cell else "none"

    def late(self, kind, pattern):
        value = self.last(kind, pattern, "max")
        if value is None:
            raise TableError("%s has no max %s" % (pattern, kind.replace("_", " ")))
        return float(value)


def flat_slacks(path, setup_corner, hold_corner):
    """{(group, placement): {check: slack or None}} and the placements in order."""
    if not os.path.exists(path):
        raise TableError("%s is missing: run the flat timing first" % path)
    found = {}
    placements = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] != "partition pins" or row["mode"] != "func":
                continue
            if (row["check"], row["corner"]) not in (("setup", setup_corner), ("hold", hold_corner)):
                continue
            value = None if row["value_ns"] == "none" else float(row["value_ns"])
            found.setdefault((row["bus"], row["hop"]), {})[row["check"]] = value
            if row["hop"] not in placements:
                placements.append(row["hop"])
    if not found:
        raise TableError("%s holds no partition port groups" % path)
    return found, placements


def slack_text(value):
    return "none" if value is None else "%.3f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="flat.csv of the flat timing")
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--feedthrough", action="append", default=[], help="INPUT:OUTPUT port patterns")
    parser.add_argument("--feedthrough-budget", type=float, required=True, help="the flat timing's limit, ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        patterns = port_patterns(args.ports_sdc)
        budgets = Budgets(sdc_records(args.sdc))
        slacks, placements = flat_slacks(args.csv, args.setup_corner, args.hold_corner)

        # A feedthrough gets what the cycle leaves after setup uncertainty and the
        # delays on both far ports.
        feeds = {}
        for pair in args.feedthrough:
            source, sink = pair.split(":")
            for pattern in (source, sink):
                if pattern not in patterns:
                    raise TableError("feedthrough port %s is not in %s" % (pattern, args.ports_sdc))
            budget = (budgets.period - budgets.uncertainty - budgets.late("input_delay", source)
                      - budgets.late("output_delay", sink))
            if abs(budget - args.feedthrough_budget) > 0.0005:
                raise TableError("the constraints leave %.3f ns from %s to %s, the flat timing checks %.3f ns"
                                 % (budget, source, sink, args.feedthrough_budget))
            feeds[source] = "%.3f to ``%s``" % (budget, sink)
            feeds[sink] = "%.3f from ``%s``" % (budget, source)

        groups = [group_name(pattern) for pattern in patterns]
        known = {group for group, placement in slacks}
        if set(groups) != known:
            raise TableError("the constraints name groups %s, the flat timing has %s"
                             % (" ".join(sorted(set(groups) - known)) or "no others",
                                " ".join(sorted(known - set(groups))) or "no others"))
        for group in groups:
            for placement in placements:
                if set(slacks.get((group, placement), {})) != {"setup", "hold"}:
                    raise TableError("the flat timing lacks setup or hold of %s in %s" % (group, placement))

        rows = []
        for pattern in patterns:
            row = ["``%s``" % pattern, budgets.delay_text(pattern), budgets.load_text(pattern), feeds.get(pattern, "")]
            for placement in placements:
                found = slacks[group_name(pattern), placement]
                row.append("%s / %s" % (slack_text(found["setup"]), slack_text(found["hold"])))
            rows.append(row)
    except (TableError, OSError, ValueError) as error:
        print("budget-table: FAIL, %s" % error)
        return 1

    header = ["Pins", "Delay outside, max / min (ns)", "Load or drive", "Feedthrough budget (ns)"]
    header += ["%s setup / hold (ns)" % placement for placement in placements]
    lines = [
        ".. Generated by scripts/budget_table.py from %s and the flat timing; do not edit." % args.sdc,
        "",
        "Partition port budgets",
        "======================",
        "",
        "This page is generated by ``scripts/budget_table.py`` from the functional",
        "constraints of ``%s`` and the flat timing of the routed layouts, and" % args.partition,
        "``make budget-table`` writes it again.",
        "",
        "Each port group of ``%s`` has one budget for all %d placements. Delays" % (args.partition, len(placements)),
        "count from the clock ``%s`` of %.3f ns. A feedthrough gets what the cycle" % (budgets.clock, budgets.period),
        "leaves after the %.3f ns setup uncertainty and the delays on both of its" % budgets.uncertainty,
        "far ports. The slack columns give the worst setup slack at the %s corner" % args.setup_corner,
        "and the worst hold slack at the %s corner of the functional paths through" % args.hold_corner,
        "the group's pins in each placement, with extracted parasitics. A path",
        "through a feedthrough group can start or end in another partition, and",
        "``none`` means that no timed path passes the pins (an output that drives",
        "nothing, an input tied off, or hold under a false path).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell if cell else "     -" for cell in row[1:])
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("budget-table: %d port groups in %d placements written to %s" % (len(rows), len(placements), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
