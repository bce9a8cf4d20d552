#!/usr/bin/env python3
"""Proves a layout netlist equal to the RTL with eqcheck, under scan_en = 0.

The scan outputs are taken off both designs, since the chains are not in the
RTL. eqcheck refuses paths through symbolic links and inputs in its working
folder, so it runs in the real path of the output folder with its inputs one
folder below.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def remove_output_port(text, top, port):
    """The netlist with one output port of module top turned into a wire."""
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("module %s not found in the netlist" % top)
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit("port %s not found in module %s" % (port, top))
    header = ", ".join(name for name in names if name != port)
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)%s\s*;" % re.escape(port),
                          r"\1wire\2%s;" % port, body, flags=re.M)
    if count != 1:
        sys.exit("declaration of output %s not found" % port)
    return text[:start.end()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of synthesis stages, used as hints")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-seconds", type=int, default=600)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    work = os.path.realpath(args.output)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl
    with open(os.path.join(work, "reference.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("equivalence: the reference could not be written, see %s/reference.log" % work)

    # netlist without the scan outputs
    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.remove_port:
        text = remove_output_port(text, args.top, port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    def yaml_list(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % yaml_list(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % yaml_list(args.clock),
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall_seconds,
    ]
    if args.constant:
        job.append("constants: {%s}" % ", ".join(item.replace("=", ": ") for item in args.constant))
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        try:
            status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                     stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_seconds + 120)
        except subprocess.TimeoutExpired:
            status = -1
    with open(os.path.join(work, "eqcheck.log")) as log:
        tail = log.read().splitlines()[-15:]
    print("\n".join(tail))
    verdict = "PASS, %s equals the RTL under %s" % (args.netlist, " ".join(args.constant) or "no constants")
    if status != 0:
        verdict = "FAIL (exit %d), see %s/eqcheck.log" % (status, work)
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write("equivalence: %s\n" % verdict)
    if status != 0:
        sys.exit("equivalence: " + verdict)
    print("equivalence: " + verdict)


if __name__ == "__main__":
    main()
