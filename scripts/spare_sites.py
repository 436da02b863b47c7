#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_sites.py
# Spare cell group sites covering every register
# ---------------------------------------------------------------------------
"""Choose spare group sites so that every register lies within a reach.

Reads lines 'NAME X Y CLOCK' (register centres in microns and the clock
port behind each) and writes lines 'GROUP X Y NEAREST CLOCK' for each site,
where NEAREST is the register at the site. Each clock's registers are
covered apart, so that a group's flop can join the clock of the registers
around it. Sites are chosen greedily among the register centres: each next
site is the one that reaches the most registers not yet reached, so groups
follow the density of the logic. Ties go to the earlier register in name
order, which keeps the result the same from run to run.
"""

import argparse
import heapq
import math
import sys


def read_registers(path):
    registers = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4:
                registers.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
    return sorted(registers)


def choose_sites(registers, reach):
    bins = {}
    for index, (_, x, y, _) in enumerate(registers):
        bins.setdefault((int(x // reach), int(y // reach)), []).append(index)

    # Registers within reach of each candidate site
    covers = []
    for _, x, y, _ in registers:
        column, row = int(x // reach), int(y // reach)
        near = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in bins.get((column + dx, row + dy), ()):
                    ox, oy = registers[other][1], registers[other][2]
                    if math.hypot(ox - x, oy - y) <= reach:
                        near.append(other)
        covers.append(near)

    # Lazy greedy: a candidate's count only falls as registers are reached
    reached = [False] * len(registers)
    heap = [(-len(near), candidate) for candidate, near in enumerate(covers)]
    heapq.heapify(heap)
    sites = []
    left = len(registers)
    while left > 0:
        stale, candidate = heapq.heappop(heap)
        count = sum(1 for other in covers[candidate] if not reached[other])
        if count != -stale:
            heapq.heappush(heap, (-count, candidate))
            continue
        sites.append(candidate)
        for other in covers[candidate]:
            if not reached[other]:
                reached[other] = True
                left -= 1
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("registers")
    parser.add_argument("sites")
    parser.add_argument("--reach", type=float, required=True, help="microns")
    args = parser.parse_args()

    registers = read_registers(args.registers)
    if not registers:
        sys.exit("spare_sites: no registers in %s" % args.registers)

    group = 0
    with open(args.sites, "w") as handle:
        for clock in sorted({register[3] for register in registers}):
            domain = [register for register in registers if register[3] == clock]
            for site in choose_sites(domain, args.reach):
                name, x, y, _ = domain[site]
                handle.write("%d %.3f %.3f %s %s\n" % (group, x, y, name, clock))
                group += 1


if __name__ == "__main__":
    main()
