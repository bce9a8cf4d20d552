#!/usr/bin/env python3
"""Verdict of a testbench run from its log."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--pass", dest="passed", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as source:
            lines = source.read().splitlines()
    except OSError as error:
        lines = []
        problems = ["no log: %s" % error]
    else:
        problems = []

    exits = [line for line in lines if re.fullmatch(r"exit \d+", line)]
    if not exits:
        problems.append("the run left no exit status")
    elif exits[-1] == "exit 124":
        problems.append("the simulation timed out")
    elif exits[-1] != "exit 0":
        problems.append("the simulator ended with %s" % exits[-1])
    if args.passed not in lines:
        problems.append("no '%s' line" % args.passed)

    errors = [line for line in lines if re.match(r"(ERROR|FATAL|Error|%Error)", line)]
    report = [line for line in lines if line and not line.startswith(" ") and line not in exits and line not in errors]
    output = report[-40:] + errors[:5]
    if len(errors) > 5:
        output.append("... %d errors in all, see %s" % (len(errors), args.log))
    output.extend("FAIL " + problem for problem in problems)
    output.append("%s: %s" % (args.name, "FAIL" if problems else "PASS"))
    with open(args.summary, "w") as summary:
        summary.write("\n".join(output) + "\n")
    print("\n".join(output))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
