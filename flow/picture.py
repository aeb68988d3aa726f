# ============================================================================
# picture.py : layout picture of a placed level
# ============================================================================
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Layer, fill colour, frame colour and stipple of each kind of shape
STYLES = {
    "die":    (1, "#ffffff", "#000000", 1),
    "cells":  (2, "#7fa7d9", "#7fa7d9", 0),
    "macros": (3, "#e8a33d", "#8a5a12", 0),
    "blocks": (4, "#d7e6c4", "#3c6e1e", 0),
    "pins":   (5, "#c0282d", "#c0282d", 0),
}



def cell_kind(master):
    """The layer of a placed master: memories, hardened blocks or cells."""
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith("wfs_"):
        return "blocks"
    return "cells"

def lef_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_placement(def_file, sizes):
    """Die, placed instances as (master, box) and signal pin points, in um."""
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    instances = []
    for master, x, y, orient in re.findall(
            r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, flags=re.M | re.S):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        instances.append((master, (x0, y0, x0 + width, y0 + height)))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";\n")[0:]:
        if "USE POWER" in block or "USE GROUND" in block or "SPECIAL" in block:
            continue
        match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block)
        if match:
            pins.append((float(match.group(1)) / units, float(match.group(2)) / units))
    return die, instances, pins


def new_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    return view


def add_layer(view, source, fill, frame, stipple):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)


def draw(die, instances, pins, image, width):
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("place")
    layers = {kind: picture.layer(number, 0) for kind, (number, *_rest) in STYLES.items()}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    canvas.shapes(layers["die"]).insert(box(*die))
    for master, corners in instances:
        canvas.shapes(layers[cell_kind(master)]).insert(box(*corners))
    for x, y in pins:
        canvas.shapes(layers["pins"]).insert(box(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

    save_picture(picture, STYLES, die, image, width)


def save_picture(picture, styles, die, image, width):
    """Writes a drawn layout as an image of the die's proportions."""
    view = new_view()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, (number, fill, frame, stipple) in styles.items():
        add_layer(view, f"{number}/0@{index + 1}", fill, frame, stipple)
    view.max_hier()
    view.zoom_fit()
    height = max(200, int(width * (die[3] - die[1]) / max(die[2] - die[0], 1)))
    view.save_image(str(image), width, height)


def main(level_dir, macro_lefs):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [Path(lef) for lef in macro_lefs]
    die, instances, pins = read_placement(Path(level_dir) / "place.def", lef_sizes(lefs))
    draw(die, instances, pins, Path(level_dir) / "place.png", 1400)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
