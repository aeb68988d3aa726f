# ============================================================================
# congestion_picture.py : global-route overflow over the placed level
# ============================================================================
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

from picture import PLATFORM, add_layer, lef_sizes, new_view, read_placement

# Layer, fill colour, frame colour and stipple; overflow in three bands
STYLES = {
    "die":     (1, "#ffffff", "#000000", 1),
    "cells":   (2, "#c9d6e8", "#c9d6e8", 0),
    "macros":  (3, "#f2d2a2", "#8a5a12", 0),
    "blocks":  (4, "#e6efdc", "#3c6e1e", 0),
    "light":   (5, "#f0c419", "#f0c419", 0),
    "medium":  (6, "#e8731c", "#e8731c", 0),
    "heavy":   (7, "#b3001b", "#b3001b", 0),
}
BANDS = ((5, "heavy"), (3, "medium"), (1, "light"))


def read_overflow(report):
    """Each overflowing gcell of the router's report as (box, overflow, direction)."""
    text = Path(report).read_text()
    cells = []
    for match in re.finditer(
            r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
            r"\(([-\d.]+), ([-\d.]+)\)", text, flags=re.S):
        box = tuple(float(v) for v in match.groups()[2:])
        cells.append((box, int(match.group(2)), match.group(1)))
    if "violation type" in text and not cells:
        raise ValueError(f"{report}: no entry could be read")
    return cells


def main(def_file, report, image, macro_lefs):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [Path(lef) for lef in macro_lefs]
    die, instances, _ = read_placement(def_file, lef_sizes(lefs))
    cells = read_overflow(report)

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("congestion")
    layers = {kind: picture.layer(number, 0) for kind, (number, *_rest) in STYLES.items()}
    canvas.shapes(layers["die"]).insert(db.DBox(*die))
    for master, corners in instances:
        kind = "macros" if master.startswith("fake") else "blocks" if master.startswith("wfs_") else "cells"
        canvas.shapes(layers[kind]).insert(db.DBox(*corners))
    for box, overflow, _ in cells:
        band = next(name for floor, name in BANDS if overflow >= floor)
        canvas.shapes(layers[band]).insert(db.DBox(*box))

    view = new_view()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, fill, frame, stipple in STYLES.values():
        add_layer(view, f"{number}/0@{index + 1}", fill, frame, stipple)
    view.max_hier()
    view.zoom_fit()
    width = 1400
    view.save_image(str(image), width, max(200, int(width * (die[3] - die[1]) / (die[2] - die[0]))))

    # Summary by direction and by 50 um tile
    directions = Counter()
    tiles = Counter()
    for (x0, y0, x1, y1), overflow, direction in cells:
        directions[direction] += overflow
        tiles[(int(x0 // 50) * 50, int(y0 // 50) * 50)] += overflow
    print(f"congestion: {len(cells)} gcells over capacity, overflow {sum(directions.values())}"
          + "".join(f", {name.lower()} {count}" for name, count in sorted(directions.items())))
    for (x, y), count in tiles.most_common(5):
        print(f"congestion: tile {x}-{x + 50} x {y}-{y + 50} um, overflow {count}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("congestion_picture.py PLACED.def CONGESTION.rpt IMAGE.png [MACRO.lef ...]")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
