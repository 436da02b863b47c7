# ---------------------------------------------------------------------------
# netlist_modules.py
# Module bodies of structural Verilog netlists
# ---------------------------------------------------------------------------

import re


def netlist_modules(paths):
    """(name, body) of every module in the netlists, with comments removed."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            yield match.group(1), match.group(2)
