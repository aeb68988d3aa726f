#!/usr/bin/env python3
# ============================================================================
# spare_nets.py : nets whose wiring the spare stage changed
# ============================================================================
"""Compares the routed nets of a released and a spared DEF.

    spare_nets.py RELEASED SPARED LEAVES

LEAVES is the stage's report, whose 'leaves' line names the clock leaves
that gained a spare flip-flop. Lists the nets whose wiring differs, by kind,
and exits 1 when a released net other than those leaves changed or was
removed, or when a file can't be read.
"""

import re
import sys
from pathlib import Path


def routed_nets(path):
    text = Path(path).read_text()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not section:
        raise SystemExit(f"spare_nets: no NETS in {path}")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(2), flags=re.M | re.S):
        head, _, routing = match.group(2).partition("+ ROUTED")
        nets[match.group(1)] = (frozenset(re.findall(r"\( (\S+) (\S+) \)", head)), " ".join(routing.split()))
    if len(nets) != int(section.group(1)):
        raise SystemExit(f"spare_nets: {path} declares {section.group(1)} nets, {len(nets)} read")
    return nets


def main():
    released, spared = routed_nets(sys.argv[1]), routed_nets(sys.argv[2])
    report = Path(sys.argv[3]).read_text()
    leaves = set(re.search(r"^leaves\s+(.*)$", report, flags=re.M).group(1).split())
    changed = {"spare": [], "leaf": [], "other": [], "removed": []}
    for name, (pins, wiring) in spared.items():
        if name not in released:
            if not name.startswith("spare_"):
                changed["other"].append(name)
            else:
                changed["spare"].append(name)
        elif released[name][1] != wiring:
            changed["leaf" if name in leaves else "other"].append(name)
    changed["removed"] = [name for name in released if name not in spared]
    print(f"spare_nets: {len(released)} released nets, {len(spared)} spared")
    print(f"  new spare nets                {len(changed['spare'])}")
    print(f"  clock leaves routed again     {len(changed['leaf'])} of {len(leaves)} in the stage's report")
    print(f"  other nets changed            {len(changed['other'])} {' '.join(changed['other'][:10])}")
    print(f"  released nets removed         {len(changed['removed'])} {' '.join(changed['removed'][:10])}")
    if changed["other"] or changed["removed"] or len(changed["leaf"]) > len(leaves):
        print("FAIL  released wiring changed outside the spares' nets and leaves")
        sys.exit(1)
    print("PASS  only the spares' nets and the listed clock leaves changed")


if __name__ == "__main__":
    main()
