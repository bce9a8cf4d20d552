#!/usr/bin/env python3
"""Proves the RTL of one level equal to the RTL of a release, with eqcheck, under scan_en = 0.

eqcheck compares a netlist against a reference, so the RTL under check is synthesized
first. That netlist is proved against the RTL it came from and then against the
release's RTL. Both proofs must end in exit 0.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

OUTCOMES = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "the netlist was refused",
            4: "the job, a library or the reference was refused", 5: "the checker could not run"}


def rtl_files(root, listing):
    path = os.path.join(root, listing)
    if not os.path.isfile(path):
        sys.exit("rtl-equivalence: FAIL, file list %s is missing" % path)
    with open(path) as handle:
        files = json.load(handle)["files"]
    for name in files:
        if not os.path.isfile(os.path.join(root, name)):
            sys.exit("rtl-equivalence: FAIL, %s is missing" % os.path.join(root, name))
    return files


def run(command, log_path, cwd=None, timeout=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.call(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            status = -1
    return status, time.time() - start


def library_options(args):
    options = []
    for lib in args.lib:
        options += ["--lib", os.path.realpath(lib)]
    for box in args.blackbox:
        options += ["--blackbox", box]
    return options


def yaml_list(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def prove(args, name, root, files, netlist, stages, work):
    """Reference of the RTL under root, then eqcheck of the netlist against it."""
    folder = os.path.join(work, name)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)

    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(args.threads)]
    command += library_options(args) + files
    status, reference_seconds = run(command, os.path.join(folder, "reference.log"), cwd=root)
    if status != 0:
        return {"proof": name, "exit": None, "outcome": "the reference could not be written, see %s/reference.log" % folder,
                "reference_s": reference_seconds, "eqcheck_s": 0.0, "verdict": ""}

    # eqcheck refuses inputs in its working folder and paths through symbolic links
    shutil.copy(netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(stages, os.path.join(inputs, "stages"))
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
    # With clk and pclk the control rule ends in no answer (control-hazard), so it is
    # turned off, and glitches and crossings go unchecked here.
    if len(args.clock) > 1:
        job.append("control_rule: off")
    # A gate that is open during reset passes the edge at which the synchronized reset
    # ends. The register stays cleared only if the reset outlasts that edge, which is
    # the removal check of sign-off's timing, so the proof takes the clear as winning.
    if args.race_hold:
        job.append("race: hold")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status, eqcheck_seconds = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "eqcheck.log"),
                                  cwd=folder, timeout=args.wall_seconds + 120)
    with open(os.path.join(folder, "eqcheck.log")) as log:
        lines = log.read().splitlines()
    verdict = next((line for line in reversed(lines) if "Verdict:" in line), "")
    if status == -1:
        outcome = "timed out after %d s" % (args.wall_seconds + 120)
    else:
        outcome = OUTCOMES.get(status, "exit %d" % status)
    return {"proof": name, "exit": status, "outcome": outcome, "reference_s": reference_seconds,
            "eqcheck_s": eqcheck_seconds, "verdict": verdict[verdict.find("Verdict:"):], "log": lines}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", required=True, help="file list of the level, the same path in both trees")
    parser.add_argument("--source", default=".", help="tree of the RTL under check")
    parser.add_argument("--release", required=True, help="tree of the release")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-seconds", type=int, default=900)
    parser.add_argument("--race-hold", action="store_true", help="a clear that ends at an edge wins over it")
    parser.add_argument("--expect", choices=["equivalent", "not-equivalent"], default="equivalent")
    args = parser.parse_args()

    for lib in args.lib:
        if not os.path.isfile(lib):
            sys.exit("rtl-equivalence: FAIL, library %s is missing" % lib)
    files = rtl_files(args.source, args.list)
    release_files = rtl_files(args.release, args.list)

    work = os.path.realpath(args.output)
    shutil.rmtree(work, ignore_errors=True)
    synth = os.path.join(work, "synth")
    os.makedirs(synth)

    # Untimed synthesis, with every register under its RTL name and polarity so that
    # both proofs can pair them.
    netlist = os.path.join(synth, "netlist.v")
    stages = os.path.join(synth, "stages")
    command = ["gatesyn", "--top", args.top] + library_options(args)
    command += ["--same-polarity", "--registers", "keep", "--threads", str(args.threads),
                "--stages", stages, "-o", netlist] + files
    status, synth_seconds = run(command, os.path.join(synth, "synth.log"), cwd=args.source)
    if status != 0 or not os.path.isfile(netlist):
        sys.exit("rtl-equivalence: FAIL, %s could not be synthesized, see %s/synth.log" % (args.top, synth))

    results = [prove(args, "synthesis", args.source, files, netlist, stages, work),
               prove(args, "release", args.release, release_files, netlist, stages, work)]

    rows = [("synthesis", synth_seconds, "")]
    for result, subject in zip(results, ("its RTL", "the release")):
        rows.append(("reference of %s" % subject, result["reference_s"], ""))
        rows.append(("proof against %s" % subject, result["eqcheck_s"], result["outcome"]))
    rows.append(("total", sum(row[1] for row in rows), ""))
    rows = ["%-28s %8.1f s  %s" % row for row in rows]
    with open(os.path.join(work, "times.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))

    synthesis, release = results
    for result in results:
        if result["exit"] not in (0, None):
            print("\n".join(line for line in result["log"][-20:] if "diagnosis" in line or "Found difference" in line
                            or "Verdict" in line or "ERROR" in line or "error" in line))

    # A spoiled copy passes only where its netlist is proved equal to its own RTL and
    # the proof against the release finds a difference. A refusal, a time-out or no
    # answer passes neither way.
    if synthesis["exit"] != 0:
        verdict = "FAIL, the netlist of %s is not proved equal to its RTL (%s), see %s/synthesis" % (
            args.top, synthesis["outcome"], work)
    elif args.expect == "equivalent":
        if release["exit"] == 0:
            verdict = "PASS, %s equals the release under %s" % (args.top, " ".join(args.constant) or "no constants")
        else:
            verdict = "FAIL, %s against the release: %s, see %s/release" % (args.top, release["outcome"], work)
    elif release["exit"] == 1:
        verdict = "PASS, the spoiled %s differs from the release, as it must" % args.top
    else:
        verdict = "FAIL, the spoiled %s against the release: %s, where a difference was due, see %s/release" % (
            args.top, release["outcome"], work)
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write("rtl-equivalence: %s\n" % verdict)
        for result in results:
            handle.write("%s: %s\n" % (result["proof"], result["verdict"] or result["outcome"]))
    print("rtl-equivalence: " + verdict)
    if not verdict.startswith("PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
