#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst endpoints of two layouts side by side
# ============================================================================
"""Compares the worst setup and hold endpoints of a released and a changed layout.

    worst_paths.py RELEASED CHANGED

Each file holds lines 'setup|hold SLACK ENDPOINT STARTPOINT' in ps. Exits 1
when a file is missing, holds an unread line or lacks either check.
"""

import sys
from pathlib import Path


def read(path):
    paths = {"setup": [], "hold": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0] not in paths:
            raise SystemExit(f"worst_paths: unread line in {path}: {line}")
        paths[words[0]].append((float(words[1]), words[2], words[3]))
    for check, found in paths.items():
        if not found:
            raise SystemExit(f"worst_paths: no {check} paths in {path}")
    return paths


def main():
    released, changed = read(sys.argv[1]), read(sys.argv[2])
    print("worst_paths: slack in ps of each layout's worst endpoints; '-': not among that layout's worst")
    for check in ("setup", "hold"):
        before = {end: slack for slack, end, _ in released[check]}
        after = {end: slack for slack, end, _ in changed[check]}
        print(f"{check}: worst {min(before.values()):.1f} ps released, {min(after.values()):.1f} ps changed")
        print(f"  {'endpoint':<60} {'released':>9} {'changed':>9}")
        for end in sorted(set(before) | set(after), key=lambda e: min(before.get(e, 1e9), after.get(e, 1e9))):
            old = f"{before[end]:.1f}" if end in before else "-"
            new = f"{after[end]:.1f}" if end in after else "-"
            print(f"  {end:<60} {old:>9} {new:>9}")


if __name__ == "__main__":
    main()
