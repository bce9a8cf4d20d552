#!/usr/bin/env python3
"""Counts the cells of a gate netlist by kind, for the synthesis report."""

import re
import sys


def main():
    netlist, top, output = sys.argv[1:4]
    counts = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*module\s+%s\b" % re.escape(top), line):
                inside = True
            elif re.match(r"^\s*endmodule", line):
                inside = False
            elif inside:
                match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(#\(.*\)\s*)?\\?\S+\s*\($", line.rstrip())
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    buffers = sum(n for cell, n in counts.items() if re.search(r"_buf_\d+$", cell))
    ties = sum(n for cell, n in counts.items() if re.search(r"_tie(hi|lo)$", cell))
    macros = sum(n for cell, n in counts.items() if not cell.startswith("sg13g2_"))
    flops = sum(n for cell, n in counts.items() if re.search(r"_s?df\w+_\d+$", cell))
    logic = total - buffers - ties - macros
    with open(output, "w") as handle:
        handle.write("netlist %s, top %s\n" % (netlist, top))
        handle.write("all cells                        %7d\n" % total)
        handle.write("logic cells (no buffers or ties) %7d\n" % logic)
        handle.write("of which flops                   %7d\n" % flops)
        handle.write("buffers                          %7d\n" % buffers)
        handle.write("tie cells                        %7d\n" % ties)
        handle.write("macros and partitions            %7d\n" % macros)
    with open(output) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
