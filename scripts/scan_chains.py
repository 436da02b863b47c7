#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions traced through netlists
# ---------------------------------------------------------------------------
"""Trace every scan chain of a structural netlist from scan_in to scan_out.

A chain steps from a net to the SI pin of a flop and on from the flop's
output, through buffers and inverters, and through the chains of any module
instance on the way. The flop's QN output and every inverter turn the data
over. Writes the length and inversion parity of each chain as plusargs for
the shift testbench, and exits with 1 when a chain breaks, ends on another
port than its own, or a scan flop is on no chain.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from netlist_modules import netlist_modules  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[{},]")
REPEATER = re.compile(r"(BUF|HB\d|(CK)?INV)")
INVERTER = re.compile(r"(CK)?INV")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: direction
        self.ranges = {}         # name: (msb, lsb) of ports and wires
        self.instances = {}      # name: (master, {pin: connection text})
        self.aliases = {}        # net bit: the bit assigned to it

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


def expression_bits(module, text):
    """Net bits of a connection, most significant first."""
    tokens = TOKEN.findall(text)
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            bits.extend(["CONSTANT"] * width)
            continue
        if token.isdigit():
            raise NetlistError("bare number %s in %s" % (token, module.name))
        name = token.rstrip()
        select = tokens[position] if position < len(tokens) and tokens[position].startswith("[") else None
        if select:
            position += 1
            numbers = [int(v) for v in re.findall(r"\d+", select)]
            if len(numbers) == 1:
                bits.append("%s[%d]" % (name, numbers[0]))
            else:
                msb, lsb = numbers
                step = -1 if msb >= lsb else 1
                bits.extend("%s[%d]" % (name, i) for i in range(msb, lsb + step, step))
        else:
            bits.extend(module.bits(name))
    return bits


def read_netlists(paths):
    modules = {}
    for name, body in netlist_modules(paths):
        module = Module(name)
        # Skip the port list up to its closing parenthesis
        body = body[body.index(";") + 1:] if ";" in body else body
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:wire\b)?\s*"
                                   r"(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, width, names = declaration.groups()
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
                    if width:
                        module.ranges[name] = tuple(int(v) for v in re.findall(r"-?\d+", width))
                    if kind in ("input", "output", "inout"):
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                left = expression_bits(module, assign.group(1))
                right = expression_bits(module, assign.group(2))
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits to %d in %s" % (len(right), len(left), module.name))
                for a, b in zip(left, right):
                    module.aliases[a] = b
                continue
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                                statement, re.S)
            if not instance:
                raise NetlistError("unparsed statement in %s: %s" % (module.name, statement[:80]))
            master, name, pins = instance.groups()
            connections = {}
            for pin, expression in re.findall(r"\.\s*(\w+)\s*\(\s*((?:[^()])*?)\s*\)", pins):
                connections[pin] = expression
            module.instances[name] = (master, connections)
        # A black-box stub never replaces the module's netlist
        if module.name not in modules or len(module.instances) >= len(modules[module.name].instances):
            modules[module.name] = module
    return modules


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Graph:
    """Pins on each net bit of one module, with their directions."""

    def __init__(self, module, modules, masters):
        self.module = module
        self.loads = defaultdict(list)    # net bit: [(instance, pin bit)]
        self.driven = {}                  # (instance, pin bit): net bit
        self.masters = {}

        def root(bit):
            seen = 0
            while bit in module.aliases and seen < 64:
                bit = module.aliases[bit]
                seen += 1
            return bit
        self.root = root

        # Chain ends, by the net that reaches each scan_out bit
        self.scan_ends = {}
        if module.ports.get("scan_out") == "output":
            for bit in module.bits("scan_out"):
                self.scan_ends[root(bit)] = bit

        for name, (master, connections) in module.instances.items():
            self.masters[name] = master
            if master in modules:
                child = modules[master]
                for pin, expression in connections.items():
                    if not expression:
                        continue
                    pin_bits = child.bits(pin)
                    net_bits = expression_bits(module, expression)
                    if len(pin_bits) != len(net_bits):
                        raise NetlistError("%s.%s has %d bits, connected to %d"
                                           % (name, pin, len(pin_bits), len(net_bits)))
                    direction = child.ports.get(pin)
                    for pin_bit, net_bit in zip(pin_bits, net_bits):
                        self.connect(name, pin_bit, root(net_bit), direction)
            elif master in masters:
                pins = masters[master]["pins"]
                for pin, expression in connections.items():
                    if not expression:
                        continue
                    net_bits = expression_bits(module, expression)
                    direction = {"INPUT": "input", "OUTPUT": "output"}.get(pins.get(pin), "inout")
                    self.connect(name, pin, root(net_bits[0]), direction)
            else:
                raise NetlistError("no LEF or module for %s (%s)" % (master, name))

    def connect(self, instance, pin, net, direction):
        if direction == "input":
            self.loads[net].append((instance, pin))
        elif direction == "output":
            self.driven[(instance, pin)] = net


class Tracer:
    def __init__(self, modules, masters):
        self.modules = modules
        self.masters = masters
        self.graphs = {}
        self.through = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.masters)
        return self.graphs[name]

    def is_scan_flop(self, master):
        return master in self.masters and "SI" in self.masters[master]["pins"]

    def output_pin(self, master):
        pins = self.masters[master]["pins"]
        return next(p for p, d in pins.items() if d == "OUTPUT")

    def stops(self, graph, net):
        """Scan steps reached from a net: (kind, instance or port, inversion)."""
        found = []
        seen = set()
        todo = [(net, 0)]
        while todo:
            current, inversion = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in graph.scan_ends:
                found.append(("port", graph.scan_ends[current], inversion))
            for instance, pin in graph.loads.get(current, []):
                master = graph.masters[instance]
                if master in self.modules:
                    exit_ = self.chain_through(master, pin)
                    if exit_:
                        found.append(("instance", (instance, pin, exit_), inversion))
                elif self.is_scan_flop(master):
                    if pin == "SI":
                        found.append(("flop", instance, inversion))
                elif REPEATER.match(master):
                    out = graph.driven.get((instance, self.output_pin(master)))
                    if out:
                        todo.append((out, inversion ^ bool(INVERTER.match(master))))
        return found

    def chain_through(self, name, port_bit):
        """(length, inversion, output port bit) of the chain from an input
        port bit of a module, or None where no chain starts there."""
        key = (name, port_bit)
        if key not in self.through:
            self.through[key] = None
            graph = self.graph(name)
            chain = self.walk(graph, port_bit)
            if chain["length"] or chain["end"]:
                if chain["problem"]:
                    raise NetlistError("in %s from %s: %s" % (name, port_bit, chain["problem"]))
                self.through[key] = (chain["length"], chain["inversion"], chain["end"])
        return self.through[key]

    def walk(self, graph, start):
        chain = {"length": 0, "inversion": 0, "end": None, "problem": None}
        net = graph.root(start)
        on_chain = set()
        while True:
            stops = self.stops(graph, net)
            if len(stops) != 1:
                if stops or chain["length"]:
                    chain["problem"] = "breaks after %d flops at %s (%d next stops)" % (
                        chain["length"], net, len(stops))
                return chain
            kind, where, inversion = stops[0]
            chain["inversion"] ^= inversion
            if kind == "port":
                chain["end"] = where
                return chain
            if kind == "flop":
                if where in on_chain:
                    chain["problem"] = "loops at %s" % where
                    return chain
                on_chain.add(where)
                master = graph.masters[where]
                out = self.output_pin(master)
                chain["length"] += 1
                if out == "QN":
                    chain["inversion"] ^= 1
                net = graph.driven.get((where, out))
            else:
                instance, entry, (length, inner, port) = where
                if (instance, entry) in on_chain:
                    chain["problem"] = "enters %s at %s twice" % (instance, entry)
                    return chain
                on_chain.add((instance, entry))
                chain["length"] += length
                chain["inversion"] ^= inner
                net = graph.driven.get((instance, port))
            if net is None:
                chain["problem"] = "stops at an unconnected output after %d flops" % chain["length"]
                return chain

    def scan_flops(self, name, depth=0):
        count = 0
        for master, _ in self.modules[name].instances.values():
            if master in self.modules and depth < 32:
                count += self.scan_flops(master, depth + 1)
            elif self.is_scan_flop(master):
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plusargs", help="file for the testbench's expected chains")
    parser.add_argument("--chains", type=int, help="number of chains the top must have")
    parser.add_argument("--name", default="scan-trace")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        print("check %s FAIL no module %s" % (args.name, args.top))
        return 1
    tracer = Tracer(modules, masters)
    top = modules[args.top]
    inputs = sorted((bit for bit in top.bits("scan_in")), key=lambda b: int(re.search(r"\d+", b).group()))
    if "scan_in" not in top.ports:
        inputs = []

    problems = []
    lengths = []
    plusargs = ["+chains=%d" % len(inputs)]
    graph = tracer.graph(args.top)
    for index, port in enumerate(inputs):
        try:
            chain = tracer.walk(graph, port)
        except NetlistError as error:
            chain = {"length": 0, "inversion": 0, "end": None, "problem": str(error)}
        number = re.search(r"\d+", port).group()
        if chain["problem"]:
            problems.append("chain %s %s" % (number, chain["problem"]))
        elif chain["end"] is None:
            problems.append("chain %s reaches no scan flop and no scan_out" % number)
        elif chain["end"] != "scan_out[%s]" % number:
            problems.append("chain %s ends on %s" % (number, chain["end"]))
        lengths.append(chain["length"])
        print("  chain %s: %d flops, inversion parity %d, ends on %s"
              % (number, chain["length"], chain["inversion"], chain["end"]))
        plusargs += ["+length%d=%d" % (index, chain["length"]), "+invert%d=%d" % (index, chain["inversion"])]

    total = tracer.scan_flops(args.top)
    if args.chains is not None and len(inputs) != args.chains:
        problems.append("%d chains, expected %d" % (len(inputs), args.chains))
    if not inputs:
        problems.append("no scan_in port")
    if sum(lengths) != total:
        problems.append("%d of %d scan flops on the chains" % (sum(lengths), total))
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    print("check %s %s %d chains of %s flops, %d scan flops in all%s"
          % (args.name, "FAIL" if problems else "PASS", len(inputs), "/".join(str(n) for n in lengths),
             total, (", " + ", ".join(problems[:4])) if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        name = sys.argv[sys.argv.index("--name") + 1] if "--name" in sys.argv[:-1] else "scan-trace"
        print("check %s FAIL %s" % (name, error))
        sys.exit(1)
