#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py
# Spare cell groups of a placed or routed level
# ---------------------------------------------------------------------------
"""Check the spare cell groups of a level, or the spares that a metal-only
revision uses.

A spare is named spare_gNN_KIND. Registers are the flip-flops and latches
(DFF, SDF, DHL, DLL and ASYNC masters). Clock gates, macros and the spare
flip-flops themselves are not registers. A spare gate or flip-flop is used
when an input other than CLK is off its group's tie-low net or an output has
a load, and a tie cell is used when its output feeds anything but the inputs
of unused spares. Exits with 1 on any fault.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import macro_box, read_def, read_lefs, utilization  # noqa: E402

SPARE_NAME = re.compile(r"spare_g(\d{2,3})_(\w+)$")

# Master of each kind, without its threshold-voltage suffix
KINDS = {
    "inv0":  "INVx1",    "inv1":  "INVx1",
    "buf0":  "BUFx2",    "buf1":  "BUFx2",
    "nand0": "NAND2x1",  "nand1": "NAND2x1",
    "nor0":  "NOR2x1",   "nor1":  "NOR2x1",
    "aoi0":  "AOI21x1",  "oai0":  "OAI21x1",
    "ao0":   "AO22x1",   "dff0":  "DFFHQNx1",
    "tiehi": "TIEHIx1",  "tielo": "TIELOx1",
}
VT_SUFFIXES = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT"}
TIE_KINDS = ("tiehi", "tielo")

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_PORTS = ("clk", "apb_pclk")
SCAN_PINS = ("SI", "SE")


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.terms = {}
        self.net_of = {}
        self.roots = {}
        # Routed nets also hold wire points in parentheses, which name no
        # component and are dropped here.
        for net, terms in design["nets"].items():
            kept = [(inst, pin) for inst, pin in terms if inst == "PIN" or inst in self.components]
            self.terms[net] = kept
            for term in kept:
                self.net_of[term] = net

    def pins(self, inst):
        return self.masters[self.components[inst]["master"]]["pins"]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.pins(inst).get(pin, "")

    def driver(self, net):
        terms = self.terms.get(net, [])
        for inst, pin in terms:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return next(((inst, pin) for inst, pin in terms if inst == "PIN"), None)

    def others(self, net, term):
        return [other for other in self.terms.get(net, []) if other != term]

    def clock_root(self, net):
        """Port at the root of a clock net, through repeaters and clock
        gates, with the cells passed on the way."""
        if net not in self.roots:
            self.roots[net] = self.trace_clock(net)
        return self.roots[net]

    def trace_clock(self, net):
        path = []
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, path
            inst, pin = driver
            if inst == "PIN":
                return pin, path
            master = self.components[inst]["master"]
            path.append(inst)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((inst, "CLK"))
            elif CLOCK_REPEATER.match(master):
                inputs = [p for p, d in self.pins(inst).items() if d == "INPUT"]
                net = self.net_of.get((inst, inputs[0])) if len(inputs) == 1 else None
            else:
                return None, path
        return None, path


def centre(entry, master):
    left, bottom, right, top = macro_box(entry, master)
    return ((left + right) / 2, (bottom + top) / 2)


def split_master(master):
    for suffix, vt in VT_SUFFIXES.items():
        if master.endswith(suffix):
            return master[:-len(suffix)], vt
    return master, None


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

def find_spares(design):
    groups = defaultdict(dict)
    misnamed = []
    for name in design["components"]:
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in KINDS:
            groups[match.group(1)][match.group(2)] = name
        else:
            misnamed.append(name)
    return dict(groups), sorted(misnamed)


def describe_group(group, cells, design, masters, faults):
    components = design["components"]
    missing = [kind for kind in KINDS if kind not in cells]
    if missing:
        faults.append("g%s lacks %s" % (group, " ".join(missing)))
    types = Counter()
    vts = set()
    for kind, inst in sorted(cells.items()):
        base, vt = split_master(components[inst]["master"])
        if base != KINDS[kind] or vt is None:
            faults.append("%s is %s, not %s (RVT or LVT)" % (inst, components[inst]["master"], KINDS[kind]))
        types[base] += 1
        vts.add(vt or "other")
    points = [centre(components[inst], masters[components[inst]["master"]])
              for inst in cells.values() if components[inst]["place"] is not None]
    unplaced = len(cells) - len(points)
    if unplaced:
        faults.append("g%s has %d unplaced cells" % (group, unplaced))
    if not points:
        return None, "unplaced"
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spread = max(math.hypot(x - middle[0], y - middle[1]) for x, y in points)
    listing = ", ".join("%s%s" % (base, " x%d" % count if count > 1 else "") for base, count in types.items())
    text = "(%.2f, %.2f) um, %d cells within %.2f um: %s, %s%s" % (
        middle[0], middle[1], len(cells), spread, listing, "/".join(sorted(vts)),
        "; lacks " + " ".join(missing) if missing else "")
    return middle, text


def nearest_groups(design, masters, centres, spares):
    """Every register with its nearest group and the distance to it."""
    components = design["components"]
    found = []
    for name, entry in components.items():
        if name in spares or entry["place"] is None or not REGISTER.match(entry["master"]):
            continue
        x, y = centre(entry, masters[entry["master"]])
        group, distance = min(((g, math.hypot(x - c[0], y - c[1])) for g, c in centres.items()),
                              key=lambda item: item[1])
        found.append((distance, name, group))
    return found


# ---------------------------------------------------------------------------
# Use of each spare
# ---------------------------------------------------------------------------

def spare_use(netlist, groups, base):
    """{instance: [reasons]} of the used spares, with the reasons in words.
    In a base, a tie cell's loads on its own group's spares are reported
    at those spares alone."""
    tie_low = {group: netlist.net_of.get((cells["tielo"], "L")) for group, cells in groups.items()
               if "tielo" in cells}
    used = {}
    floating = []
    for group, cells in groups.items():
        for kind, inst in cells.items():
            if kind in TIE_KINDS:
                continue
            reasons = []
            for pin, direction in sorted(netlist.pins(inst).items()):
                net = netlist.net_of.get((inst, pin))
                if direction == "INPUT" and pin != "CLK":
                    if net is None:
                        floating.append((inst, "input %s unconnected" % pin))
                    elif net != tie_low.get(group):
                        reasons.append("input %s on %s" % (pin, net))
                elif direction == "OUTPUT" and net is not None:
                    loads = netlist.others(net, (inst, pin))
                    if loads:
                        reasons.append("output %s on %s loads %s" % (pin, net, terms_text(loads)))
            if reasons:
                used[inst] = reasons

    # A tie cell is used once its net feeds a used spare or any other cell
    for cells in groups.values():
        spare_inputs = {(inst, pin) for other in groups.values() for kind, inst in other.items()
                        if kind not in TIE_KINDS and (inst not in used or (base and other is cells))
                        for pin, direction in netlist.pins(inst).items() if direction == "INPUT"}
        for kind, pin in (("tiehi", "H"), ("tielo", "L")):
            inst = cells.get(kind)
            net = netlist.net_of.get((inst, pin)) if inst else None
            if net is None:
                continue
            loads = [term for term in netlist.others(net, (inst, pin)) if term not in spare_inputs]
            if loads:
                used[inst] = ["output %s on %s feeds %s" % (pin, net, terms_text(loads))]
    return used, floating


def terms_text(terms, count=3):
    text = ", ".join("%s/%s" % term for term in terms[:count])
    return text + (" and %d more" % (len(terms) - count) if len(terms) > count else "")


def check_tie_names(netlist, groups):
    notes = []
    for group, cells in sorted(groups.items()):
        for kind, pin, suffix in (("tielo", "L", "lo"), ("tiehi", "H", "hi")):
            net = netlist.net_of.get((cells[kind], pin)) if kind in cells else None
            expected = "spare_g%s_%s" % (group, suffix)
            if net != expected:
                notes.append("%s/%s on %s, named %s by convention" % (cells.get(kind), pin, net, expected))
    return notes


def check_flops(netlist, design, masters, groups, spares, faults):
    components = design["components"]
    registers = [(name, centre(entry, masters[entry["master"]])) for name, entry in components.items()
                 if name not in spares and entry["place"] is not None and REGISTER.match(entry["master"])]
    roots = Counter()
    on_chain = []
    for group, cells in sorted(groups.items()):
        inst = cells.get("dff0")
        if inst is None:
            continue
        entry = components[inst]
        pins = netlist.pins(inst)
        net = netlist.net_of.get((inst, "CLK"))
        root, path = netlist.clock_root(net) if net else (None, [])
        roots[root or "none"] += 1
        if root not in CLOCK_PORTS:
            faults.append("%s CLK %s" % (inst, "on %s, traced to no clock port" % net if net else "unconnected"))

        own = centre(entry, masters[entry["master"]]) if entry["place"] is not None else None
        leaf = ""
        driver = netlist.driver(net) if net else None
        if driver and driver[0] != "PIN" and own:
            other = centre(components[driver[0]], masters[components[driver[0]]["master"]])
            leaf = ", leaf driver %s %.1f um away" % (driver[0], math.hypot(own[0] - other[0], own[1] - other[1]))

        neighbour = ""
        if registers and own:
            name, _ = min(registers, key=lambda r: math.hypot(r[1][0] - own[0], r[1][1] - own[1]))
            other_root, _ = netlist.clock_root(netlist.net_of.get((name, "CLK")))
            neighbour = ", nearest register %s on %s" % (name, other_root)
            if root in CLOCK_PORTS and other_root in CLOCK_PORTS and other_root != root:
                neighbour += " (not the spare's clock)"
        if net:
            print("  %s CLK on %s, root %s through %d cells%s%s" % (inst, net, root, len(path), leaf, neighbour))
        else:
            print("  %s CLK unconnected%s" % (inst, neighbour))

        # A scan flop, a connected SI or SE, or an SI pin behind QN puts it on a chain
        reasons = []
        if any(pin in pins for pin in SCAN_PINS):
            reasons.append("scan master %s" % entry["master"])
        for pin in SCAN_PINS:
            if netlist.net_of.get((inst, pin)):
                reasons.append("%s on %s" % (pin, netlist.net_of[(inst, pin)]))
        for pin, direction in pins.items():
            net = netlist.net_of.get((inst, pin))
            if direction == "OUTPUT" and net:
                for other, other_pin in netlist.others(net, (inst, pin)):
                    if other_pin == "SI" or (other == "PIN" and other_pin.startswith("scan_")):
                        reasons.append("%s drives %s/%s" % (pin, other, other_pin))
        if reasons:
            on_chain.append("%s (%s)" % (inst, ", ".join(reasons)))
    return roots, on_chain


# ---------------------------------------------------------------------------
# Revision against its base
# ---------------------------------------------------------------------------

def compare_with_base(base, revision, faults):
    changed = []
    base_spares = {name: entry for name, entry in base["components"].items() if SPARE_NAME.match(name)}
    for name, entry in sorted(base_spares.items()):
        now = revision["components"].get(name)
        if now is None:
            changed.append("%s removed" % name)
        elif now["master"] != entry["master"]:
            changed.append("%s is %s, base %s" % (name, now["master"], entry["master"]))
        elif now["place"] != entry["place"] or now["orient"] != entry["orient"]:
            changed.append("%s at %s %s, base %s %s" % (name, now["place"], now["orient"],
                                                         entry["place"], entry["orient"]))
    added = sorted(name for name in revision["components"]
                   if SPARE_NAME.match(name) and name not in base_spares)
    changed += ["%s added" % name for name in added]
    faults += changed
    return len(base_spares), changed


def family(kind):
    return kind if kind in TIE_KINDS else kind.rstrip("0123456789")


def report_revision(netlist, groups, used):
    counts = {}
    for group, cells in sorted(groups.items()):
        for kind, inst in sorted(cells.items()):
            tally = counts.setdefault(family(kind), [0, 0])
            tally[0 if inst in used else 1] += 1
            if inst in used:
                nets = " ".join("%s=%s" % (pin, netlist.net_of.get((inst, pin)) or "-")
                                for pin in sorted(netlist.pins(inst))
                                if netlist.direction(inst, pin) in ("INPUT", "OUTPUT"))
                print("  used %-6s g%s %-18s %s" % (family(kind), group, inst, nets))
    print("  %-6s %5s %5s" % ("Kind", "Used", "Free"))
    for kind in sorted(counts):
        print("  %-6s %5d %5d" % (kind, counts[kind][0], counts[kind][1]))
    return counts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit-um", type=float, default=20.0,
                        help="largest distance from a register to its nearest group")
    parser.add_argument("--revision", action="store_true", help="the DEF is a metal-only revision of --base")
    parser.add_argument("--base")
    parser.add_argument("--name", default="spares")
    args = parser.parse_args()
    if args.revision != bool(args.base):
        parser.error("--revision and --base go together")

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({entry["master"] for entry in design["components"].values()
                      if entry["master"] not in masters})
    if unknown or not design["components"]:
        print("check %s FAIL no LEF for %s" % (args.name, ", ".join(unknown[:5]) or "an empty design"))
        return 1

    netlist = Netlist(design, masters)
    groups, misnamed = find_spares(design)
    spares = {inst for cells in groups.values() for inst in cells.values()}
    faults = ["%s breaks the spare naming" % name for name in misnamed]
    if not groups:
        faults.append("no spare groups")

    # Groups and their cells
    print("%d spare groups, %d spares in %s" % (len(groups), len(spares), args.def_file))
    centres = {}
    for group, cells in sorted(groups.items()):
        middle, text = describe_group(group, cells, design, masters, faults)
        print("  g%s %s" % (group, text))
        if middle:
            centres[group] = middle

    # Share of the level's cells, fill and decap left out as in its utilization
    if design["rows"] and spares:
        areas = utilization(design, masters)
        sizes = [masters[design["components"][inst]["master"]]["size"] for inst in spares]
        area = sum(width * height for width, height in sizes)
        cells = sum(1 for entry in design["components"].values()
                    if not masters[entry["master"]]["class"].startswith(("CORE SPACER", "BLOCK")))
        print("spares %d of %d cells (%.2f%%), %.1f um2 of %.1f um2 (%.2f%%)" % (
            len(spares), cells, 100.0 * len(spares) / cells, area, areas["cells"], 100 * area / areas["cells"]))

    # Registers and their nearest groups
    farthest = "no registers"
    if centres:
        distances = nearest_groups(design, masters, centres, spares)
        if distances:
            distance, register, group = max(distances)
            beyond = [d for d in distances if d[0] > args.limit_um]
            farthest = "farthest register %.1f um from g%s (%s) against %.0f um" % (
                distance, group, register, args.limit_um)
            print("%d registers, %s, %d beyond" % (len(distances), farthest, len(beyond)))
            for far in sorted(beyond, reverse=True)[:5]:
                print("  %s %.1f um from g%s" % (far[1], far[0], far[2]))
            if beyond:
                faults.append("%d registers beyond %.0f um" % (len(beyond), args.limit_um))
            clocked = Counter(str(netlist.clock_root(netlist.net_of.get((name, "CLK")))[0])
                              for _, name, _ in distances)
            print("registers by clock root: %s" % ", ".join("%s %d" % item for item in clocked.most_common()))

    # Ties and loads
    used, floating = spare_use(netlist, groups, not args.revision)
    for note in check_tie_names(netlist, groups):
        print("  note: %s" % note)

    # Spare flip-flops
    print("spare flip-flops")
    roots, on_chain = check_flops(netlist, design, masters, groups, spares, faults)
    for entry in on_chain:
        print("  on a scan chain: %s" % entry)
    faults += ["%s on a scan chain" % entry.split()[0] for entry in on_chain]
    clocks = ", ".join("%d on %s" % (count, root) for root, count in sorted(roots.items()))

    if args.revision:
        base = read_def(args.base)
        total, changed = compare_with_base(base, design, faults)
        for entry in changed:
            print("  changed: %s" % entry)
        for inst, reason in floating:
            print("  not tied: %s %s" % (inst, reason))
        faults += ["%s %s" % entry for entry in floating]
        print("%d of %d spares used" % (len(used), len(spares)))
        counts = report_revision(netlist, groups, used)
        kinds = ", ".join("%s %d of %d" % (kind, counts[kind][0], sum(counts[kind]))
                          for kind in sorted(counts) if counts[kind][0])
        summary = "%d of %d spares used (%s), %d of the base's %d moved, resized, added or removed, %s, " \
                  "spare flip-flops %s" % (len(used), len(spares), kinds or "none", len(changed), total,
                                           farthest, clocks or "none")
    else:
        untied = [(inst, r) for inst, reasons in sorted(used.items()) for r in reasons if r.startswith("input")]
        untied += floating
        loaded = [(inst, r) for inst, reasons in sorted(used.items()) for r in reasons if r.startswith("output")]
        for inst, reason in untied:
            print("  not tied: %s %s" % (inst, reason))
        for inst, reason in loaded:
            print("  loaded: %s %s" % (inst, reason))
        faults += ["%s %s" % entry for entry in untied + loaded]
        summary = "%d groups, %s, %d untied inputs, %d loaded outputs, spare flip-flops %s, %d on a scan chain" % (
            len(groups), farthest, len(untied), len(loaded), clocks or "none", len(on_chain))

    verdict = "FAIL" if faults else "PASS"
    print("check %s %s %s%s" % (args.name, verdict, summary,
                                "; %d faults, first: %s" % (len(faults), "; ".join(faults[:3])) if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
