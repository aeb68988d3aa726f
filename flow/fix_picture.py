# ============================================================================
# fix_picture.py : a metal-only fix's cells and wires, close up
# ============================================================================
"""Draws the window round a metal-only fix: the placed cells, the spare
groups, the spares that the fix took, the registers that it serves and the
wires of the nets that it routed again, by layer.

    fix_picture.py DEF FIX_REPORT TAKEN.csv IMAGE --registers PATTERN
                   [--margin UM] [--width PX] [--lef LEF...]
"""
import argparse
import csv
import re
from pathlib import Path

import klayout.db as db

from eco_picture import components
from picture import PLATFORM, lef_sizes, save_picture

# Layer, fill colour, frame colour and stipple of each kind of shape
STYLES = {
    "window":    (1, "#ffffff", "#000000", 1),
    "cells":     (2, "#e4e9f0", "#b8c2cf", 0),
    "macros":    (11, "#f2d3a0", "#8a5a12", 0),
    "spares":    (3, "#b9e0c4", "#1f7a3a", 0),
    "registers": (4, "#ffd9b0", "#ef6c00", 0),
    "taken":     (5, "#d0202a", "#d0202a", 0),
    "M1":        (6, "#7f7f7f", "#7f7f7f", 0),
    "M2":        (7, "#3f51b5", "#3f51b5", 0),
    "M3":        (8, "#00a0c0", "#00a0c0", 0),
    "M4":        (9, "#8e24aa", "#8e24aa", 0),
    "M5":        (10, "#c59a00", "#c59a00", 0),
}
WIRE_UM = 0.04
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"(fakeram|fakeregfile|wfs_part)")


def routed_segments(def_file, nets):
    """Straight wire segments of the named nets as (layer, x0, y0, x1, y1) in um."""
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    found = set()
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, flags=re.M | re.S):
        name = name.replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [^)]* \)\s*)+)", body):
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            x, y = None, None
            path = []
            for cx, cy in coordinates:
                x = x if cx == "*" else float(cx) / units
                y = y if cy == "*" else float(cy) / units
                path.append((x, y))
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                segments.append((layer, x0, y0, x1, y1))
    missing = sorted(set(nets) - found)
    if missing:
        raise SystemExit(f"fix_picture: no net {missing[0]} in {def_file}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("taken")
    parser.add_argument("image")
    parser.add_argument("--registers", required=True, help="regular expression of the served registers")
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + [Path(p) for p in args.lef]
    _, cells = components(args.def_file, lef_sizes(lefs))
    cells = {name.replace("\\", ""): cell for name, cell in cells.items()}
    routed = re.search(r"^routed\s+(.*)$", Path(args.report).read_text(), flags=re.M).group(1).split()
    taken = {row["name"] for row in csv.DictReader(open(args.taken))}
    registers = {name for name in cells if re.fullmatch(args.registers, name)}
    if not taken or not registers:
        raise SystemExit("fix_picture: no taken spare or no served register")
    segments = routed_segments(args.def_file, routed)

    # Window round the taken spares, the registers and the routed wires
    xs = [v for name in taken | registers for v in (cells[name][1][0], cells[name][1][2])]
    ys = [v for name in taken | registers for v in (cells[name][1][1], cells[name][1][3])]
    xs += [v for s in segments for v in (s[1], s[3])]
    ys += [v for s in segments for v in (s[2], s[4])]
    window = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)
    inside = lambda box: box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("fix")
    layers = {kind: picture.layer(number, 0) for kind, (number, *_) in STYLES.items()}
    canvas.shapes(layers["window"]).insert(db.DBox(*window))
    for name, (master, box) in cells.items():
        if not inside(box) or FILL.match(master):
            continue
        kind = "taken" if name in taken else "registers" if name in registers else \
            "spares" if name.startswith("spare_") else "macros" if MACRO.match(master) else "cells"
        clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
        canvas.shapes(layers[kind]).insert(db.DBox(*clipped))
    for layer, x0, y0, x1, y1 in segments:
        if layer in layers:
            canvas.shapes(layers[layer]).insert(db.DBox(min(x0, x1) - WIRE_UM, min(y0, y1) - WIRE_UM,
                                                        max(x0, x1) + WIRE_UM, max(y0, y1) + WIRE_UM))
    save_picture(picture, STYLES, window, args.image, args.width)
    print(f"fix_picture: {len(taken)} taken, {len(registers)} registers, {len(segments)} wire segments of "
          f"{len(routed)} nets in {window[2] - window[0]:.1f} x {window[3] - window[1]:.1f} um, {args.image}")


if __name__ == "__main__":
    main()
