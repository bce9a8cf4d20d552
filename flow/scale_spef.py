#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by one factor."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            if line.startswith("*D_NET"):
                name, total = line.split()[1:3]
                line = "*D_NET %s %.6g\n" % (name, float(total) * factor)
            elif line.startswith("*"):
                word = line.split()[0] if line.strip() else ""
                if word in ("*CAP", "*RES", "*CONN", "*END"):
                    section = word
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = "%.6g" % (float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
            output.write(line)


if __name__ == "__main__":
    main()
