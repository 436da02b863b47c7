#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_share.py
# Threshold-voltage shares of the cells at each level
# ---------------------------------------------------------------------------
"""Count the SLVT, LVT and RVT cells of each module of structural netlists.

A cell is SLVT when its master ends in _SL, LVT in _L and RVT in _R. Each
module that holds cells is a level, and the whole design counts every copy
of every level. Exits with 1 when the SLVT share of any level is over the
limit.
"""

import argparse
import re
import sys
from collections import Counter

from netlist_modules import netlist_modules

VT_SUFFIXES = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def vt_of(master):
    for name, suffix in VT_SUFFIXES:
        if re.search(r"_ASAP7_\w+%s$" % suffix, master):
            return name
    return None


def read_modules(paths):
    """{module: Counter of instantiated masters} from Verilog netlists."""
    modules = {}
    for name, body in netlist_modules(paths):
        masters = Counter()
        for statement in body.split(";"):
            words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, re.S)
            if words and words.group(1) not in KEYWORDS:
                masters[words.group(1)] += 1
        # A black-box stub never replaces the module's netlist
        if sum(masters.values()) >= sum(modules.get(name, Counter()).values()):
            modules[name] = masters
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT percent")
    parser.add_argument("--name", default="slvt")
    parser.add_argument("--source", default="", help="what the netlists are, for the report")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        print("check %s FAIL no module %s in %s" % (args.name, args.top, " ".join(args.netlists)))
        return 1

    # Copies of each module under the top
    copies = Counter()

    def expand(module, count, depth=0):
        if depth > 32:
            raise RuntimeError("hierarchy too deep at %s" % module)
        copies[module] += count
        for master, number in modules[module].items():
            if master in modules:
                expand(master, count * number, depth + 1)
    expand(args.top, 1)

    failures = []
    whole = Counter()
    levels = []
    for module in sorted(copies, key=lambda m: (m != args.top, m)):
        counts = Counter()
        other = 0
        for master, number in modules[module].items():
            if master in modules:
                continue
            vt = vt_of(master)
            if vt:
                counts[vt] += number
            else:
                other += number
        total = sum(counts.values())
        for vt, number in counts.items():
            whole[vt] += number * copies[module]
        if total == 0:
            failures.append("%s has no kit cells" % module)
            continue
        shares = {vt: 100.0 * counts[vt] / total for vt, _ in VT_SUFFIXES}
        print("  %s x%d: %d cells, SLVT %.1f%% LVT %.1f%% RVT %.1f%%%s"
              % (module, copies[module], total, shares["SLVT"], shares["LVT"], shares["RVT"],
                 ", and %d macros or other cells" % other if other else ""))
        levels.append("%s %.1f%%" % (module, shares["SLVT"]))
        if shares["SLVT"] > args.limit:
            failures.append("%s over the limit" % module)

    total = sum(whole.values())
    if total == 0:
        failures.append("no kit cells")
        total = 1
    print("check %s %s SLVT %s against %.0f%%, all %d cells SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% (%s%s)"
          % (args.name, "FAIL" if failures else "PASS", ", ".join(levels) or "none", args.limit,
             sum(whole.values()), 100.0 * whole["SLVT"] / total, 100.0 * whole["LVT"] / total,
             100.0 * whole["RVT"] / total, args.source or " ".join(args.netlists),
             ", " + ", ".join(failures) if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
