#!/usr/bin/env python3
"""Clock arrivals of the flat sessions, by level and flat."""

import argparse
import csv
import os
import statistics
import sys


class CheckError(Exception):
    pass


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


def stats(values):
    return min(values), statistics.fmean(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["Clock clk of draba_cqm, flat with extracted parasitics. Arrivals are taken midway between",
             "the early and the late arrival, which leaves out the 5% derate; insertion is from the clk pin.", ""]
    rows = []
    failures = []
    for corner in args.corners:
        try:
            figures, pins = read_session(os.path.join(args.flat, "func_%s" % corner))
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

        mean = statistics.fmean(flat)
        worst = max(middle, key=lambda pin: abs(middle[pin] - mean))
        lines.append("  late insertion, derated: at most %.3f ns (%s)" % (max(late_of.values()), max(late_of, key=late_of.get)))
        lines.append("  farthest from the flat mean: %s, %+.3f ns" % (worst, middle[worst] - mean))
        skew_report = figures.get("clock_skew_report", "")
        parts = [part.split() for part in skew_report.split("|")]
        if len(parts) >= 3 and parts[-1][-2:] == ["setup", "skew"]:
            lines.append("  the timer's report_clock_skew: %s ns, from %s to %s" % (parts[-1][0], parts[1][-2], parts[2][-2]))
        if abs(middle[worst] - mean) > args.spread_limit:
            failures.append("%s: %s is %+.3f ns from the flat mean, over %.3f" % (
                corner, worst, middle[worst] - mean, args.spread_limit))
        lines.append("")

    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("clock-report: %s (every clk register within %.3f ns of the flat mean)" % (
        "FAIL" if failures else "PASS", args.spread_limit))
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "summary.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(args.output, "clock.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["corner", "group", "measure", "registers", "min_ns", "mean_ns", "max_ns", "spread_ns"])
        writer.writerows(rows)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
