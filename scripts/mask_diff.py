#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_diff.py
# Masks that differ between two GDS files
# ---------------------------------------------------------------------------
"""Compare two GDS files mask by mask.

Each mask is the union of its layer's drawing and pin shapes over the whole
hierarchy, as a mask shop would write it. Prints the area by which each
mask differs (the XOR of the two unions), names the changed masks, and
fails when a mask given with --hold differs. A layer missing from both
files counts as empty; a GDS that cannot be read fails the check.
"""

import argparse
import sys

import klayout.db as db

# GDS layer and datatypes of each mask in the kit's stream map
MASKS = [
    ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
    ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75),
    ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
]
DATATYPES = (0, 251)


def mask_region(layout, number):
    region = db.Region()
    top = layout.top_cell()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--hold", action="append", default=[], help="mask that must not change")
    parser.add_argument("--name", default="masks")
    args = parser.parse_args()

    unknown = [name for name in args.hold if name not in dict(MASKS)]
    if unknown:
        print("check %s FAIL unknown masks %s" % (args.name, " ".join(unknown)))
        sys.exit(1)

    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print("check %s FAIL cannot read %s: %s" % (args.name, path, error))
            sys.exit(1)
        if layout.top_cell() is None:
            print("check %s FAIL %s has no single top cell" % (args.name, path))
            sys.exit(1)
        layouts.append(layout)

    changed, broken = [], []
    for name, number in MASKS:
        base = mask_region(layouts[0], number)
        revision = mask_region(layouts[1], number)
        difference = base ^ revision
        area = difference.area() * layouts[0].dbu ** 2
        shapes = difference.count()
        print("%-3s %10d shapes, differs by %10.6f um2 in %d pieces" % (name, revision.count(), area, shapes))
        if shapes:
            changed.append(name)
            if name in args.hold:
                broken.append(name)

    text = "changed masks %s; held %s" % (" ".join(changed) or "none", " ".join(args.hold) or "none")
    if broken:
        print("check %s FAIL held masks changed: %s; %s" % (args.name, " ".join(broken), text))
        sys.exit(1)
    print("check %s PASS %s" % (args.name, text))


if __name__ == "__main__":
    main()
