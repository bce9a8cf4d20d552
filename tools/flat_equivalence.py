#!/usr/bin/env python3
"""Proves a flat netlist of the top equal to the hierarchical netlists it came from, with eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

OUTCOMES = {1: "not equivalent", 2: "no answer", 3: "the flat netlist was refused",
            4: "the job, a library or the hierarchical netlists were refused", 5: "the checker could not run"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", action="append", required=True, help="a hierarchical netlist, partitions first")
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-seconds", type=int, default=900)
    args = parser.parse_args()

    for path in args.golden + [args.candidate] + args.lib:
        if not os.path.isfile(path):
            sys.exit("flat-equivalence: FAIL, %s is missing" % path)

    # eqcheck refuses paths through symbolic links and inputs in its working folder
    work = os.path.realpath(args.output)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    golden = []
    for index, path in enumerate(args.golden):
        name = "golden%d_%s" % (index, os.path.basename(path))
        shutil.copy(path, os.path.join(inputs, name))
        golden.append("in/" + name)
    shutil.copy(args.candidate, os.path.join(inputs, "flat.v"))

    def yaml_list(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    # Both sides hold the same cells and scan chains, so registers pair one to one by
    # name and nothing is held constant.
    job = [
        "input_paths:",
        "  - %s" % yaml_list(golden),
        "  - ['in/flat.v']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % yaml_list(os.path.realpath(lib) for lib in args.lib),
        "registers: paired",
        "clock: %s" % yaml_list(args.clock),
        "report_json: 'report.json'",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall_seconds,
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    start = time.time()
    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        try:
            status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                     stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_seconds + 120)
            outcome = OUTCOMES.get(status, "exit %d" % status)
        except subprocess.TimeoutExpired:
            status = -1
            outcome = "timed out after %d s" % (args.wall_seconds + 120)
    seconds = time.time() - start
    with open(os.path.join(work, "eqcheck.log")) as log:
        lines = log.read().splitlines()

    if status != 0:
        print("\n".join(line for line in lines[-20:] if "diagnosis" in line or "Found difference" in line
                        or "Verdict" in line or "ERROR" in line or "error" in line))
        verdict = "FAIL, %s (exit %d) in %.1f s, see %s/eqcheck.log" % (outcome, status, seconds, work)
    else:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
        registers = report["registers"]["paired"]
        points = report["comparison"]["compare_points_compared"]
        verdict = "PASS, %s equals %s over its %d netlists: %d registers paired by name, %d points compared, %.1f s" % (
            args.candidate, args.top, len(args.golden), registers, points, seconds)
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write("flat-equivalence: %s\n" % verdict)
    print("flat-equivalence: " + verdict)
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
