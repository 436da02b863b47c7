#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# splice_nets.py
# Routed nets' DEF entries copied into the patched DEF
# ---------------------------------------------------------------------------

"""Copies the NETS entries of the listed nets from the routed DEF into the
patched DEF and writes the result. Every other byte of the patched DEF is
kept. Fails if a listed net is missing from either file, if its pins differ
between them, or if the two files define different vias or components."""

import argparse
import re
import sys


def section_span(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;\n(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("no %s section" % name)
    return match.span(1)


def entries(text, span):
    """Entries of a section as (name, start, end), each ending at its ';'."""
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+).*?;[ \t]*\n", text[span[0]:span[1]], re.M | re.S):
        found.append((match.group(1), span[0] + match.start(), span[0] + match.end()))
    return found


def pins(entry):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])


def block(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;\n.*?^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    return match.group(0) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the nets unrouted")
    parser.add_argument("routed", help="DEF written after routing them")
    parser.add_argument("nets", help="file of the routed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    for name in ("VIAS", "COMPONENTS"):
        if block(patched, name) != block(routed, name):
            sys.exit("splice_nets: the routed DEF's %s differ from the patched DEF's" % name)

    routed_entries = {name: routed[start:end]
                      for name, start, end in entries(routed, section_span(routed, "NETS"))}
    patched_entries = {name: (start, end)
                       for name, start, end in entries(patched, section_span(patched, "NETS"))}

    replacements = []
    for name in names:
        if name not in routed_entries or name not in patched_entries:
            sys.exit("splice_nets: net %s is missing from a DEF" % name)
        start, end = patched_entries[name]
        if pins(patched[start:end]) != pins(routed_entries[name]):
            sys.exit("splice_nets: the pins of net %s differ" % name)
        replacements.append((start, end, routed_entries[name]))

    parts = []
    position = 0
    for start, end, entry in sorted(replacements):
        parts += [patched[position:start], entry]
        position = end
    parts.append(patched[position:])
    with open(args.output, "w") as handle:
        handle.write("".join(parts))
    print("splice_nets: %d nets copied into %s" % (len(replacements), args.output))


if __name__ == "__main__":
    main()
