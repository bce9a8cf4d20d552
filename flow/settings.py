"""Reads a level's settings file (make syntax, NAME = value) and a netlist's ports."""

import re


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def numbers(text):
    return [float(word) for word in text.split()]


def read_ports(netlist, top):
    """Ports of module top in declaration order, each as (name, direction, msb, lsb)."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if match:
                for name in match.group(4).split(","):
                    msb = int(match.group(2)) if match.group(2) else None
                    lsb = int(match.group(3)) if match.group(3) else None
                    ports.append((name.strip(), match.group(1), msb, lsb))
    if not ports:
        raise SystemExit("no ports of %s found in %s" % (top, netlist))
    return ports


def port_bits(port):
    """Bit names of one port, lowest index first."""
    name, _, msb, lsb = port
    if msb is None:
        return [name]
    step = 1 if msb >= lsb else -1
    return ["%s[%d]" % (name, index) for index in range(lsb, msb + step, step)]
