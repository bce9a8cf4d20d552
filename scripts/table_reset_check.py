#!/usr/bin/env python3
"""Checks that a core reset reaches the map and profile macros only through registers on clk, and that
the registers which drive the macros, and those which load them, take nothing that the core reset changes
between clk edges."""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict, deque

# expected instances of each kit macro, by their wrapper
MACROS = {"RM_IHPSG13_1P_256x32_c2_bm_bist": ["u_map"],
          "RM_IHPSG13_1P_256x64_c2_bm_bist": ["u_profile_low", "u_profile_high"]}

# register cells of the netlist, with their asynchronous pins
REGISTERS = {"$dff": [], "$dffe": [], "$sdff": [], "$sdffe": [], "$sdffce": [],
             "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD", "AD"], "$aldffe": ["ALOAD", "AD"],
             "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"]}

# input pins of the register cells by role
PIN_ROLES = {"D": "data", "AD": "data", "EN": "enable", "ARST": "reset", "SRST": "reset", "ALOAD": "reset",
             "SET": "reset", "CLR": "reset"}

# cells that pass their clock pin to their output
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}

# cells that hold state with no clock: not expected here
UNCLOCKED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr",
             "$memwr_v2", "$meminit", "$meminit_v2"}


class CheckError(Exception):
    pass


def netlist_json(args):
    """Elaborates the RTL of the file list with the kit cells as boxes and writes it as JSON."""
    listing = os.path.join(args.root, args.list)
    try:
        with open(listing) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the file list %s: %s" % (listing, error))
    paths = [os.path.join(args.root, name) for name in files]
    for path in paths + args.lib:
        if not os.path.isfile(path):
            raise CheckError("%s is missing" % path)
    os.makedirs(args.work, exist_ok=True)
    output = os.path.join(args.work, "netlist.json")
    if os.path.exists(output):
        os.remove(output)
    script = "; ".join([
        "read_liberty -lib " + " ".join(args.lib),
        "read_slang --top %s %s %s" % (args.top, " ".join("--blackboxed-module " + box for box in args.blackbox),
                                       " ".join(paths)),
        "hierarchy -top " + args.top,
        "proc",
        "flatten",
        "opt_clean",
        "write_json " + output])
    log = os.path.join(args.work, "yosys.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.call(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError("yosys is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError("yosys took over %d s, log %s" % (args.timeout, log))
    if status != 0 or not os.path.isfile(output):
        raise CheckError("yosys could not read the RTL (exit %d), log %s" % (status, log))
    return output


class Design:
    """Bit-level connectivity of the flattened top."""

    def __init__(self, path, top):
        try:
            with open(path) as handle:
                module = json.load(handle)["modules"][top]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError("cannot read module %s from %s: %s" % (top, path, error))
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None or set(directions) != set(cell.get("connections", {})):
                raise CheckError("cell %s of type %s has no pin directions" % (name, cell.get("type")))
            if cell["type"] in UNCLOCKED:
                raise CheckError("cell %s of type %s holds state without a clock edge, which this check does not trace"
                                 % (name, cell["type"]))
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise CheckError("bit %d has two drivers" % bit)
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.names = {}
        for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckError("the top has no port %s" % name)
        return [bit for bit in self.ports[name]["bits"] if not isinstance(bit, str)]

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                for bit in bits if not isinstance(bit, str)]

    def inputs(self, name, pins=None):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] != "output"
                and (pins is None or pin in pins) for bit in bits if not isinstance(bit, str)]

    def label(self, cell):
        return cell[len("$driver$"):] if cell.startswith("$driver$") else cell


def reset_reach(design, reset_bits):
    """Bits that a reset can change without a clock edge: the reset, gates after it, and the outputs of
    registers whose asynchronous pins it reaches. A box passes it from any input to every output."""
    reached = set(reset_bits)
    queue = deque(reset_bits)
    while queue:
        bit = queue.popleft()
        for cell, pin in design.loads.get(bit, []):
            kind = design.cells[cell]["type"]
            if kind in REGISTERS and pin not in REGISTERS[kind]:
                continue
            for out in design.outputs(cell):
                if out not in reached:
                    reached.add(out)
                    queue.append(out)
    return reached


def clocked_by(design, bit, clock_bits):
    """Whether a clock pin's bit is the clock port, directly or through clock gates."""
    for _ in range(8):
        if bit in clock_bits:
            return True
        if bit not in design.driver:
            return False
        cell, pin = design.driver[bit]
        gate = CLOCK_GATES.get(design.cells[cell]["type"])
        if not gate or pin != gate[1]:
            return False
        bit = design.cells[cell]["connections"][gate[0]][0]
    return False


def cone(design, bits):
    """Registers, ports and boxes at the start of the gates before the given bits."""
    seen, starts = set(), set()
    queue = deque(bits)
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in design.driver:
            starts.add(("port", design.names.get(bit, str(bit)), bit))
            continue
        cell, _ = design.driver[bit]
        kind = design.cells[cell]["type"]
        if kind in REGISTERS:
            starts.add(("register", cell, bit))
        elif kind.startswith("$"):
            queue.extend(design.inputs(cell))
        else:
            starts.add(("box", cell, bit))
    return starts


def register_inputs(design, name, bits):
    """Bits at each role of a register's inputs that can change the given output bits, the enables of the
    clock gates on its clock included."""
    cell = design.cells[name]
    connections = cell["connections"]
    output = connections["Q"]
    indices = [output.index(bit) for bit in bits]
    roles = defaultdict(list)
    for pin, pin_bits in sorted(connections.items()):
        if cell["port_directions"][pin] == "output" or pin == "CLK":
            continue
        if pin not in PIN_ROLES:
            raise CheckError("register %s of type %s has an unknown pin %s" % (name, cell["type"], pin))
        if len(pin_bits) == len(output):
            pin_bits = [pin_bits[index] for index in indices]
        roles[PIN_ROLES[pin]] += [bit for bit in pin_bits if not isinstance(bit, str)]
    clock = connections["CLK"][0]
    for _ in range(8):
        if clock not in design.driver:
            break
        gate_name, pin = design.driver[clock]
        gate = design.cells[gate_name]
        pins = CLOCK_GATES.get(gate["type"])
        if not pins or pin != pins[1]:
            break
        roles["clock gate enable"] += design.inputs(gate_name, [other for other in gate["connections"]
                                                                if other not in pins])
        clock = gate["connections"][pins[0]][0]
    return roles


def input_problems(design, name, bits, reached, show):
    """For each input role of a register, what the core reset changes between clk edges there, and the
    registers that load it."""
    problems, loaders = [], defaultdict(set)
    for role, role_bits in sorted(register_inputs(design, name, sorted(bits)).items()):
        sources = []
        for kind, start, bit in sorted(cone(design, role_bits)):
            if kind == "register":
                loaders[start].add(bit)
            if bit in reached:
                sources.append("%s (asynchronous reset)" % design.label(start) if kind == "register"
                               else "%s %s" % (kind, design.label(start)))
        if sources:
            shown = sorted(set(sources))
            problems.append("at its %s, from %s%s" % (role, ", ".join(shown[:show]),
                                                     " and %d more" % (len(shown) - show) if len(shown) > show
                                                     else ""))
    return problems, loaders


def loading_check(design, drivers, reached, show):
    """Registers that drive a macro pin, and the registers that load those, which take an input that the
    core reset changes between clk edges. Returns the problems by register and the number checked."""
    problems = []
    loaders = {}
    for name in sorted(drivers):
        pin, bits = drivers[name]
        found, loading = input_problems(design, name, bits, reached, show)
        problems += [(name, "%s: register %s takes the core reset between clk edges %s"
                      % (pin, design.label(name), text)) for text in found]
        for start, start_bits in sorted(loading.items()):
            if start not in drivers:
                loaders.setdefault(start, (pin, name, set()))[2].update(start_bits)
    for name in sorted(loaders):
        pin, loaded, bits = loaders[name]
        found, _ = input_problems(design, name, bits, reached, show)
        problems += [(name, "%s: register %s, which loads %s, takes the core reset between clk edges %s"
                      % (pin, design.label(name), design.label(loaded), text)) for text in found]
    return problems, len(drivers) + len(loaders)


def check(design, args):
    problems = []
    reset_bits = design.port_bits(args.reset)
    clock_bits = set(design.port_bits(args.clock))
    reached = reset_reach(design, reset_bits)

    macros = []
    for kind, wrappers in MACROS.items():
        found = sorted(name for name, cell in design.cells.items() if cell["type"] == kind)
        expected = sorted(wrapper + ".u_macro" for wrapper in wrappers)
        if found != expected:
            raise CheckError("instances of %s are %s, where %s are expected" % (kind, found or "none", expected))
        macros += found
    if not macros:
        raise CheckError("no macro found")

    pins = 0
    drivers = {}
    for macro in macros:
        cell = design.cells[macro]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "output":
                continue
            pins += 1
            bits = [bit for bit in cell["connections"][pin] if not isinstance(bit, str)]
            if pin == "A_CLK":
                if len(bits) != 1 or bits[0] not in clock_bits:
                    problems.append("%s.%s: not driven by %s" % (macro, pin, args.clock))
                continue
            starts = cone(design, bits)
            sources = []
            for kind, name, bit in sorted(starts):
                if kind == "register":
                    drivers.setdefault(name, ("%s.%s" % (macro, pin), set()))[1].add(bit)
                    clock = design.cells[name]["connections"]["CLK"][0]
                    if not clocked_by(design, clock, clock_bits):
                        problems.append("%s.%s: register %s in its cone is not clocked by %s"
                                        % (macro, pin, design.label(name), args.clock))
                    if bit in reached:
                        sources.append("%s (asynchronous reset)" % design.label(name))
                elif bit in reached:
                    sources.append("%s %s" % (kind, design.label(name)))
            if sources:
                shown = sorted(set(sources))
                problems.append("%s.%s: reached from the core reset through %s%s"
                                % (macro, pin, ", ".join(shown[:args.show]),
                                   " and %d more" % (len(shown) - args.show) if len(shown) > args.show else ""))
    loading, registers = loading_check(design, drivers, reached, args.show)
    return macros, pins, registers, problems, loading


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="tree that holds the file list and the RTL")
    parser.add_argument("--list", default="design.json")
    parser.add_argument("--top", default="draba_cqm")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the kit cells, read as boxes")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--show", type=int, default=4, help="sources listed for each pin")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    try:
        design = Design(netlist_json(args), args.top)
        macros, pins, registers, problems, loading = check(design, args)
    except CheckError as error:
        print("table-reset-check: FAIL, %s" % error)
        return 1
    for problem in problems + [text for _, text in loading]:
        print("FAIL %s" % problem)
    if problems or loading:
        print("table-reset-check: FAIL, %d of %d input pins of %s, %d of %d registers that drive or load them"
              % (len({problem.split(":")[0] for problem in problems}), pins, ", ".join(macros),
                 len({name for name, _ in loading}), registers))
        return 1
    print("table-reset-check: PASS, %d input pins of %s reached from %s only through registers on %s, and "
          "%d registers that drive or load them take nothing that the core reset changes between %s edges"
          % (pins, ", ".join(macros), args.reset, args.clock, registers, args.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
