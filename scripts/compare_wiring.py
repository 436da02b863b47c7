#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_wiring.py
# Nets and layers whose wiring differs between two DEFs
# ---------------------------------------------------------------------------

"""Compares the wiring of every regular and special net, and the metal fill,
of two DEF files. Prints the nets whose wires, vias or patches differ, the
layers on which a shape differs, and their count.
Exits 1 if any wiring or fill differs outside the nets given with --except,
or if any shape on a layer given with --hold differs, in whatever net.

Wires are compared as shapes, so a net written in another order or with
other line breaks is equal. A via counts on its cut layer. Give the
technology LEF with --lef: without it, vias that the DEF does not define are
named as they are, and wire that goes on after such a via gets a made-up
layer name."""

import argparse
import collections
import re
import sys

WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name),
                      text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    """Splits a section into (name, tokens), one statement to a net."""
    result = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        result[tokens[1]] = tokens[2:]
    return result


def read_lef(paths, via_layers, cut_layers):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            via_layers[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+CUT\s*;", match.group(2), re.M):
                cut_layers.add(match.group(1))


def read_def_vias(text, via_layers, cut_layers):
    for name, tokens in statements(section(text, "VIAS")).items():
        found = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found += tokens[index + 1:index + 4]
                cut_layers.add(tokens[index + 2])
            elif token in ("RECT", "POLYGON"):
                found.append(tokens[index + 1])
        via_layers[name] = list(dict.fromkeys(found))


# ---------------------------------------------------------------------------
# Shapes of one net
# ---------------------------------------------------------------------------

class Wiring:
    """Parses the wiring of one net into a multiset of shapes."""

    def __init__(self, tokens, special, vias):
        self.tokens = tokens
        self.special = special
        self.vias = vias
        self.shapes = collections.Counter()
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def point(self):
        # ( x y [ext] ) with * for the previous value
        assert self.next() == "("
        values = []
        while self.peek() != ")":
            values.append(self.next())
        self.next()
        x, y = values[0], values[1]
        if self.last is not None:
            x = self.last[0] if x == "*" else x
            y = self.last[1] if y == "*" else y
        extension = values[2] if len(values) > 2 else None
        return (int(x), int(y), extension)

    def parse(self):
        while self.peek() == "(":
            while self.next() != ")":
                pass
        while self.peek() is not None:
            if self.next() != "+":
                continue
            keyword = self.next()
            if keyword in WIRING_STATUS:
                self.paths(keyword)
            elif keyword == "SHIELD":
                self.paths("SHIELD " + self.next())

    def start_path(self):
        self.layer = self.next()
        self.width = self.next() if self.special else None
        self.style = self.shape = self.mask = None
        self.last = None

    def add(self, *shape):
        self.shapes[shape + (self.status, self.shape)] += 1

    def paths(self, status):
        self.status = status
        self.layer = None
        self.width = self.style = self.shape = self.mask = None
        self.last = None
        if self.peek() not in ("+", None):
            self.start_path()
        while self.peek() is not None:
            token = self.peek()
            if token == "NEW":
                self.next()
                self.start_path()
            elif token == "+":
                keyword = self.peek(1)
                if keyword in PATH_OPTIONS:
                    self.position += 2
                    value = self.next()
                    setattr(self, keyword.lower(), value)
                elif keyword == "RECT":
                    self.position += 2
                    layer = self.next()
                    self.last = None
                    first, second = self.point(), self.point()
                    self.add("rect", layer, first[:2], second[:2], self.mask)
                elif keyword == "POLYGON":
                    self.position += 2
                    layer = self.next()
                    self.last = None
                    corners = []
                    while self.peek() == "(":
                        corners.append(self.point()[:2])
                        self.last = corners[-1] + (None,)
                    self.add("polygon", layer, tuple(corners), self.mask)
                elif keyword == "VIA":
                    self.position += 2
                    name = self.next()
                    orient = self.next() if self.peek() in ORIENTS else "N"
                    self.last = None
                    while self.peek() == "(":
                        self.last = self.point()
                        self.add("via", name, orient, self.last[:2], self.mask)
                else:
                    return
            elif token == "(":
                point = self.point()
                if self.last is not None:
                    ends = tuple(sorted([self.last, point], key=lambda end: end[:2]))
                    self.add("wire", self.layer, self.width, self.style, ends, self.mask)
                self.last = point
                self.mask = None
            elif token == "MASK":
                self.next()
                self.mask = self.next()
            elif token == "RECT":
                self.next()
                assert self.next() == "("
                offsets = [int(self.next()) for _ in range(4)]
                self.next()
                x, y = self.last[:2]
                self.add("rect", self.layer, (x + offsets[0], y + offsets[1]),
                         (x + offsets[2], y + offsets[3]), self.mask)
                self.mask = None
            elif token == "VIRTUAL":
                self.next()
                self.last = self.point()
            elif token in ("TAPER", "STYLE", "TAPERRULE"):
                self.next()
                if token != "TAPER":
                    self.style = self.next()
            else:
                name = self.next()
                orient = self.next() if self.peek() in ORIENTS else "N"
                self.add("via", name, orient, self.last[:2], self.mask)
                self.mask = None
                self.layer = self.other_layer(name)

    def other_layer(self, via):
        metals = [layer for layer in self.vias.layers.get(via, []) if layer not in self.vias.cuts]
        if len(metals) != 2:
            return "%s/%s" % (self.layer, via)
        return metals[1] if self.layer == metals[0] else metals[0]


class Vias:
    """Layers of each via, and which layers are cut layers."""

    def __init__(self):
        self.layers = {}
        self.cuts = set()

    def shape_layers(self, shape):
        # A via counts on its cut layer alone, since a new pin's via always
        # has an enclosure on the metal below.
        if shape[0] != "via":
            return [shape[1]]
        layers = self.layers.get(shape[1])
        if not layers:
            return ["via " + shape[1]]
        cuts = [layer for layer in layers if layer in self.cuts]
        return cuts or layers


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare_nets(before, after, special, vias):
    """Yields (name, layers) for every net whose shapes differ."""
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        old_shapes = Wiring(old, special, vias).shapes if old is not None else collections.Counter()
        new_shapes = Wiring(new, special, vias).shapes if new is not None else collections.Counter()
        difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        if difference or old is None or new is None:
            layers = set()
            for shape in difference:
                layers.update(vias.shape_layers(shape))
            yield name, layers


def fill_shapes(text):
    shapes = collections.defaultdict(collections.Counter)
    for statement in section(text, "FILLS").split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        shapes[tokens[2]][" ".join(tokens)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the start, the base")
    parser.add_argument("after", help="DEF to compare with it")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with via definitions, repeatable")
    parser.add_argument("--except", dest="excepted",
                        help="file of nets, one a line, that may change")
    parser.add_argument("--hold", action="append", default=[],
                        help="layer that must not change in any net, repeatable")
    args = parser.parse_args()

    with open(args.before) as handle:
        before = handle.read()
    with open(args.after) as handle:
        after = handle.read()
    vias = Vias()
    read_lef(args.lef, vias.layers, vias.cuts)
    read_def_vias(before, vias.layers, vias.cuts)
    read_def_vias(after, vias.layers, vias.cuts)

    excepted = set()
    if args.excepted:
        with open(args.excepted) as handle:
            excepted = {line.strip() for line in handle if line.strip()}

    changed = []
    for section_name, special in (("NETS", False), ("SPECIALNETS", True)):
        changed += compare_nets(statements(section(before, section_name)),
                                statements(section(after, section_name)),
                                special, vias)

    held = [(name, layers) for name, layers in changed if name not in excepted]
    allowed = [(name, layers) for name, layers in changed if name in excepted]
    width = max([len(name) for name, _ in changed] + [10])
    for name, layers in held:
        print("%-*s  %s" % (width, name, " ".join(sorted(layers)) or "no wires"))

    old_fill, new_fill = fill_shapes(before), fill_shapes(after)
    fill_layers = sorted(layer for layer in set(old_fill) | set(new_fill)
                         if old_fill.get(layer) != new_fill.get(layer))

    held_layers = sorted(set().union(*[layers for _, layers in held]))
    allowed_layers = sorted(set().union(*[layers for _, layers in allowed]))
    print("nets rerouted: %d" % len(held))
    print("layers changed: %s" % (" ".join(held_layers) or "none"))
    print("fill changed: %s" % (" ".join(fill_layers) or "none"))
    if args.excepted:
        print("excepted nets rerouted: %d of %d, on %s"
              % (len(allowed), len(excepted), " ".join(allowed_layers) or "none"))
    touched = sorted(set(args.hold) & (set(held_layers) | set(allowed_layers) | set(fill_layers)))
    if args.hold:
        print("held layers changed: %s" % (" ".join(touched) or "none"))
    return 1 if held or fill_layers or touched else 0


if __name__ == "__main__":
    sys.exit(main())
