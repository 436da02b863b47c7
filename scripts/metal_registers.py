#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_registers.py
# Registers that differ, against those a patch takes
# ---------------------------------------------------------------------------
"""Compare the failing points of a register-by-register comparison with
the registers whose D pins a patch takes over.

Reads the comparison's JSON report, whose golden side is the base, and
the patch's bindings file ('d_pin' lines). Passes only when the comparison found a difference, left no point
undecided, and the registers whose next state differs are exactly the
bound ones. Writes the registers to --out.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("bindings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    problems = []
    if report.get("verdict") != "NOT-EQUIVALENT":
        problems.append("verdict %s" % report.get("verdict"))
    if failing is None or diagnosis.get("undecided") != 0:
        problems.append("no complete list of differing points")
        failing = failing or []
    if diagnosis.get("failing_found") != len(failing):
        problems.append("%s points found, %d listed" % (diagnosis.get("failing_found"), len(failing)))

    differing = set()
    for point in failing:
        name = point.get("golden", "")
        if not name.endswith(":data"):
            problems.append("point %s is not a register's data" % name)
        differing.add(name[:-len(":data")])

    bound = set()
    for line in open(args.bindings):
        fields = line.split("#")[0].split()
        if len(fields) == 3 and fields[1] == "d_pin":
            bound.add(fields[2])

    for name in sorted(differing - bound):
        problems.append("register %s differs but the patch does not take it" % name)
    for name in sorted(bound - differing):
        problems.append("the patch takes register %s, which does not differ" % name)

    with open(args.out, "w") as handle:
        for name in sorted(differing):
            handle.write(name + "\n")
    if problems:
        for problem in problems:
            print("metal_registers: %s" % problem)
        sys.exit(1)
    print("metal_registers: %d registers differ, each taken by the patch: %s"
          % (len(differing), ", ".join(sorted(differing))))


if __name__ == "__main__":
    main()
