# ============================================================================
# routed_picture.py : picture of a level's routed GDS
# ============================================================================
import sys
from pathlib import Path

from picture import add_layer, new_view

# GDS layer, colour and stipple of each metal, lowest first. Layers above the
# level's top signal layer carry only the grid and are left out, and the top
# signal layer is drawn as outlines, so that the layers below stay visible.
METALS = [
    ("M2", 20, "#9aa6b2", 0),
    ("M3", 30, "#5b8fd6", 0),
    ("M4", 40, "#4caf7a", 0),
    ("M5", 50, "#e0b040", 0),
    ("M6", 60, "#d9743c", 0),
    ("M7", 70, "#b04fb0", 0),
]


def main(gds_file, image_file, top_layer, width=1400):
    view = new_view()
    view.set_config("text-visible", "false")
    index = view.load_layout(str(gds_file), False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.cellview(index).cell = top

    view.clear_layers()
    names = [metal[0] for metal in METALS]
    for name, number, colour, stipple in METALS[:names.index(top_layer) + 1]:
        if name == top_layer:
            stipple = 1
        add_layer(view, f"{number}/0@{index + 1}", colour, colour, stipple)

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(200, int(width * box.height() / max(box.width(), 1e-3)))
    view.save_image(str(image_file), width, height)
    print(f"picture: {image_file}, {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main(Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 1400)
