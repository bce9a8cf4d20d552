#!/usr/bin/env python3
"""Register load rates and SRAM enable use in a value-change dump of the workload run."""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^\s*(sg13g2_\w*df\w*|sg13g2_\w*dl\w*)\s+(\\?\S+)", re.M)

# SRAM ports: enable, write (1 or a signal), and the terms under which the read
# data is taken on the following edge. Paths are below the level's scope.
PARTITION_SRAMS = [
    ("u_shaper.u_state", "u_shaper.state_enable", "u_shaper.state_write",
     ["u_shaper.read_valid", "u_shaper.scrub_read_valid"]),
    ("u_relink.u_head port A", "u_relink.head_a_enable", "1", []),
    ("u_relink.u_head port B", "u_relink.head_b_enable", "0",
     ["u_relink.pop_b_valid & !u_relink.pop_b_from_next & !u_relink.pop_b_from_forward"]),
    ("u_relink.u_tail port A", "u_relink.tail_a_enable", "u_relink.tail_a_write", ["u_relink.append_valid"]),
    ("u_relink.u_tail port B", "u_relink.tail_b_enable", "0",
     ["u_relink.pop_b_valid & !u_relink.pop_b_tail_forward"]),
    ("u_relink.u_next port A", "u_relink.next_a_enable", "1", []),
    ("u_relink.u_next port B", "u_relink.next_b_enable", "0",
     ["u_relink.pop_d_valid & !u_relink.pop_d_override", "u_relink.pop_b_valid & u_relink.pop_b_from_next"]),
]

TOP_SRAMS = [
    ("u_map", "u_lookup.map_enable", "u_lookup.map_write",
     ["u_lookup.stage1_valid", "u_lookup.table_capture_map"]),
    ("u_profile_low and u_profile_high", "u_lookup.profile_enable", "u_lookup.profile_write",
     ["u_lookup.stage3_valid", "u_lookup.table_capture_profile"]),
]


def registers(netlist):
    """Register name and its flip-flop count, from a synthesized netlist."""
    counts = defaultdict(int)
    with open(netlist) as handle:
        for match in FLOP.finditer(handle.read()):
            name = match.group(2).lstrip("\\")
            name = re.sub(r"\$_.*$", "", name)
            name = re.sub(r"_reg$", "", name)
            name = re.sub(r"\[\d+\]$", "", name)
            counts[name] += 1
    if not counts:
        sys.exit("activity: no flip-flops in %s" % netlist)
    return counts


def read_header(handle):
    """Map from dotted variable path to VCD identifier."""
    scopes = []
    paths = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            paths[".".join(scopes + [words[4]])] = words[3]
        elif words[0] == "$enddefinitions":
            return paths
    sys.exit("activity: the dump has no end of definitions")


class Term:
    """A product of signals, some inverted, such as 'a & !b'."""

    def __init__(self, text, scope, paths):
        self.factors = []
        for factor in text.split("&"):
            factor = factor.strip()
            invert = factor.startswith("!")
            name = factor.lstrip("!")
            if name in ("0", "1"):
                self.factors.append((None, (name == "1") != invert))
                continue
            path = scope + "." + name
            if path not in paths:
                sys.exit("activity: signal %s not in the dump" % path)
            self.factors.append((paths[path], invert))

    def ids(self):
        return [ident for ident, _ in self.factors if ident is not None]

    def value(self, values):
        for ident, invert in self.factors:
            if ident is None:
                if not invert:
                    return False
                continue
            bit = values.get(ident, "x")
            if bit not in ("0", "1"):
                return False
            if (bit == "1") == invert:
                return False
        return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance path in the dump")
    parser.add_argument("--partition", required=True, help="the partition instance that is measured")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    levels = [("cqm_port", args.scope + "." + args.partition, registers(args.partition_netlist), PARTITION_SRAMS),
              ("draba_cqm", args.scope, registers(args.top_netlist), TOP_SRAMS)]

    with open(args.vcd) as handle:
        paths = read_header(handle)
        clock = paths.get(args.scope + "." + args.clock)
        if clock is None:
            sys.exit("activity: no clock %s.%s in the dump" % (args.scope, args.clock))

        # what each identifier stands for
        watched = defaultdict(list)
        missing = []
        for level, scope, counts, srams in levels:
            for name in counts:
                ident = paths.get(scope + "." + name)
                if ident is None:
                    missing.append("%s.%s" % (scope, name))
                    continue
                watched[ident].append((level, name))
            for index, (label, enable, write, captures) in enumerate(srams):
                terms = [Term(enable, scope, paths), Term(write, scope, paths)] + [Term(c, scope, paths) for c in captures]
                srams[index] = (label, terms)
        if missing:
            sys.exit("activity: registers not in the dump: %s" % ", ".join(missing[:10]))

        values = {}
        changed_cycles = defaultdict(int)
        sram_counts = {(level, label): defaultdict(int) for level, _, _, srams in levels for label, _ in srams}
        pending_reads = {}
        edges = 0
        block = {}

        def finish(block):
            nonlocal edges
            rose = block.get(clock) == "1" and values.get(clock) == "0"
            if rose:
                edges += 1
                for level, _, _, srams in levels:
                    for label, terms in srams:
                        counts = sram_counts[(level, label)]
                        enable, write, captures = terms[0], terms[1], terms[2:]
                        # the read of the edge before, judged by what this edge takes
                        if pending_reads.get((level, label)):
                            counts["read"] += 1
                            if any(term.value(values) for term in captures):
                                counts["read_taken"] += 1
                        pending_reads[(level, label)] = False
                        if enable.value(values):
                            counts["enabled"] += 1
                            if write.value(values):
                                counts["write"] += 1
                            else:
                                pending_reads[(level, label)] = True
                seen = set()
                for ident, value in block.items():
                    if ident in watched and values.get(ident) != value:
                        for key in watched[ident]:
                            if key not in seen:
                                seen.add(key)
                                changed_cycles[key] += 1
            values.update(block)

        for line in handle:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                finish(block)
                block = {}
            elif head in "01xzXZ":
                block[line[1:].strip()] = head
            elif head in "bBrR":
                value, ident = line[1:].split()
                block[ident] = value
        finish(block)

    if edges == 0:
        sys.exit("activity: no clock edge in the dump")

    lines = ["Activity of the workload run over %d clock edges (%s)" % (edges, args.vcd), ""]
    for level, scope, counts, srams in levels:
        lines.append("%s registers: flip-flops and the share of edges on which any of them loads a new value" % level)
        units = defaultdict(lambda: [0, 0.0, 0])
        for name in sorted(counts):
            rate = changed_cycles[(level, name)] / edges
            unit = name.split(".")[0] if "." in name else "(top)"
            units[unit][0] += counts[name]
            units[unit][1] += counts[name] * rate
            if rate < 0.3:
                units[unit][2] += counts[name]
            lines.append("  %-48s %5d  %6.3f" % (name, counts[name], rate))
        lines.append("")
        lines.append("%s units: flip-flops, flip-flop weighted load rate, flip-flops loading on under 30%% of edges" % level)
        for unit in sorted(units):
            flops, weighted, rare = units[unit]
            lines.append("  %-20s %5d  %6.3f  %5d" % (unit, flops, weighted / flops, rare))
        lines.append("")
        lines.append("%s SRAM ports: shares of edges enabled, writing, reading, and reading with the data not taken" % level)
        for label, _ in srams:
            counts_sram = sram_counts[(level, label)]
            needless = counts_sram["read"] - counts_sram["read_taken"]
            lines.append("  %-36s %6.3f  %6.3f  %6.3f  %6.3f" % (
                label, counts_sram["enabled"] / edges, counts_sram["write"] / edges,
                counts_sram["read"] / edges, needless / edges))
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
