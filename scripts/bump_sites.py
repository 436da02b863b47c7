#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sites.py
# Supply feed points under the assumed bump array
# ---------------------------------------------------------------------------
"""Print the [power] sources of the top's sign-off configuration.

Each rail has a bump every 50 um in x and y, and the VSS array sits half a
pitch from the VDD array in both directions. A bump pad is about 16 um
across, so it feeds every M9 strap of its rail that runs under the pad, at
three points 6 um apart along the strap. The straps are read from the
SPECIALNETS section of a DEF that holds the top's power grid.
"""

import argparse
import re
import sys

PITCH = 50.0
PAD_HALF = 8.0
ALONG = (-6.0, 0.0, 6.0)
ORIGIN = {"VDD": (16.0, 14.0), "VSS": (41.0, 39.0)}


def read_straps(path):
    """M9 strap centres and extents of each supply net, in um."""
    units = 1000.0
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", line)
            if wire and net in straps:
                width, x1, y1, x2, y2 = wire.groups()
                if x2 not in ("*", x1) or y2 == "*":
                    continue
                straps[net].append((int(x1) / units, int(y1) / units, int(y2) / units, int(width) / units))
    for net, found in straps.items():
        if not found:
            sys.exit("bump_sites: no M9 straps of %s in %s" % (net, path))
    return straps


def die_size(path):
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            return numbers[2] / 1000.0, numbers[3] / 1000.0
    sys.exit("bump_sites: no DIEAREA in %s" % path)


def sources(straps, width, height):
    result = {}
    for net, (x0, y0) in ORIGIN.items():
        points = []
        y = y0
        while y < height:
            x = x0
            while x < width:
                for strap_x, low, high, _ in sorted(straps[net]):
                    if abs(strap_x - x) > PAD_HALF:
                        continue
                    for offset in ALONG:
                        if low <= y + offset <= high:
                            points.append((strap_x, y + offset))
                x += PITCH
            y += PITCH
        if not points:
            sys.exit("bump_sites: no feed point for %s" % net)
        result[net] = points
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    feeds = sources(read_straps(args.def_file), width, height)
    for net in ("VDD", "VSS"):
        points = feeds[net]
        print("sources.%s = [" % net)
        for index in range(0, len(points), 6):
            row = ", ".join('["M9", %7.2f, %7.2f]' % point for point in points[index:index + 6])
            print("    %s," % row)
        print("]")
    counts = ", ".join("%s %d" % (net, len(feeds[net])) for net in ("VDD", "VSS"))
    print("# %s feed points" % counts, file=sys.stderr)


if __name__ == "__main__":
    main()
