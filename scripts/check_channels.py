#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_channels.py
# Channel widths, lane places and pin edges of the top
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

LANE_MASTER = "fpu_lane"

# Widest channel and widest gap between lane columns
MAX_CHANNEL_UM = 12.0
MAX_GAP_UM = 8.0

# Edge of each interface, by port name prefix
PIN_EDGES = [
    ("clk", "west"),
    ("rst_n", "west"),
    ("iss_", "west"),
    ("ld_", "west"),
    ("st_", "east"),
    ("cmp_", "east"),
    ("apb_", "north"),
    ("scan_", "south"),
]

# DEF orientation of each row: the north row is mirrored about the x axis
ROW_ORIENT = {"north": "FS", "south": "N"}

# Name and DEF of the own checks' result line
RESULT = {"name": None, "def": None, "store_half": "north"}


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f"error: {path} defines no {macro}")
    return float(match.group(1)), float(match.group(2))


def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*(?=-|\Z)", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            components.append((name.replace("\\", ""), master, int(place.group(2)) / units,
                               int(place.group(3)) / units, place.group(4)))
        else:
            components.append((name.replace("\\", ""), master, None, None, None))

    pins = []
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s*SPECIAL", statement) or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not layer or not place:
            pins.append((name, None, None, None))
            continue
        x, y = int(place.group(2)), int(place.group(3))
        xs, ys = orient_rect([int(v) for v in layer.groups()[1:]], place.group(4))
        pins.append((name, layer.group(1), (x + (xs[0] + xs[1]) / 2) / units, (y + (ys[0] + ys[1]) / 2) / units))
    return die, components, pins


def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    a, b = turn(x1, y1), turn(x2, y2)
    return sorted((a[0], b[0])), sorted((a[1], b[1]))


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the top's channels, lanes and pins in a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF that holds the lane abstract")
    parser.add_argument("--name", help="check name of a result line for the own checks")
    parser.add_argument("--store-half", choices=["north", "south"], default="north",
                        help="half of the east edge that holds the store pins (south after the revision)")
    args = parser.parse_args()
    RESULT["store_half"] = args.store_half
    RESULT["name"] = args.name
    RESULT["def"] = args.def_file

    lane_width, lane_height = lef_size(args.lef, LANE_MASTER)
    die, components, pins = read_def(args.def_file)
    die_llx, die_lly, die_urx, die_ury = die
    failures = []

    # Lanes and their rows
    # --------------------

    lanes = [c for c in components if c[1] == LANE_MASTER]
    if not lanes or len(lanes) % 2:
        sys.exit(f"error: {len(lanes)} lanes in {args.def_file}")
    for name, _, x, _, _ in lanes:
        if x is None:
            failures.append(f"lane {name} is not placed")
    if failures:
        report(failures)

    row_ys = sorted({round(c[3], 3) for c in lanes})
    if len(row_ys) != 2:
        failures.append(f"lanes stand in {len(row_ys)} rows, not 2: {row_ys}")
        report(failures)
    rows = {"south": row_ys[0], "north": row_ys[1]}

    columns = defaultdict(dict)
    for name, _, x, y, orient in lanes:
        pair = re.search(r"gen_pair\D*(\d+)", name)
        role = "primary" if "u_primary" in name else "secondary" if "u_secondary" in name else None
        if not pair or not role:
            failures.append(f"lane {name} has no partner pair or role in its name")
            continue
        row = "north" if role == "primary" else "south"
        if round(y, 3) != rows[row]:
            failures.append(f"lane {name} is in the {'north' if round(y, 3) == rows['north'] else 'south'}"
                            f" row, planned {row}")
        if orient != ROW_ORIENT[row]:
            failures.append(f"lane {name} is {orient}, planned {ROW_ORIENT[row]}")
        columns[int(pair.group(1))][role] = (name, x)

    pair_order = sorted(columns)
    xs = []
    for pair in pair_order:
        roles = columns[pair]
        if set(roles) != {"primary", "secondary"}:
            failures.append(f"partner pair {pair} lacks a lane: {sorted(roles)}")
            continue
        if abs(roles["primary"][1] - roles["secondary"][1]) > 1e-3:
            failures.append(f"partner pair {pair} is split over two columns")
        xs.append(roles["primary"][1])
    if xs != sorted(xs):
        failures.append("columns are not in partner pair order from west to east")

    # Channel widths
    # --------------

    channels = []
    for row, y in rows.items():
        row_x = sorted(c[2] for c in lanes if round(c[3], 3) == y)
        channels.append((f"west ({row} row)", row_x[0] - die_llx, MAX_CHANNEL_UM))
        channels.append((f"east ({row} row)", die_urx - (row_x[-1] + lane_width), MAX_CHANNEL_UM))
        for index, (west, east) in enumerate(zip(row_x, row_x[1:])):
            channels.append((f"gap {index}-{index + 1} ({row} row)", east - (west + lane_width), MAX_GAP_UM))
    channels.append(("south", rows["south"] - die_lly, MAX_CHANNEL_UM))
    channels.append(("centre", rows["north"] - (rows["south"] + lane_height), MAX_CHANNEL_UM))
    channels.append(("north", die_ury - (rows["north"] + lane_height), MAX_CHANNEL_UM))

    print(f"die {die_urx - die_llx:.3f} x {die_ury - die_lly:.3f} um, "
          f"{len(lanes)} lanes of {lane_width:.3f} x {lane_height:.3f} um")
    print(f"{'channel':<24}{'width um':>10}{'limit um':>10}")
    for name, width, limit in channels:
        flag = "" if width <= limit + 5e-4 else "  over"
        print(f"{name:<24}{width:>10.3f}{limit:>10.1f}{flag}")
        if flag:
            failures.append(f"{name} channel is {width:.3f} um, over {limit} um")
        if width < 0:
            failures.append(f"{name} channel is negative: lanes overlap or leave the die")

    # Cells between lane columns
    # --------------------------

    gaps = []
    for row, y in rows.items():
        row_x = sorted(c[2] for c in lanes if round(c[3], 3) == y)
        gaps += [(west + lane_width, y, east, y + lane_height) for west, east in zip(row_x, row_x[1:])]
    in_gaps = [name for name, master, x, y, _ in components
               if master != LANE_MASTER and x is not None
               and any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in gaps)]
    print(f"cells between lane columns: {len(in_gaps)}")
    if in_gaps:
        failures.append(f"{len(in_gaps)} cells stand between lane columns, such as {in_gaps[0]}")

    # Pin edges
    # ---------

    middle_y = (die_lly + die_ury) / 2
    tolerance = 0.5
    layers = defaultdict(lambda: defaultdict(int))
    store = []
    for name, layer, x, y in pins:
        if layer is None:
            failures.append(f"pin {name} is not placed")
            continue
        edge = ("west" if x - die_llx < tolerance else "east" if die_urx - x < tolerance else
                "south" if y - die_lly < tolerance else "north" if die_ury - y < tolerance else "inside")
        layers[edge][layer] += 1
        planned = next((e for prefix, e in PIN_EDGES if name == prefix or
                        (prefix.endswith("_") and name.startswith(prefix))), None)
        if planned is None:
            failures.append(f"pin {name} belongs to no planned interface")
        elif edge != planned:
            failures.append(f"pin {name} is on the {edge} edge, planned {planned}")
        elif name.startswith("st_") and (y < middle_y) != (RESULT["store_half"] == "south"):
            failures.append(f"store pin {name} is not in the {RESULT['store_half']} half of the east edge")
        elif name.startswith("cmp_") and y > rows["south"]:
            failures.append(f"completion pin {name} is above the south channel")
        if name.startswith("st_data["):
            store.append((int(name[8:-1]), y))

    store.sort()
    if any(b[1] >= a[1] for a, b in zip(store, store[1:])):
        failures.append("st_data pins do not run in bit order from north to south")

    print(f"{'edge':<8}pins by layer")
    for edge in ("west", "east", "north", "south", "inside"):
        if edge in layers:
            print(f"{edge:<8}" + ", ".join(f"{layer} {count}" for layer, count in sorted(layers[edge].items())))

    report(failures)


def report(failures):
    for failure in failures:
        print(f"FAIL: {failure}")
    print("channels, lanes and pins: " + ("FAIL" if failures else "PASS"))
    if RESULT["name"]:
        print(f"check {RESULT['name']} {'FAIL' if failures else 'PASS'} channels, lanes and pin edges"
              f" of {RESULT['def']}" + (f": {failures[0]}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
