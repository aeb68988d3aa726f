#!/usr/bin/env python3
# ============================================================================
# spare_nets.py : nets whose wiring a spare or fix stage changed
# ============================================================================
"""Compares the routed nets of a released and a changed DEF.

    spare_nets.py RELEASED CHANGED REPORT

REPORT is the stage's report. Its 'leaves' line names the clock leaves that
gained a spare flip-flop, its 'routed' line the nets that a fix routed
again, and its 'dropped' line the nets that went with cells that a fix
removed. Lists the nets whose pins or wiring differ, by kind, and exits 1
when a released net not listed there changed or was removed, or when a file
can't be read.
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
    lines = re.findall(r"^(?:leaves|routed)\s+(.*)$", report, flags=re.M)
    if not lines:
        raise SystemExit(f"spare_nets: no 'leaves' or 'routed' line in {sys.argv[3]}")
    leaves = set(" ".join(lines).split())
    dropped = set(" ".join(re.findall(r"^dropped\s+(.*)$", report, flags=re.M)).split())
    changed = {"spare": [], "leaf": [], "other": [], "removed": []}
    for name, (pins, wiring) in spared.items():
        if name not in released:
            if name.startswith("spare_") or name in leaves:
                changed["spare"].append(name)
            else:
                changed["other"].append(name)
        elif released[name] != (pins, wiring):
            changed["leaf" if name in leaves else "other"].append(name)
    changed["removed"] = [name for name in released if name not in spared and name not in dropped]
    gone = sorted(name for name in dropped if name in released and name not in spared)
    print(f"spare_nets: {len(released)} released nets, {len(spared)} after the stage")
    print(f"  new nets                      {len(changed['spare'])}")
    print(f"  listed nets routed again      {len(changed['leaf'])} of {len(leaves)} in the stage's report")
    print(f"  other nets changed            {len(changed['other'])} {' '.join(changed['other'][:10])}")
    print(f"  listed nets removed           {len(gone)} of {len(dropped)} in the stage's report")
    print(f"  released nets removed         {len(changed['removed'])} {' '.join(changed['removed'][:10])}")
    if changed["other"] or changed["removed"] or len(changed["leaf"]) > len(leaves) or len(gone) != len(dropped):
        print("FAIL  released wiring changed outside the new and listed nets")
        sys.exit(1)
    print("PASS  only the new and the listed nets changed")


if __name__ == "__main__":
    main()
