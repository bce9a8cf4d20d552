#!/usr/bin/env python3
"""Total net capacitance of two SPEF files: the routed level alone and with its fill."""

import re
import sys


def total(path):
    scale = None
    farads = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}[unit.upper()]
            elif line.startswith("*D_NET"):
                match = re.match(r"\*D_NET\s+\S+\s+([0-9.eE+-]+)", line)
                if not match or scale is None:
                    sys.exit("fill_cap: FAIL unreadable line in %s: %s" % (path, line.strip()))
                farads += float(match.group(1)) * scale
                nets += 1
    if nets == 0:
        sys.exit("fill_cap: FAIL no nets in %s" % path)
    return nets, farads


alone_nets, alone = total(sys.argv[1])
filled_nets, filled = total(sys.argv[2])
print("fill: %d nets, %.1f pF without fill, %.1f pF with fill as ground, %+.2f%%"
      % (alone_nets, alone * 1e12, filled * 1e12, 100.0 * (filled - alone) / alone))
