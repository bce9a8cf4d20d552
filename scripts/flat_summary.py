#!/usr/bin/env python3
"""Verdict and summary of the flat timing sessions."""

import argparse
import csv
import os
import sys


class CheckError(Exception):
    pass


def read_figures(path):
    figures = {}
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
    return figures


def read_table(path):
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    with open(path) as lines:
        rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        if None in row or None in row.values():
            raise CheckError("%s: unparsed row %r" % (path, row))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError("%s: %r is not a number" % (where, text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--feedthrough-budget", type=float, required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    rows = []
    sessions = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                folder = os.path.join(args.dir, "%s_%s" % (mode, corner))
                sessions[mode, corner] = {
                    "figures": read_figures(os.path.join(folder, "figures.txt")),
                    "hops": read_table(os.path.join(folder, "hops.tsv")),
                    "feeds": read_table(os.path.join(folder, "feedthroughs.tsv")),
                    "files": open(os.path.join(folder, "files.txt")).read().split("\n"),
                    "groups": read_table(os.path.join(folder, "partition_pins.tsv")) if mode == "func" else [],
                }
    except (CheckError, OSError) as error:
        print("flat-timing: FAIL %s" % error)
        return 1

    first = sessions[args.modes[0], args.corners[0]]["figures"]
    lines.append("Flat timing of draba_cqm with %s, on extracted parasitics" % first["partitions"].replace(",", ", "))
    lines.append("")

    # whole design
    lines.append("%-12s %10s %10s %10s %10s" % ("mode corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for (mode, corner), session in sessions.items():
        figures = session["figures"]
        values = [number(figures[name], "%s %s %s" % (mode, corner, name))
                  for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        lines.append("%-12s %10.3f %10.3f %10.3f %10.3f" % ("%s %s" % (mode, corner), *values))
        for check, wns, tns in (("setup", values[0], values[1]), ("hold", values[2], values[3])):
            rows.append([mode, corner, "design", "", "all paths", check, "%.4f" % wns, "0", "", ""])
            rows.append([mode, corner, "design", "", "all paths", check + " TNS", "%.4f" % tns, "0", "", ""])
            if wns < 0:
                failures.append("%s %s: %s WNS %.3f ns" % (mode, corner, check, wns))
        unannotated = int(figures["unannotated"])
        if unannotated:
            owners = ", ".join("%s %s" % (name[len("unannotated_"):], value) for name, value in figures.items()
                               if name.startswith("unannotated_"))
            failures.append("%s %s: %d loaded drivers have no parasitics (%s)" % (mode, corner, unannotated, owners))
    lines.append("")

    # hops
    for mode in args.modes:
        hops = {}
        for corner in args.corners:
            for row in sessions[mode, corner]["hops"]:
                hops.setdefault((row["bus"], row["hop"]), {})[corner, row["check"]] = row
        header = "%-4s %-34s" % ("bus", "hop, %s mode, worst slack ns" % mode)
        for corner in args.corners:
            header += " %7s %7s" % (corner[:4] + " su", corner[:4] + " ho")
        lines.append(header + "  worst setup path at %s" % args.corners[0])
        for (bus, hop), found in hops.items():
            text = "%-4s %-34s" % (bus, hop)
            for corner in args.corners:
                for check in ("setup", "hold"):
                    row = found.get((corner, check))
                    if row is None:
                        text += " %7s" % "n/a"
                        continue
                    if row["slack_ns"] == "missing":
                        failures.append("%s %s: no %s path for %s %s" % (mode, corner, check, bus, hop))
                        text += " %7s" % "missing"
                        continue
                    if row["slack_ns"] == "none":
                        text += " %7s" % "-"
                        continue
                    slack = number(row["slack_ns"], "%s %s %s" % (mode, corner, hop))
                    text += " %7.3f" % slack
                    rows.append([mode, corner, "hop", bus, hop, check, "%.4f" % slack, "0",
                                 row["startpoint"], row["endpoint"]])
            worst = found.get((args.corners[0], "setup"))
            if worst and worst["startpoint"] != "-":
                text += "  %s -> %s" % (worst["startpoint"], worst["endpoint"])
            lines.append(text)
        lines.append("")

    # port groups of the partitions
    lines.append("Partition port groups, func mode: worst slack ns of the paths through each group's pins")
    header = "%-8s %-9s" % ("instance", "group")
    for corner in args.corners:
        header += " %7s %7s" % (corner[:4] + " su", corner[:4] + " ho")
    lines.append(header + "  worst setup path at %s" % args.corners[0])
    groups = {}
    for corner in args.corners:
        for row in sessions["func", corner]["groups"]:
            groups.setdefault((row["group"], row["partition"]), {})[corner, row["check"]] = row
    for (group, partition), found in groups.items():
        text = "%-8s %-9s" % (partition, group)
        for corner in args.corners:
            for check in ("setup", "hold"):
                row = found.get((corner, check))
                if row is None:
                    failures.append("func %s: no %s row for %s %s" % (corner, check, partition, group))
                    text += " %7s" % "missing"
                    continue
                rows.append(["func", corner, "partition pins", group, partition, check, row["slack_ns"], "0",
                             row["startpoint"], row["endpoint"]])
                if row["slack_ns"] == "none":
                    text += " %7s" % "-"
                    continue
                slack = number(row["slack_ns"], "func %s %s %s" % (corner, partition, group))
                text += " %7.3f" % slack
                if slack < 0:
                    failures.append("func %s: %s through %s/%s %.3f ns" % (corner, check, partition, row["pattern"], slack))
        worst = found.get((args.corners[0], "setup"))
        if worst and worst["startpoint"] != "-":
            text += "  %s -> %s" % (worst["startpoint"], worst["endpoint"])
        lines.append(text)
    lines.append("")

    # feedthroughs
    lines.append("Feedthroughs, func mode: worst pin to pin delay in ns against the %.2f ns budget (bits measured)"
                 % args.feedthrough_budget)
    partitions = first["partitions"].split(",")
    for partition in partitions:
        text = "  %-8s" % partition
        for bus in ("nb", "sb"):
            for corner in args.corners:
                session = sessions["func", corner]
                measured = [row for row in session["feeds"] if row["bus"] == bus and row["partition"] == partition]
                expected = int(session["figures"]["feedthrough_bits_%s_%s" % (bus, partition)])
                idle = int(session["figures"]["feedthrough_idle_%s_%s" % (bus, partition)])
                if len(measured) != expected:
                    failures.append("%s %s %s: %d feedthrough rows for %d bits" % (corner, partition, bus, len(measured), expected))
                if not measured:
                    text += "  %s %s: none (%d tied off or unloaded)" % (bus, corner, idle)
                    continue
                worst = max(measured, key=lambda row: number(row["delay_ns"], row["input"]))
                delay = float(worst["delay_ns"])
                text += "  %s %s: %.3f (%d)" % (bus, corner, delay, len(measured))
                rows.append(["func", corner, "feedthrough", bus, "%s %s -> %s" % (partition, worst["input"].split("/")[-1],
                             worst["output"].split("/")[-1]), "pin to pin", "%.4f" % delay, "%.3f" % args.feedthrough_budget, "", ""])
                over = [row for row in measured if float(row["delay_ns"]) > args.feedthrough_budget]
                if over:
                    failures.append("%s %s: %d of %d %s feedthroughs over %.2f ns, worst %s -> %s %.3f ns" % (
                        corner, partition, len(over), len(measured), bus, args.feedthrough_budget,
                        worst["input"].split("/")[-1], worst["output"].split("/")[-1], delay))
        lines.append(text)
    for bus in ("nb", "sb"):
        for partition in partitions:
            if not any(int(sessions["func", corner]["figures"]["feedthrough_bits_%s_%s" % (bus, partition)])
                       for corner in args.corners) and partition != partitions[-1]:
                failures.append("%s: no %s feedthrough measured" % (partition, bus))
    lines.append("")

    lines.append("Files read:")
    seen = []
    for session in sessions.values():
        for line in session["files"]:
            if line and line not in seen:
                seen.append(line)
    lines.extend("  " + line for line in seen)
    lines.append("")

    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("flat-timing: %s" % ("FAIL" if failures else "PASS"))

    with open(os.path.join(args.dir, "summary.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(args.dir, "flat.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["mode", "corner", "kind", "bus", "hop", "check", "value_ns", "limit_ns", "startpoint", "endpoint"])
        writer.writerows(rows)
    files_at = lines.index("Files read:")
    print("\n".join(lines[:files_at] + ["Files read: %d, listed in %s" % (len(seen), os.path.join(args.dir, "summary.txt"))]
                    + lines[files_at + len(seen) + 1:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
