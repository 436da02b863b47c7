#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# channel_overflow.py
# Global-route overflow inside one region of the die
# ---------------------------------------------------------------------------

"""Sums the overflow of the congestion report that global routing writes
(one marker per gcell edge over capacity) over the markers whose box lies in
a region, by default the east channel east of the lanes."""

import argparse
import re
import sys

MARKER = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
                    r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--region", nargs=4, type=float, required=True,
                        metavar=("X1", "Y1", "X2", "Y2"), help="region in um")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        print(f"overflow FAIL cannot read {args.report}: {error}")
        return 1

    markers = MARKER.findall(text)
    if not markers and "violation type" in text:
        print(f"overflow FAIL no marker of {args.report} could be read")
        return 1

    x1, y1, x2, y2 = args.region
    edges = 0
    tracks = 0
    for capacity, usage, congestion, left, bottom, right, top in markers:
        centre_x = (float(left) + float(right)) / 2
        centre_y = (float(bottom) + float(top)) / 2
        if x1 <= centre_x <= x2 and y1 <= centre_y <= y2:
            edges += 1
            tracks += int(congestion)
    print(f"overflow {tracks} tracks on {edges} gcell edges in {x1} {y1} {x2} {y2} "
          f"of {len(markers)} markers in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
