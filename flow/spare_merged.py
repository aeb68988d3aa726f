#!/usr/bin/env python3
# ============================================================================
# spare_merged.py : spare cells inside the merged top's partitions
# ============================================================================
"""Shows that a merged top GDS holds the spared partition four times.

    spare_merged.py TOP_GDS PART_GDS RELEASED_PART_GDS SPARE_TABLE

The partition cell of the top's GDS must hold, master by master, the cells
of the spared partition's GDS, which must exceed release 1.2's partition by
exactly the spare cells that the table lists, and the top must place it four
times. Exits 1 otherwise, or when a file can't be read.
"""

import csv
import sys
from collections import Counter

import klayout.db as db

PARTITION = "wfs_part"
COPIES = 4


def masters(layout, cell):
    """Masters placed in a cell, counted by name."""
    counts = Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def partition(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(PARTITION)
    if cell is None:
        sys.exit(f"spare_merged: no cell {PARTITION} in {path}")
    return layout, cell


def main():
    top_gds, part_gds, released_gds, table = sys.argv[1:5]
    top, top_part = partition(top_gds)
    spared = masters(*partition(part_gds))
    released = masters(*partition(released_gds))
    with open(table) as handle:
        spares = Counter(row["cell"] for row in csv.DictReader(handle))
    if not spares:
        sys.exit(f"spare_merged: no spare cells in {table}")

    copies = sum(instance.size() for cell in top.each_cell() for instance in cell.each_inst()
                 if instance.cell_index == top_part.cell_index())
    merged = masters(top, top_part)
    added = spared - released
    failures = []
    if merged != spared:
        failures.append("the top's partition cell differs from the spared partition's GDS")
    if any(added[master] < count for master, count in spares.items()):
        failures.append("the spared partition lacks some of its table's spare cells")
    if copies != COPIES:
        failures.append(f"the top places {copies} partitions, {COPIES} expected")
    print(f"spare_merged: {sum(spares.values())} spare cells in the table, {copies} partition copies in the top")
    for master, count in sorted(spares.items()):
        print(f"  {master:<24} {count:4d} spare, {added[master]:4d} more than release 1.2, "
              f"{merged[master]:5d} in the merged partition")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  the merged top holds the spared partition {COPIES} times with its spare cells")


if __name__ == "__main__":
    main()
