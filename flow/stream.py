# ============================================================================
# stream.py : GDS of a routed level with its cells
# ============================================================================
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["PLATFORM_DIR"])
TECHNOLOGY = PLATFORM / "KLayout" / "asap7.lyt"
METAL_LAYERS = [19, 20] + [10 * level for level in range(3, 10)]
DRAWN, PIN = 0, 251

# The kit's memories ship no layout. They stay empty cells, which sign-off
# takes as black boxes drawn by their LEF pins.
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)")


def lef_files():
    files = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    for flavour in os.environ["VT_FLAVOURS"].split():
        files.append(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    files += [Path(lef) for lef in os.environ["MACRO_LEFS"].split()]
    return [str(path.resolve()) for path in files]


def cell_gds_files():
    return [str(PLATFORM / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds")
            for flavour in os.environ["VT_FLAVOURS"].split()]


def subcells(top):
    layout = top.layout()
    return [layout.cell(index) for index in top.called_cells()]


def main():
    def_file, gds_file, *block_gds = sys.argv[1:]
    design = os.environ["DESIGN"]

    # ------------------------------------------------------------------------
    # Routed design
    # ------------------------------------------------------------------------
    # The platform's technology gives the layer map. Its LEF paths count from
    # the DEF's folder, which loses every via when the DEF lies elsewhere, so
    # the LEFs are named here by their full paths. Cells come in empty, to be
    # filled from their GDS below.
    technology = db.Technology()
    technology.load(str(TECHNOLOGY))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream: {def_file} holds no cell {design}")

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------
    # A cell that a block's GDS holds too is taken once. The router names its
    # vias by their layers and sizes, so a via of this level can share its
    # name with a different via in a block's GDS: this level's vias that do
    # are renamed first, and every block keeps its own.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in cell_gds_files():
        layout.read(path, merge)
    for path in block_gds:
        block = db.Layout()
        block.read(path)
        names = {cell.name for cell in block.each_cell()}
        for cell in list(layout.each_cell()):
            if cell.name in names and cell.name.lower().startswith("via"):
                renamed = f"{design}_{cell.name}"
                print(f"stream: via {cell.name} renamed {renamed}, since {Path(path).name} holds another of its name")
                cell.name = renamed
        layout.read(path, merge)

    for cell in list(layout.top_cells()):
        if cell.name != design:
            cell.prune_cell()

    empty = sorted(cell.name for cell in subcells(top)
                   if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name))
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------
    # The DEF's ports come in on the pin datatype alone. They are drawn as
    # metal too, so that the wires of the level above end on metal.
    copied = 0
    for number in METAL_LAYERS:
        pins = top.shapes(layout.layer(number, PIN))
        if not pins.is_empty():
            top.shapes(layout.layer(number, DRAWN)).insert(pins)
            copied += pins.size()

    # Without dates the same database streams to the same bytes, which
    # sign-off needs to match a block's GDS to its own run.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"stream: {gds_file}, {len(subcells(top))} cells, {copied} port shapes drawn, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
