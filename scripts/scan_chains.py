#!/usr/bin/env python3
"""Scan chains and reset synchronizer outputs of the routed netlists, for the shift testbench."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$|assign$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
AND_GATE = re.compile(r"sg13g2_and2_\w+$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


class ChainError(Exception):
    pass


class Level:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.driver = {}
        for instance in module.instances:
            block = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block:
                    port_bits = block.port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise ChainError("%s.%s: %d bits on a %d-bit port" % (instance.name, pin, len(bits), len(port_bits)))
                    output = block.directions.get(pin) == "output"
                    names = port_bits
                else:
                    output = pin in CELL_OUTPUTS or "DOUT" in pin
                    names = [pin] * len(bits)
                for name, net in zip(names, bits):
                    if output:
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        self.scan_enable = set()
        pending = ["scan_en"]
        while pending:
            net = pending.pop()
            self.scan_enable.add(net)
            for instance, pin in self.loads.get(net, []):
                if pin == "A" and BUFFER.match(instance.cell):
                    pending.append(self.output_net(instance))

    def output_net(self, instance):
        nets = [bits[0] for pin, bits in instance.pins.items() if pin in CELL_OUTPUTS and bits]
        if len(nets) != 1:
            raise ChainError("%s (%s) has %d outputs" % (instance.name, instance.cell, len(nets)))
        return nets[0]

    def successors(self, net, inverted, blocks):
        """Chain elements fed from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance.cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
                elif pin == "SCD":
                    found.append(("flop", instance, pin, inverted))
                elif pin == "A" and BUFFER.match(instance.cell):
                    pending.append((self.output_net(instance), inverted))
                elif pin == "A" and INVERTER.match(instance.cell):
                    pending.append((self.output_net(instance), not inverted))
                elif pin in ("A", "B") and AND_GATE.match(instance.cell):
                    # The scan output gate passes the chain while scan_en is 1.
                    other = instance.pins.get("B" if pin == "A" else "A", [None])[0]
                    if other in self.scan_enable:
                        pending.append((self.output_net(instance), inverted))
            if re.match(r"scan_out\[\d+\]$", net) and self.module.directions.get("scan_out") == "output":
                found.append(("port", None, net, inverted))
        return found

    def trace(self, scan_in, blocks, order=None):
        """Flops, inversion, partitions passed and the scan_out pin of one chain.
        The chain's own flops are appended to order, if given."""
        net = scan_in
        inverted = False
        flops = 0
        passed = []
        visited = set()
        while True:
            found = self.successors(net, inverted, blocks)
            where = "%s: chain from %s, after %d flops at net %s" % (self.module.name, scan_in, flops, net)
            if not found:
                raise ChainError(where + ", stops")
            if len(found) > 1:
                names = ", ".join("%s/%s" % (item[1].name if item[1] else "", item[2]) for item in found)
                raise ChainError(where + ", forks into " + names)
            kind, instance, pin, inverted = found[0]
            if kind == "port":
                return flops, inverted, passed, pin
            if instance.name in visited:
                raise ChainError("%s: chain from %s loops back to %s" % (self.module.name, scan_in, instance.name))
            visited.add(instance.name)
            if kind == "flop":
                flops += 1
                if order is not None:
                    order.append(instance)
                net = instance.pins["Q"][0]
                continue
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            length, block_inverted = blocks[instance.cell][index]
            flops += length
            inverted ^= block_inverted
            passed.append("%s scan_in[%d]" % (instance.name, index))
            net = instance.pins["scan_out"][len(instance.pins["scan_out"]) - 1 - index]


def verilog_name(net):
    if re.match(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", net):
        return net
    return "\\" + net + " "


def reset_probes(module, synchronizers, prefix):
    """Hierarchical names of the Q nets of the reset synchronizers' output flops."""
    probes = []
    with open(synchronizers) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2 or fields[0] != "cqm_reset_sync":
                continue
            flops = [instance for instance in module.instances if instance.name.startswith(fields[1] + ".sync_rst_n")]
            if len(flops) != 1 or "Q" not in flops[0].pins:
                raise ChainError("%s: no single output flop of the reset synchronizer %s" % (module.name, fields[1]))
            probes.append((prefix + fields[1], prefix + verilog_name(flops[0].pins["Q"][0])))
    if not probes:
        raise ChainError("%s: no reset synchronizer listed in %s" % (module.name, synchronizers))
    return probes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="draba_cqm")
    parser.add_argument("--partition", default="cqm_port")
    parser.add_argument("--top-synchronizers", required=True)
    parser.add_argument("--partition-synchronizers", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--svh", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read([args.partition_netlist, args.top_netlist])
        for name in (args.top, args.partition):
            if name not in modules:
                raise ChainError("no module %s in the netlists" % name)
        partition = Level(modules[args.partition], modules)
        partition_chains = []
        for bit in modules[args.partition].port_bits("scan_in")[::-1]:
            flops, inverted, _, _ = partition.trace(bit, {})
            partition_chains.append((flops, inverted))
        top = Level(modules[args.top], modules)
        chains = []
        for bit in modules[args.top].port_bits("scan_in")[::-1]:
            flops, inverted, passed, end = top.trace(bit, {args.partition: partition_chains})
            chains.append({"scan_in": bit, "scan_out": end, "flops": flops, "inverted": inverted, "through": passed})
        probes = reset_probes(modules[args.top], args.top_synchronizers, "")
        for instance in modules[args.top].instances:
            if instance.cell == args.partition:
                probes += reset_probes(modules[args.partition], args.partition_synchronizers, instance.name + ".")
    except (ChainError, netlist.NetlistError, OSError) as error:
        print("scan chains: FAIL %s" % error)
        return 1

    for chain in chains:
        expected = chain["scan_in"].replace("scan_in", "scan_out")
        if chain["scan_out"] != expected:
            print("scan chains: FAIL %s ends at %s, not %s" % (chain["scan_in"], chain["scan_out"], expected))
            return 1

    with open(args.json, "w") as output:
        json.dump({"partition": [{"flops": flops, "inverted": inverted} for flops, inverted in partition_chains],
                   "chains": chains, "reset_probes": [name for name, _ in probes]}, output, indent=1)
    with open(args.svh, "w") as output:
        output.write("localparam int CHAINS = %d;\n" % len(chains))
        output.write("localparam int CHAIN_FLOPS [CHAINS] = '{%s};\n" % ", ".join(str(chain["flops"]) for chain in chains))
        output.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                     % ", ".join("1'b%d" % chain["inverted"] for chain in chains))
        output.write("localparam int RESET_PROBES = %d;\n" % len(probes))
        output.write("localparam string RESET_NAMES [RESET_PROBES] = '{%s};\n" % ", ".join('"%s"' % name for name, _ in probes))
        output.write("logic [RESET_PROBES-1:0] reset_probe;\n")
        for index, (_, path) in enumerate(probes):
            output.write("assign reset_probe[%d] = dut.%s;\n" % (index, path))
    for chain in chains:
        print("scan chain %-12s -> %-13s %5d flops%s%s" % (chain["scan_in"], chain["scan_out"], chain["flops"],
              ", inverted" if chain["inverted"] else "", "".join(", through " + item for item in chain["through"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
