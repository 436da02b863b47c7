#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_eco.py
# Store pins and lanes of the revision against the base
# ---------------------------------------------------------------------------
"""Compare the revision's routed DEF with the base's.

pins: every store pin lies on the east edge in the south half, on the same
layer as in the base, in the same order and with the same spacing, moved
down by half the die height; every other pin is where the base has it.
lanes: every lane instance has the base's master, place and orientation.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

STORE_PREFIX = "st_"
LANE_MASTER = "fpu_lane"
TOLERANCE_UM = 0.001

# Pins move by half the die height rounded to whole M6 tracks
TRACK_UM = 0.064


def check_pins(base, revision):
    faults = []
    die = base["die"]
    if revision["die"] != die:
        faults.append("die %s, base %s" % (revision["die"], die))
    half = (die[3] - die[1]) / 2
    middle = (die[1] + die[3]) / 2
    store = sorted(name for name, entry in base["pins"].items()
                   if name.startswith(STORE_PREFIX) and entry["place"] is not None)
    if not store:
        return ["no store pins in the base"], ""
    shifts = set()
    for name, entry in base["pins"].items():
        if entry["special"] or entry["place"] is None:
            continue
        moved = revision["pins"].get(name)
        if moved is None or moved["place"] is None:
            faults.append("%s missing" % name)
            continue
        if moved["layers"] != entry["layers"]:
            faults.append("%s on %s, base %s" % (name, sorted(moved["layers"]), sorted(entry["layers"])))
        if abs(moved["place"][0] - entry["place"][0]) > TOLERANCE_UM:
            faults.append("%s at x %.3f, base %.3f" % (name, moved["place"][0], entry["place"][0]))
        shift = entry["place"][1] - moved["place"][1]
        if name.startswith(STORE_PREFIX):
            shifts.add(round(shift, 3))
            if moved["place"][1] >= middle:
                faults.append("%s at y %.3f, not in the south half" % (name, moved["place"][1]))
        elif abs(shift) > TOLERANCE_UM:
            faults.append("%s moved by %.3f um" % (name, shift))
    if len(shifts) != 1:
        faults.append("store pins moved by %d different amounts" % len(shifts))
    elif abs(next(iter(shifts)) - half) > TRACK_UM:
        faults.append("store pins moved by %.3f um, half the die height is %.3f um" % (next(iter(shifts)), half))
    order_base = sorted(store, key=lambda n: -base["pins"][n]["place"][1])
    order_revision = sorted((n for n in store if revision["pins"].get(n, {}).get("place")),
                            key=lambda n: -revision["pins"][n]["place"][1])
    if order_base != order_revision:
        faults.append("store pin order differs from the base's")
    if faults:
        return faults, ""
    lowest = min(revision["pins"][n]["place"][1] for n in store)
    highest = max(revision["pins"][n]["place"][1] for n in store)
    detail = "%d store pins moved down by %.3f um, from %.3f to %.3f um" % (
        len(store), next(iter(shifts)), highest, lowest)
    return faults, detail


def check_lanes(base, revision):
    faults = []
    lanes = {name: entry for name, entry in base["components"].items() if entry["master"] == LANE_MASTER}
    if not lanes:
        return ["no lanes in the base"], ""
    for name, entry in lanes.items():
        other = revision["components"].get(name)
        if other is None:
            faults.append("%s missing" % name)
        elif (other["master"], other["place"], other["orient"]) != (entry["master"], entry["place"], entry["orient"]):
            faults.append("%s at %s %s, base %s %s" % (name, other["place"], other["orient"],
                                                      entry["place"], entry["orient"]))
    extra = [name for name, entry in revision["components"].items()
             if entry["master"] == LANE_MASTER and name not in lanes]
    faults += ["%s not in the base" % name for name in extra]
    return faults, "%d lanes" % len(lanes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=["pins", "lanes"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    base = read_def(args.base)
    revision = read_def(args.revision)
    faults, detail = check_pins(base, revision) if args.what == "pins" else check_lanes(base, revision)
    if faults:
        print("check %s FAIL %d faults, first: %s" % (args.name, len(faults), "; ".join(faults[:3])))
        return 1
    print("check %s PASS %s equal to the base's (%s against %s)" % (
        args.name, detail, args.revision, args.base) if args.what == "lanes" else
          "check %s PASS %s, same layers, order and spacing (%s against %s)" % (
        args.name, detail, args.revision, args.base))
    return 0


if __name__ == "__main__":
    sys.exit(main())
