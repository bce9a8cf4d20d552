#!/usr/bin/env python3
"""Compares a level's abstract and timing views with those of an earlier release."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
GROUP = re.compile(r"\s*([a-z_]+)\s*\(")


def table_values(path):
    """Every number of the Liberty tables, keyed by pin, related pin, timing type, table and place."""
    values = {}
    pin = related = timing_type = table = None
    place = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin, related, timing_type = match.group(1), None, None
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line)
            if match:
                related = match.group(1)
            match = re.match(r'\s*timing_type\s*:\s*"?([^";]+)', line)
            if match:
                timing_type = match.group(1)
            match = GROUP.match(line)
            if match and "values" not in match.group(1):
                table, place = match.group(1), 0
            if "values" in line:
                numbers = NUMBER.findall(line.split("values", 1)[1])
            elif line.strip().startswith('"'):
                numbers = NUMBER.findall(line)
            else:
                continue
            for number in numbers:
                values[(pin, related, timing_type, table, place)] = float(number)
                place += 1
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"), required=True)
    parser.add_argument("--lib", nargs=3, metavar=("CORNER", "BEFORE", "AFTER"), action="append", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest change of a timing value, ns")
    args = parser.parse_args()

    failures = []
    with open(args.lef[0]) as before, open(args.lef[1]) as after:
        same = before.read() == after.read()
    print("views: abstract %s" % ("unchanged" if same else "CHANGED"))
    if not same:
        failures.append("the abstract differs")

    for corner, before_path, after_path in args.lib:
        before, after = table_values(before_path), table_values(after_path)
        if not before:
            failures.append("%s: no table values read from %s" % (corner, before_path))
            continue
        if set(before) != set(after):
            failures.append("%s: the views hold different arcs or tables (%d against %d values)"
                            % (corner, len(before), len(after)))
            continue
        worst = {}
        for key, value in before.items():
            change = after[key] - value
            group = key[:3]
            if abs(change) > abs(worst.get(group, (0.0, 0.0, 0.0))[0]):
                worst[group] = (change, value, after[key])
        changed = sum(1 for key in before if before[key] != after[key])
        print("views: %s %d values, %d changed" % (corner, len(before), changed))
        for (pin, related, timing_type), (change, old, new) in sorted(worst.items(), key=lambda item: -abs(item[1][0]))[:5]:
            print("views: %s %s from %s (%s) %+.5f ns (%.5f to %.5f)" % (corner, pin, related, timing_type, change, old, new))
        largest = max((abs(item[0]) for item in worst.values()), default=0.0)
        if largest > args.tolerance:
            failures.append("%s: a value moved by %.5f ns, over %.5f ns" % (corner, largest, args.tolerance))

    if failures:
        print("view-compare: FAIL %s" % "; ".join(failures))
        sys.exit(1)
    print("view-compare: PASS")


if __name__ == "__main__":
    main()
