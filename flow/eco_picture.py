# ============================================================================
# eco_picture.py : cells that an ECO added and removed
# ============================================================================
import re
import sys
from pathlib import Path

import klayout.db as db

from picture import PLATFORM, cell_kind, lef_sizes, save_picture

# Layer, fill colour, frame colour and stipple of each kind of shape
STYLES = {
    "die":     (1, "#ffffff", "#000000", 1),
    "cells":   (2, "#d5dde8", "#d5dde8", 0),
    "macros":  (3, "#f2d3a0", "#8a5a12", 0),
    "blocks":  (4, "#e3eedb", "#3c6e1e", 0),
    "removed": (5, "#1f5fbf", "#1f5fbf", 0),
    "added":   (6, "#d0202a", "#d0202a", 0),
}

# New cells are drawn at least this wide, so that they show at the die's scale.
MARK_UM = 2.5


def components(def_file, sizes):
    """Die and placed instances as name: (master, box), in um."""
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, flags=re.M | re.S):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        cells[name] = (master, (x0, y0, x0 + width, y0 + height))
    return die, cells


def widened(corners):
    x0, y0, x1, y1 = corners
    grow_x = max(0.0, (MARK_UM - (x1 - x0)) / 2)
    grow_y = max(0.0, (MARK_UM - (y1 - y0)) / 2)
    return (x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)


def draw_cells(canvas, layers, cells, skip):
    """Each placed cell, memory and block in its layer, but those that skip takes."""
    for name, (master, corners) in cells.items():
        if not skip(name, master):
            canvas.shapes(layers[cell_kind(master)]).insert(db.DBox(*corners))


def main(start_def, end_def, image, macro_lefs):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [Path(lef) for lef in macro_lefs]
    sizes = lef_sizes(lefs)
    _, before = components(start_def, sizes)
    die, after = components(end_def, sizes)

    fill = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    added = [name for name in after if name not in before and not fill.match(after[name][0])]
    removed = [name for name in before if name not in after and not fill.match(before[name][0])]
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed")

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("eco")
    layers = {kind: picture.layer(number, 0) for kind, (number, *_rest) in STYLES.items()}
    canvas.shapes(layers["die"]).insert(db.DBox(*die))
    draw_cells(canvas, layers, after, lambda name, master: fill.match(master) or name in added)
    for name in removed:
        canvas.shapes(layers["removed"]).insert(db.DBox(*widened(before[name][1])))
    for name in added:
        canvas.shapes(layers["added"]).insert(db.DBox(*widened(after[name][1])))

    save_picture(picture, STYLES, die, image, 1400)

if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
