#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : layout netlist prepared for simulation
# ============================================================================
"""Writes a copy of a layout netlist that the simulators accept.

    netlist_copy.py NETLIST COPY
"""

import re
import sys
from pathlib import Path

# The PDK's simulation models exist for the RVT cells only. The other
# thresholds have the same function, so their cells take the RVT names.
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")

DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_]\w*)(\s*\()", re.M)


def prepare(text):
    """The copy's text and the number of instances renamed."""
    text = FLAVOUR.sub("_ASAP7_75t_R", text)

    # The layout tool can give a buffer the name of the net that it drives,
    # which the language forbids, so such instances get a new name.
    renamed = 0
    modules = re.split(r"(?m)^(?=module )", text)
    for index, module in enumerate(modules):
        declared = set(DECLARATION.findall(module))
        if not declared:
            continue

        def rename(match):
            nonlocal renamed
            name = match.group(2)
            if name.strip() not in declared:
                return match.group(0)
            renamed += 1
            fresh = name.strip() + "_cell"
            while fresh in declared:
                fresh += "_cell"
            if name.startswith("\\"):
                fresh += " "
            return match.group(1) + fresh + match.group(3)

        modules[index] = INSTANCE.sub(rename, module)
    return "".join(modules), renamed


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if "endmodule" not in text:
        print(f"netlist_copy: {source} holds no module")
        return 1
    copy, renamed = prepare(text)
    target.write_text(copy)
    print(f"netlist_copy: {source} to {target}, {renamed} instances renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
