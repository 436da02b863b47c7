#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_pair.py
# Two small layouts that differ on M1
# ---------------------------------------------------------------------------
"""Write base.gds and revision.gds into the given folder. Both have one
cell with M1 (19/0), V1 (21/0) and M2 (20/0) shapes; the revision's M1
strip is 10 nm longer, so a check that holds M1 must fail on the pair."""

import os
import sys

import klayout.db as db


def write(path, m1_top):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair")
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 18, m1_top))
    top.shapes(layout.layer(21, 0)).insert(db.Box(0, 20, 18, 38))
    top.shapes(layout.layer(20, 0)).insert(db.Box(-5, 20, 100, 38))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "base.gds"), 100)
write(os.path.join(folder, "revision.gds"), 110)
