#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# skew_report.py
# Where the clock skew across both levels comes from
# ---------------------------------------------------------------------------
"""Reads the register arrivals that the flat timing check writes
(FLAT_ARRIVALS: clock, arrival in ps, clock pin) and splits the core
clock's registers into the load return branch (registers whose names match
BRANCH, the early branch of the top's clock tree), the lanes' registers
(names under a lane instance) and the top's other registers. For each part
it prints the count, earliest, latest and mean arrival, and it prints the
skew and which part holds its ends. Exits 1 on an empty or unreadable file.

    skew_report.py ARRIVALS [--clock clk] [--branch PATTERN ...]
"""
import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--branch", nargs="+",
                        default=["u_load.return_data*", "u_load.lane_data*"])
    parser.add_argument("--lane", default="gen_pair*/*")
    args = parser.parse_args()

    parts = {"branch": [], "lanes": [], "top": []}
    with open(args.arrivals) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"skew_report: {args.arrivals}:{number}: unparsed line {line!r}")
            clock, arrival, pin = fields[0], float(fields[1]), fields[2]
            if clock != args.clock:
                continue
            name = pin.replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.branch):
                parts["branch"].append((arrival, name))
            elif fnmatch.fnmatchcase(name, args.lane):
                parts["lanes"].append((arrival, name))
            else:
                parts["top"].append((arrival, name))
    every = [entry for entries in parts.values() for entry in entries]
    if not every or not parts["branch"]:
        sys.exit(f"skew_report: no {args.clock} registers, or none on the branch, in {args.arrivals}")

    mean_all = sum(a for a, _ in every) / len(every)
    print(f"{'part':8s} {'regs':>6s} {'earliest':>9s} {'latest':>9s} {'mean':>9s} {'spread':>7s} {'ahead of mean':>14s}")
    for label, entries in parts.items():
        if not entries:
            continue
        values = [a for a, _ in entries]
        mean = sum(values) / len(values)
        print(f"{label:8s} {len(values):6d} {min(values):9.1f} {max(values):9.1f} {mean:9.1f} "
              f"{max(values) - min(values):7.1f} {mean_all - mean:14.1f}")
    first = min(every)
    last = max(every)
    def part_of(name):
        return next(label for label, entries in parts.items() if any(n == name for _, n in entries))
    print(f"all      {len(every):6d} {first[0]:9.1f} {last[0]:9.1f} {mean_all:9.1f} {last[0] - first[0]:7.1f}")
    print(f"skew {last[0] - first[0]:.1f} ps from {first[1]} ({part_of(first[1])}, {first[0]:.1f} ps) "
          f"to {last[1]} ({part_of(last[1])}, {last[0]:.1f} ps)")


if __name__ == "__main__":
    main()
