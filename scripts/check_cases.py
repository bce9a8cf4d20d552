#!/usr/bin/env python3
"""Runs the bad cases of the project's checks, each of which must fail."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

# source under the build folder, its top, the variable that names it and the spoiled copy
SOURCES = {"partition": ("cqm_port/final.v", "cqm_port", "CHECK_PARTITION_NETLIST", "cqm_port.v"),
           "top": ("draba_cqm/final.v", "draba_cqm", "CHECK_TOP_NETLIST", "draba_cqm.v"),
           "flat": ("flat/draba_cqm.v", "draba_cqm", "FLAT_CANDIDATE", "draba_cqm_spoiled.v")}


class CaseError(Exception):
    pass


def instance_span(text, name):
    pattern = re.compile(r"^[ \t]*\S+[ \t]+" + re.escape(scan_chains.verilog_name(name)) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise CaseError("no instance %s in the netlist" % name)
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    block, count = re.subn(r"\.%s\([^()]*\)" % re.escape(pin), lambda match: ".%s(%s)" % (pin, net),
                           text[start:end], count=1)
    if count != 1:
        raise CaseError("%s has no pin %s" % (instance, pin))
    return text[:start] + block + text[end:]


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), text[start:end])
    if not match:
        raise CaseError("%s has no pin %s" % (instance, pin))
    return match.group(1)


def chain_flops(module, modules, chain):
    level = scan_chains.Level(module, modules)
    order = []
    level.trace(chain, {}, order)
    return order


# A case names its spoils by level ("partition", "top" or "flat"). Flops are counted
# from 1 along a chain: "cut" ties the Nth flop's scan input to 0, "skip"
# joins its successor to its scan input, and "feed" drives a pin from its Q.
# "join" moves a pin to the net of another instance's pin, "swap" exchanges the nets
# of two pins of one instance, "swap_cell" does so on the first instance of a cell
# under a name prefix, whose generated name moves with every layout, and "remove"
# deletes an instance.
def spoil(source, module_name, edits):
    with open(source) as handle:
        text = handle.read()
    modules = netlist.read([source])
    module = modules[module_name]
    for kind, arguments in edits.items():
        if kind == "cut":
            chain, position = arguments
            flop = chain_flops(module, modules, chain)[position - 1]
            text = set_pin(text, flop.name, "SCD", "1'b0")
        elif kind == "skip":
            chain, position = arguments
            flops = chain_flops(module, modules, chain)
            text = set_pin(text, flops[position].name, "SCD", scan_chains.verilog_name(flops[position - 1].pins["SCD"][0]))
        elif kind == "feed":
            instance, pin, chain, position = arguments
            flop = chain_flops(module, modules, chain)[position - 1]
            text = set_pin(text, instance, pin, scan_chains.verilog_name(flop.pins["Q"][0]))
        elif kind == "join":
            instance, pin, other, other_pin = arguments
            found = [item for item in module.instances if item.name == other]
            if len(found) != 1 or other_pin not in found[0].pins:
                raise CaseError("no pin %s/%s" % (other, other_pin))
            text = set_pin(text, instance, pin, scan_chains.verilog_name(found[0].pins[other_pin][0]))
        elif kind == "disconnect":
            instance, pin = arguments
            text = set_pin(text, instance, pin, "")
        elif kind == "swap":
            instance, first, second = arguments
            first_net, second_net = pin_net(text, instance, first), pin_net(text, instance, second)
            text = set_pin(set_pin(text, instance, first, second_net), instance, second, first_net)
        elif kind == "swap_cell":
            prefix, cell, first, second = arguments
            found = [item for item in module.instances if item.name.startswith(prefix) and item.cell == cell]
            if not found:
                raise CaseError("no %s instance under %s" % (cell, prefix))
            instance = found[0].name
            first_net, second_net = pin_net(text, instance, first), pin_net(text, instance, second)
            text = set_pin(set_pin(text, instance, first, second_net), instance, second, first_net)
        elif kind == "remove":
            start, end = instance_span(text, arguments)
            text = text[:start] + text[end:]
        else:
            raise CaseError("unknown spoil %s" % kind)
    return text


def run_case(path, make, build, out, paths):
    name = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        case = json.load(handle)
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    variables = {"CHECK_OUT": folder, "FLAT_OUT": folder}
    for level, edits in case.get("spoil", {}).items():
        source, module_name, variable, copy = SOURCES[level]
        source = paths.get(level, os.path.join(build, source))
        target = os.path.join(folder, copy)
        with open(target, "w") as handle:
            handle.write(spoil(source, module_name, edits))
        variables[variable] = target
    variables.update(case.get("variables", {}))
    command = shlex.split(make) + [case["target"]] + ["%s=%s" % item for item in variables.items()]
    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = "%.0f s" % (time.monotonic() - start)
    with open(os.path.join(folder, "output.txt"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode == 0:
        return "FAIL %s (%s, %s): passed a bad input" % (name, case["target"], seconds)
    if case["expect"] not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        return "FAIL %s (%s, %s): failed without '%s'\n%s" % (name, case["target"], seconds, case["expect"], tail)
    found = [line for line in result.stdout.splitlines() if case["expect"] in line][0].strip()
    return "ok   %s (%s, %s): %s" % (name, case["target"], seconds, found[:150])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--make", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[], help="LEVEL=PATH, in place of the one under --build")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    paths = dict(item.split("=", 1) for item in args.source)

    bad = 0
    for path in args.cases:
        try:
            line = run_case(path, args.make, args.build, args.out, paths)
        except (CaseError, scan_chains.ChainError, netlist.NetlistError, KeyError, IndexError, OSError) as error:
            line = "FAIL %s: the case could not be set up: %s" % (path, error)
        print(line)
        bad += not line.startswith("ok")
    print("%d cases failed as expected, %d did not" % (len(args.cases) - bad, bad))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
