#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_utilization.py
# Utilization of a routed block against its target
# ---------------------------------------------------------------------------
"""Standard-cell area over the core area free of macros, from a routed DEF.

Taps count as cells, as in the specification's area budget. Fill and decap
cells do not. Cells and macros over the whole core are printed beside it and
not judged. Exits with 1 when the share is over the limit.
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs, utilization  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=50.0, help="percent")
    parser.add_argument("--name", default="utilization")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({entry["master"] for entry in design["components"].values()
                      if entry["master"] not in masters})
    if unknown or not design["components"]:
        print("check %s FAIL no LEF for %s" % (args.name, ", ".join(unknown[:5]) or "an empty design"))
        return 1

    areas = utilization(design, masters)
    free = areas["core"] - areas["macros"]
    share = 100 * areas["cells"] / free
    whole = 100 * (areas["cells"] + areas["macros"]) / areas["core"]
    passed = share <= args.limit
    print("check %s %s %.1f%% against %.0f%% (cells %.1f um2 with %.1f um2 of taps, fill left out,"
          " over %.1f um2 of core free of macros), whole core %.1f%% not judged (cells and %.1f um2"
          " of macros over %.1f um2), %s"
          % (args.name, "PASS" if passed else "FAIL", share, args.limit, areas["cells"], areas["taps"],
             free, whole, areas["macros"], areas["core"], args.def_file))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
