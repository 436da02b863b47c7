#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan checks of the placed lane
# ---------------------------------------------------------------------------
"""Check the placed lane's DEF against the floorplan and scan targets.

Exits with 1 when any check fails. Utilization above the target is a
warning only, since the flow repairs and grows the netlist after placement.
"""

import argparse
import re
import sys
from collections import defaultdict

# Pin side of each port name, by the start of the name
PIN_SIDES = [
    ("xop_", "north"), ("ctl_", "north"), ("clk", "north"), ("rst", "north"),
    ("ld_", "south"), ("st_", "south"), ("flg_", "south"), ("scan_", "south"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

UTILIZATION_TARGET = 0.50
MACRO_MASTER = "fakeregfile_64x64"


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_config(path):
    """Plain 'export NAME = VALUE' settings of a flow configuration."""
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each LEF macro, in microns."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      text).groups()]
    design["die"] = [v / units for v in die]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * max(step_x, 1) / units))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        entry = {"master": words[2], "place": None, "orient": None, "halo": None}
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            entry["place"] = (int(match.group(1)) / units, int(match.group(2)) / units)
            entry["orient"] = match.group(3)
        match = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        if match:
            entry["halo"] = [int(v) / units for v in match.groups()]
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        entry = {"net": None, "layers": set(), "place": None, "special": "+ SPECIAL" in statement}
        match = re.search(r"\+ NET (\S+)", statement)
        if match:
            entry["net"] = unescape(match.group(1))
        entry["layers"] = set(re.findall(r"\+ LAYER (\S+)", statement))
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            entry["place"] = (int(match.group(1)) / units, int(match.group(2)) / units)
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    design["nets"] = nets

    layers = set()
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s\b(.*?)^END %s" % (section, section), text, re.S | re.M)
        if match:
            layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", match.group(1)))
    design["wire_layers"] = layers
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-12s %-6s %s" % (name, "PASS" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1

    def warning(self, name, detail):
        print("%-12s %-6s %s" % (name, "WARN", detail))


def macro_box(entry, master):
    width, height = master["size"]
    x, y = entry["place"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def utilization(design, masters):
    """Areas in um2 of the standard cells, the taps among them, the macros
    and the core. Taps count as cells, and fill and decap cells (CORE
    SPACER) do not."""
    core = core_box(design)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0,
             "core": (core[2] - core[0]) * (core[3] - core[1])}
    for entry in design["components"].values():
        master = masters.get(entry["master"])
        if master is None:
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            areas["macros"] += width * height
        elif not master["class"].startswith("CORE SPACER"):
            areas["cells"] += width * height
            if master["class"].startswith("CORE WELLTAP"):
                areas["taps"] += width * height
    return areas


def check_utilization(design, masters, report):
    areas = utilization(design, masters)
    cell_area, macro_area, core_area = areas["cells"], areas["macros"], areas["core"]
    utilization_share = cell_area / (core_area - macro_area)
    detail = "cells %.1f um2 over %.1f um2 free of macros: %.1f%% (all over core %.1f%%)" % (
        cell_area, core_area - macro_area, 100 * utilization_share,
        100 * (cell_area + macro_area) / core_area)
    if utilization_share > UTILIZATION_TARGET:
        report.warning("utilization", detail + ", over the %.0f%% target" % (100 * UTILIZATION_TARGET))
    else:
        report.result("utilization", True, detail)


def core_box(design):
    """Extent of the rows, which the macros and their halos cut into pieces."""
    rows = design["rows"]
    starts = sorted({y for _, y, _ in rows})
    height = min(b - a for a, b in zip(starts, starts[1:]))
    return (min(x for x, _, _ in rows), starts[0],
            max(x + width for x, _, width in rows), starts[-1] + height)


def check_macros(design, masters, settings, report):
    macros = {name: entry for name, entry in design["components"].items()
              if entry["master"] == MACRO_MASTER}
    if len(macros) != 4:
        report.result("macros", False, "%d macros of %s, expected 4" % (len(macros), MACRO_MASTER))
        return
    die = design["die"]
    margin = float(settings["LANE_CORE_MARGIN"])
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    channel = float(settings["LANE_MACRO_NORTH_CHANNEL"])
    core_west, core_east, core_north = die[0] + margin, die[2] - margin, die[3] - margin
    # Against an edge means within one site; near the north edge means no
    # further down than the channel, the halo and one 2.16 um placement step.
    tolerance = 0.054
    north_reach = channel + halo + 2.16

    boxes = {name: macro_box(entry, masters[MACRO_MASTER]) for name, entry in macros.items()}
    west = sorted(name for name, box in boxes.items() if box[0] - core_west <= tolerance)
    east = sorted(name for name, box in boxes.items() if core_east - box[2] <= tolerance)
    report.result("macro-edges", len(west) == 2 and len(east) == 2,
                  "west stack %s, east stack %s" % (west, east))

    for name in west:
        report.result("macro-orient", macros[name]["orient"] in ("FN", "MY"),
                      "%s %s, expected MY (FN) facing east" % (name, macros[name]["orient"]))
    for name in east:
        report.result("macro-orient", macros[name]["orient"] in ("N", "R0"),
                      "%s %s, expected R0 (N) facing west" % (name, macros[name]["orient"]))

    for stack in (west, east):
        if stack:
            top = max(boxes[name][3] for name in stack)
            report.result("macro-north", core_north - top <= north_reach,
                          "stack %s top %.2f um below the core's north edge (at most %.2f)"
                          % (stack, core_north - top, north_reach))

    # Keep-outs: every macro carries its halo, and no standard cell lies in it
    intruders = []
    for name, entry in macros.items():
        if not entry["halo"] or min(entry["halo"]) < halo - 1e-6:
            report.result("keep-out", False, "%s has halo %s, expected %.2f um" % (name, entry["halo"], halo))
            continue
        left, bottom, right, top = boxes[name]
        zone = (left - halo, bottom - halo, right + halo, top + halo)
        for other, cell in design["components"].items():
            master = masters.get(cell["master"])
            if other == name or cell["place"] is None or master is None:
                continue
            if master["class"].startswith("BLOCK"):
                continue
            x, y = cell["place"]
            width, height = master["size"]
            if x < zone[2] - 1e-6 and x + width > zone[0] + 1e-6 and y < zone[3] - 1e-6 \
                    and y + height > zone[1] + 1e-6:
                intruders.append(other)
    report.result("keep-out", not intruders,
                  "halo %.2f um on every macro, %d cells inside halos%s"
                  % (halo, len(intruders), (": " + ", ".join(intruders[:5])) if intruders else ""))


def check_pins(design, settings, report):
    die = design["die"]
    misplaced = []
    unknown = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next((s for prefix, s in PIN_SIDES if name.startswith(prefix)), None)
        if side is None:
            unknown.append(name)
            continue
        if pin["place"] is None:
            misplaced.append("%s unplaced" % name)
            continue
        x, y = pin["place"]
        edge = {"north": abs(y - die[3]), "south": abs(y - die[1]),
                "west": abs(x - die[0]), "east": abs(x - die[2])}
        nearest = min(edge, key=edge.get)
        if nearest != side:
            misplaced.append("%s on the %s edge, expected %s" % (name, nearest, side))
    report.result("pin-sides", not misplaced and not unknown,
                  "%d signal pins; %s" % (len([p for p in design["pins"].values() if not p["special"]]),
                                          "; ".join((misplaced + ["no side for " + n for n in unknown])[:6])
                                          or "each prefix on its edge"))

    clock = design["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    if clock and clock["place"]:
        offset = abs(clock["place"][0] - middle)
        report.result("clock-pin", offset <= 1.0 and abs(clock["place"][1] - die[3]) < 1.0,
                      "clk %.2f um from the middle of the north edge" % offset)
    else:
        report.result("clock-pin", False, "clk not placed")


def check_layers(design, settings, report):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.result("route-layer", top == "M6", "MAX_ROUTING_LAYER = %s, expected M6" % (top or "unset"))
    limit = LAYER_ORDER.index("M6")
    used = set(design["wire_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    report.result("pin-layers", not above,
                  "pins and wires on %s%s" % (" ".join(sorted(used)),
                                              ", above M6: " + " ".join(above) if above else ""))


def check_scan(design, masters, report):
    components = design["components"]
    sinks = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            sinks[net].append((inst, pin))

    def is_flop(inst):
        master = components[inst]["master"]
        return bool(re.match(r"(SDF|DFF)", master))

    def is_repeater(inst):
        return bool(re.match(r"(BUF|INV|HB)", components[inst]["master"]))

    def output_pin(inst):
        pins = masters[components[inst]["master"]]["pins"]
        return next(p for p, d in pins.items() if d == "OUTPUT")

    def next_stops(net):
        """SI pins and scan_out ports reached from a net through repeaters."""
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif inst in components and is_flop(inst) and pin == "SI":
                    stops.append((inst, pin))
                elif inst in components and is_repeater(inst) \
                        and masters[components[inst]["master"]]["pins"].get(pin) == "INPUT":
                    out = net_of.get((inst, output_pin(inst)))
                    if out:
                        todo.append(out)
        return stops

    inputs = sorted((p for p in design["pins"] if re.match(r"scan_in\[\d+\]$", p)),
                    key=lambda p: int(re.search(r"\d+", p).group()))
    flops = {inst for inst in components if is_flop(inst)}
    scan_flops = {inst for inst in flops if components[inst]["master"].startswith("SDFH")}
    on_chain = set()
    lengths = []
    problems = []
    for port in inputs:
        index = re.search(r"\d+", port).group()
        net = design["pins"][port]["net"]
        length = 0
        while True:
            stops = next_stops(net) if net else []
            if len(stops) != 1:
                problems.append("chain %s breaks after %d flops (%d next stops)" % (index, length, len(stops)))
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != "scan_out[%s]" % index:
                    problems.append("chain %s ends on %s" % (index, pin))
                break
            if inst in on_chain:
                problems.append("chain %s loops at %s" % (index, inst))
                break
            on_chain.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)

    report.result("scan-chains", len(inputs) == 2 and not problems,
                  "%d chains of %s flops%s" % (len(inputs), "/".join(str(n) for n in lengths),
                                               ("; " + "; ".join(problems[:4])) if problems else ""))
    # Every scan enable comes from scan_en, through repeaters at most
    def source_port(net):
        for _ in range(64):
            drivers = [(inst, pin) for inst, pin in sinks[net]
                       if inst == "PIN" or (inst in components and
                                            masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT")]
            if not drivers:
                return None
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin
            if not is_repeater(inst):
                return None
            master_pins = masters[components[inst]["master"]]["pins"]
            net = net_of.get((inst, next(p for p, d in master_pins.items() if d == "INPUT")))
        return None

    stray = sorted(f for f in scan_flops if source_port(net_of.get((f, "SE"))) != "scan_en")
    report.result("scan-enable", not stray,
                  "%d of %d scan flops take SE from scan_en%s"
                  % (len(scan_flops) - len(stray), len(scan_flops),
                     ("; not " + ", ".join(stray[:5])) if stray else ""))

    # Flops with an asynchronous control have no scan twin and stay off the
    # chains; every other flop must be on one.
    missing = sorted(f for f in flops - on_chain
                     if not re.match(r"DFFASR", components[f]["master"]))
    report.result("scan-cover", not missing and scan_flops <= on_chain,
                  "%d of %d flops on a chain%s" % (len(on_chain), len(flops),
                                                   ("; missing " + ", ".join(missing[:5])) if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)

    report = Report()
    check_utilization(design, masters, report)
    check_macros(design, masters, settings, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_scan(design, masters, report)

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
