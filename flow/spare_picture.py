# ============================================================================
# spare_picture.py : spare-cell groups over a routed level
# ============================================================================
import argparse
import json
import re
from pathlib import Path

import klayout.db as db

from eco_picture import components, draw_cells, widened
from picture import PLATFORM, lef_sizes, save_picture

# Layer, fill colour, frame colour and stipple of each kind of shape
STYLES = {
    "die":        (1, "#ffffff", "#000000", 1),
    "cells":      (2, "#d5dde8", "#d5dde8", 0),
    "macros":     (3, "#f2d3a0", "#8a5a12", 0),
    "blocks":     (4, "#e3eedb", "#3c6e1e", 0),
    "reach":      (5, "#ffffff", "#2e8b57", 1),
    "groups":     (6, "#1f7a3a", "#1f7a3a", 0),
    "flopless":   (7, "#1e88e5", "#1e88e5", 0),
    "incomplete": (8, "#d0202a", "#d0202a", 0),
    "farthest":   (9, "#6a1b9a", "#6a1b9a", 0),
    "register":   (10, "#ef6c00", "#ef6c00", 0),
    "legend":     (11, "#000000", "#000000", 0),
}
SPARE = re.compile(r"spare_g(\d{3})_(\w+)$")
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Legend in pixels, the labels in the image's own font
CHARACTER_PX = 9
MARK_PX = 12
GAP_PX = 20
SPACE_PX = 4
ROW_PX = 24


def legend(canvas, layers, die, width, entries):
    """Marks and labels in rows under the die, and the bounds to draw."""
    scale = (die[2] - die[0]) / width
    mark, gap = MARK_PX * scale, GAP_PX * scale
    x, row = die[0], 1
    for kind, label in entries:
        length = mark + (SPACE_PX + len(label) * CHARACTER_PX) * scale
        if x > die[0] and x + length > die[2]:
            x, row = die[0], row + 1
        y = die[1] - row * ROW_PX * scale
        canvas.shapes(layers[kind]).insert(db.DBox(x, y - mark / 2, x + mark, y + mark / 2))
        text = db.DText(label, db.DTrans(db.DVector(x + mark + SPACE_PX * scale, y)))
        text.valign = db.VAlign.VAlignCenter
        canvas.shapes(layers["legend"]).insert(text)
        x += length + gap
    return (die[0], die[1] - (row + 0.5) * ROW_PX * scale, die[2], die[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--reach", type=float, help="um, drawn as a circle round each group")
    parser.add_argument("--figures", help="the spare check's JSON, for incomplete groups and the farthest cell and register")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [Path(lef) for lef in args.lef]
    die, cells = components(args.def_file, lef_sizes(lefs))
    figures = json.loads(Path(args.figures).read_text()) if args.figures else {}

    # Groups as the union of their cells' boxes
    groups = {}
    flops = set()
    for name, (master, corners) in cells.items():
        match = SPARE.match(name)
        if match:
            x0, y0, x1, y1 = groups.get(match.group(1), corners)
            groups[match.group(1)] = (min(x0, corners[0]), min(y0, corners[1]),
                                      max(x1, corners[2]), max(y1, corners[3]))
            if match.group(2) == "sdf":
                flops.add(match.group(1))
    if not groups:
        raise SystemExit(f"spare_picture: no spare groups in {args.def_file}")
    status = figures.get("groups", {})
    incomplete = [number for number in groups if not status.get(f"g{number}", {}).get("complete", True)]

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("spare")
    layers = {kind: picture.layer(number, 0) for kind, (number, *_rest) in STYLES.items()}
    canvas.shapes(layers["die"]).insert(db.DBox(*die))
    draw_cells(canvas, layers, cells, lambda name, master: FILL.match(master) or SPARE.match(name))

    # Marks, with the reach clipped to the die so that the image keeps its frame
    outline = db.Region(db.DBox(*die).to_itype(picture.dbu))
    for number, (x0, y0, x1, y1) in groups.items():
        kind = "incomplete" if number in incomplete else "groups" if number in flops else "flopless"
        canvas.shapes(layers[kind]).insert(db.DBox(*widened((x0, y0, x1, y1))))
        if args.reach:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            circle = db.DPolygon.ellipse(db.DBox(x - args.reach, y - args.reach, x + args.reach, y + args.reach), 72)
            canvas.shapes(layers["reach"]).insert(db.Region(circle.to_itype(picture.dbu)) & outline)
    marks = [("farthest", "greatest_cell_xy", "farthest cell"),
             ("register", "flop_greatest_register_xy", "farthest register from a flip-flop")]
    for kind, key, _ in marks:
        if key in figures:
            x, y = figures[key]
            canvas.shapes(layers[kind]).insert(db.DBox(*widened((x, y, x, y))))

    # Legend
    with_flop = len(flops - set(incomplete))
    without = len(groups) - len(incomplete) - with_flop
    entries = [("groups", f"with a flip-flop ({with_flop})"), ("flopless", f"without ({without})")]
    if figures:
        entries.append(("incomplete", f"incomplete ({len(incomplete)})"))
    entries += [(kind, label) for kind, key, label in marks if key in figures]
    bounds = legend(canvas, layers, die, args.width, entries)

    save_picture(picture, STYLES, bounds, args.image, args.width)
    caption = [f"{with_flop} with a flip-flop (green)", f"{without} without (blue)"]
    if figures:
        caption.append(f"{len(incomplete)} incomplete (red)")
    print(f"spare_picture: {len(groups)} groups, {', '.join(caption)}, {args.image} written")


if __name__ == "__main__":
    main()
