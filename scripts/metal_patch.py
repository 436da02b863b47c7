#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_patch.py
# Patch netlist and bindings as a layout edit list
# ---------------------------------------------------------------------------
"""Turn a patch netlist, mapped onto spare cell types, into an edit list.

The patch is a module whose inputs are nets of the base and whose outputs
replace the nets on register D pins. The bindings file names, for each port
bit of the patch, a base object: 'port NAME' (the net on a top port),
'd_net INSTANCE' (the net now on a register's D pin) or 'd_pin INSTANCE'
(for an output: the register whose D pin moves to it). A '*' in both the
port and the object stands for the bit index.

Writes a Tcl file that sets metal::gates (name, cell type, pin and net
pairs), metal::inputs and metal::outputs. Internal nets keep the patch's
names with a 'metal_' prefix. Exits 1 on a cell type outside the spare
group, an unbound port bit or a construct it does not read.
"""

import argparse
import re
import sys

SPARE_TYPES = ["INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AO22x1",
               "TIEHIx1", "TIELOx1"]
CELL_SUFFIX = "_ASAP7_75t_R"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")


def fail(message):
    print("metal_patch: %s" % message, file=sys.stderr)
    sys.exit(1)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return ["%s[%d]" % (name, i) for i in range(int(msb), int(lsb) + step, step)]


def read_patch(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    aliases = {}
    gates = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement + ";")
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                if kind in ports:
                    ports[kind].extend(bits(name.strip(), msb, lsb))
            continue
        assign = ASSIGN.match(statement + ";")
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = INSTANCE.match(statement + ";")
        if not instance:
            fail("cannot read '%s'" % statement[:60])
        cell, name, pins = instance.groups()
        if not cell.endswith(CELL_SUFFIX) or cell[:-len(CELL_SUFFIX)] not in SPARE_TYPES:
            fail("cell %s of %s is not a spare cell type" % (cell, name))
        connections = CONNECTION.findall(pins)
        gates.append((name, cell[:-len(CELL_SUFFIX)], connections))
    return ports, aliases, gates


def read_bindings(path):
    bindings = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("port", "d_net", "d_pin"):
                fail("bad binding line '%s'" % line)
            bindings.append(fields)
    return bindings


def bind(bit, bindings):
    for pattern, kind, target in bindings:
        if pattern == bit:
            return kind, target
        if pattern.endswith("[*]"):
            match = re.fullmatch(re.escape(pattern[:-3]) + r"\[(\d+)\]", bit)
            if match:
                return kind, target.replace("*", match.group(1))
    return None


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch")
    parser.add_argument("bindings")
    parser.add_argument("output")
    args = parser.parse_args()

    ports, aliases, gates = read_patch(args.patch)
    bindings = read_bindings(args.bindings)
    if aliases:
        fail("assignments are not read: %s" % ", ".join(sorted(aliases)))

    inputs, outputs = [], []
    for bit in ports["input"] + ports["output"]:
        bound = bind(bit, bindings)
        if bound is None:
            fail("port bit %s has no binding" % bit)
        kind, target = bound
        if bit in ports["input"] and kind == "d_pin" or bit in ports["output"] and kind != "d_pin":
            fail("port bit %s is bound as %s" % (bit, kind))
        (inputs if kind != "d_pin" else outputs).append((bit, kind, target))

    used = {net for _, _, pins in gates for _, net in pins}
    for bit, _, _ in inputs + outputs:
        if bit not in used:
            fail("port bit %s is not used by the patch" % bit)

    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/metal_patch.py from %s and %s\n" % (args.patch, args.bindings))
        handle.write("set metal::gates {\n")
        for name, cell, pins in gates:
            pairs = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in pins)
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), cell, pairs))
        handle.write("}\nset metal::inputs {\n")
        for bit, kind, target in inputs:
            handle.write("  {%s %s %s}\n" % (tcl_word(bit), kind, tcl_word(target)))
        handle.write("}\nset metal::outputs {\n")
        for bit, kind, target in outputs:
            handle.write("  {%s %s %s}\n" % (tcl_word(bit), kind, tcl_word(target)))
        handle.write("}\n")
    print("metal_patch: %d gates, %d inputs, %d outputs" % (len(gates), len(inputs), len(outputs)))


if __name__ == "__main__":
    main()
