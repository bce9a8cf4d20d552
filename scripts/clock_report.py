#!/usr/bin/env python3
"""Clock arrivals of the flat sessions, and the clock skew of the paths across the level boundary."""

import argparse
import collections
import csv
import os
import statistics
import sys


class CheckError(Exception):
    pass


Path = collections.namedtuple("Path", "direction kind check slack skew launch capture")

CLASSES = {("north", "register"): "north, tap registers", ("north", "gate"): "north, clock gate enables",
           ("south", "register"): "south, pin registers", ("south", "gate"): "south, clock gate enables"}


def read_session(folder):
    figures = {}
    path = os.path.join(folder, "figures.txt")
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    with open(path) as lines:
        for line in lines:
            name, _, value = line.strip().partition(" ")
            if not name or not value:
                raise CheckError("%s: unparsed line %r" % (path, line))
            figures[name] = value
    if figures.get("complete") != "1":
        raise CheckError("%s: the session did not finish" % path)
    pins = []
    path = os.path.join(folder, "clock_pins.tsv")
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    with open(path) as lines:
        for row in csv.DictReader(lines, delimiter="\t"):
            try:
                early = float(row["early_ns"])
                late = float(row["late_ns"])
            except (TypeError, ValueError):
                raise CheckError("%s: no clock arrival at %s" % (path, row.get("pin")))
            if abs(early) > 1e6 or abs(late) > 1e6:
                raise CheckError("%s: no clock arrival at %s" % (path, row["pin"]))
            pins.append((row["pin"], row["clock"], row["kind"], early, late))
    return figures, pins


def read_boundary(folder):
    path = os.path.join(folder, "boundary.tsv")
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    paths = []
    with open(path) as lines:
        for row in csv.DictReader(lines, delimiter="\t"):
            try:
                slack = float(row["slack_ns"])
                skew = float(row["capture_ns"]) - float(row["launch_ns"])
            except (TypeError, ValueError):
                raise CheckError("%s: unparsed row %r" % (path, row))
            if row["check"] not in ("setup", "hold") or abs(skew) > 1e6:
                raise CheckError("%s: unparsed row %r" % (path, row))
            paths.append(Path(row["direction"], row["kind"], row["check"], slack, skew, row["launch_pin"], row["capture_pin"]))
    return paths


def class_figures(paths):
    setup = [path for path in paths if path.check == "setup"]
    hold = [path for path in paths if path.check == "hold"]
    return [len({(path.launch, path.capture) for path in paths}),
            min(path.slack for path in setup) if setup else None,
            min(path.slack for path in hold) if hold else None,
            min(path.skew for path in paths),
            max(path.skew for path in paths),
            min(path.slack - path.skew for path in setup) if setup else None,
            min(path.slack + path.skew for path in hold) if hold else None]


def stats(values):
    return min(values), statistics.fmean(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--north-skew", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"),
                        help="window of capture minus launch arrival, top registers into the partitions, ns")
    parser.add_argument("--south-skew", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"),
                        help="the same from the partitions into the top's registers")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    budgets = {"north": args.north_skew, "south": args.south_skew}
    lines = ["Clock clk of draba_cqm, flat with extracted parasitics. Arrivals are taken midway between",
             "the early and the late arrival, which leaves out the 5% derate; insertion is from the clk pin.",
             "Skew is the capture register's arrival less the launch register's.", ""]
    rows = []
    boundary_rows = []
    failures = []
    for corner in args.corners:
        try:
            figures, pins = read_session(os.path.join(args.flat, "func_%s" % corner))
            boundary = read_boundary(os.path.join(args.flat, "func_%s" % corner))
        except (CheckError, OSError) as error:
            print("clock-report: FAIL %s" % error)
            return 1
        partitions = figures["partitions"].split(",")
        for kind, figure in (("register", "registers"), ("memory", "memory_clock_pins")):
            clocked = len([pin for pin in pins if pin[2] == kind])
            if clocked != int(figures[figure]):
                failures.append("%s: %d of %d %s clock pins have no clk or pclk arrival" % (
                    corner, int(figures[figure]) - clocked, int(figures[figure]), kind))
        middle = {pin: (early + late) / 2 for pin, clock, kind, early, late in pins if clock == "clk" and kind == "register"}
        late_of = {pin: late for pin, clock, kind, early, late in pins if clock == "clk" and kind == "register"}
        memories = [(early + late) / 2 for pin, clock, kind, early, late in pins if clock == "clk" and kind == "memory"]

        lines.append("%s corner" % corner)
        lines.append("  %-28s %9s %9s %9s %9s %9s" % ("group", "registers", "min ns", "mean ns", "max ns", "spread ns"))

        def add(group, values, kind):
            if not values:
                failures.append("%s: no register in %s" % (corner, group))
                return
            low, mean, high, spread = stats(values)
            lines.append("  %-28s %9d %9.3f %9.3f %9.3f %9.3f" % (group, len(values), low, mean, high, spread))
            rows.append([corner, group, kind, len(values), "%.4f" % low, "%.4f" % mean, "%.4f" % high, "%.4f" % spread])

        pin_arrivals = []
        for partition in partitions:
            early, late = (float(value) for value in figures["clock_pin_%s" % partition].split())
            pin_arrivals.append((early + late) / 2)
        add("partition clk pins", pin_arrivals, "pin arrival")
        for partition, arrival in zip(partitions, pin_arrivals):
            inside = [value - arrival for pin, value in middle.items() if pin.startswith(partition + "/")]
            add("%s internal" % partition, inside, "latency from its clk pin")
        own = [value for pin, value in middle.items() if not any(pin.startswith(p + "/") for p in partitions)]
        add("top registers", own, "insertion")
        flat = list(middle.values())
        add("all clk registers, flat", flat, "insertion")
        add("SRAM clock pins", memories, "insertion")
        pclk = [(early + late) / 2 for pin, clock, kind, early, late in pins if clock == "pclk"]
        add("pclk registers", pclk, "insertion")

        lines.append("  late insertion, derated: at most %.3f ns (%s)" % (max(late_of.values()), max(late_of, key=late_of.get)))
        skew_report = figures.get("clock_skew_report", "")
        parts = [part.split() for part in skew_report.split("|")]
        if len(parts) >= 3 and parts[-1][-2:] == ["setup", "skew"]:
            lines.append("  the timer's report_clock_skew: %s ns, from %s to %s" % (parts[-1][0], parts[1][-2], parts[2][-2]))
        lines.append("  for information only, not limited: flat spread %.3f ns (latest less earliest clk register)" % stats(flat)[3])
        lines.append("")

        # paths across the level boundary
        lines.append("  %-26s %6s %9s %9s %9s %9s %9s %9s" % (
            "boundary paths", "pairs", "setup", "hold", "skew", "skew", "setup at", "hold at"))
        lines.append("  %-26s %6s %9s %9s %9s %9s %9s %9s" % (
            "", "", "slack ns", "slack ns", "min ns", "max ns", "0 skew", "0 skew"))
        for (direction, kind), label in CLASSES.items():
            chosen = [path for path in boundary if (path.direction, path.kind) == (direction, kind)]
            if chosen:
                figures_row = class_figures(chosen)
                lines.append("  %-26s %6d" % (label, figures_row[0]) + "".join(
                    " %9s" % "-" if value is None else " %+9.3f" % value for value in figures_row[1:]))
                boundary_rows.append([corner, direction, kind, figures_row[0]] + [
                    "" if value is None else "%.4f" % value for value in figures_row[1:]])
        for direction, (early, late) in budgets.items():
            chosen = [path for path in boundary if path.direction == direction]
            if not chosen:
                failures.append("%s: no %sbound register path across the level boundary" % (corner, direction))
                continue
            first = min(chosen, key=lambda path: path.skew)
            last = max(chosen, key=lambda path: path.skew)
            lines.append("  %sbound skew %+.3f to %+.3f ns, budget %+.3f to %+.3f" % (
                direction, first.skew, last.skew, early, late))
            if first.skew < early:
                failures.append("%s: %sbound skew under the budget's early edge %+.3f, %+.3f ns from %s to %s" % (
                    corner, direction, early, first.skew, first.launch, first.capture))
            if last.skew > late:
                failures.append("%s: %sbound skew over the budget's late edge %+.3f, %+.3f ns from %s to %s" % (
                    corner, direction, late, last.skew, last.launch, last.capture))
        # The budget was derived for the two buses alone.
        for path in boundary:
            if path.direction not in budgets:
                failures.append("%s: no skew budget for the path from %s to %s" % (corner, path.launch, path.capture))
                break
        lines.append("")

    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("clock-report: %s (skew across the level boundary, northbound within %+.3f to %+.3f ns and "
                 "southbound within %+.3f to %+.3f ns at %s)" % (
                     "FAIL" if failures else "PASS", *args.north_skew, *args.south_skew, " and ".join(args.corners)))
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "summary.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(args.output, "clock.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["corner", "group", "measure", "registers", "min_ns", "mean_ns", "max_ns", "spread_ns"])
        writer.writerows(rows)
    with open(os.path.join(args.output, "boundary.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["corner", "direction", "capture", "pairs", "setup_ns", "hold_ns", "skew_min_ns", "skew_max_ns",
                         "setup_zero_skew_ns", "hold_zero_skew_ns"])
        writer.writerows(boundary_rows)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
