#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py
# Routed DEF and the kit's cell layouts to one GDS
# ==============================================================================

import argparse
import sys

import klayout.db as db

# Metal layers of the kit as GDS layer numbers. Pins stream to the pin
# datatype and, through the map file, to the drawing datatype too.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def read_def(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = layer_map
    config.dbu = 0.001
    # Cells are taken from their own layouts, never drawn from their LEF.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_fills = True
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # Reading a cell library into the layout fills the empty cells that
    # the DEF's instances refer to.
    for path in args.gds:
        layout.read(path)

    # Some SRAM leaf cells are empty as the kit ships them, so only the
    # masters that the DEF places are held to having a layout.
    masters = {layout.cell(index) for index in top.each_child_cell()}
    empty = [cell.name for cell in masters if cell.is_empty() and not cell.name.startswith("VIA_")]
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    # Every pin shape must also stand on the drawing datatype, or wires of
    # the level above stop short of it.
    copied = 0
    for name, number in METALS.items():
        pins = db.Region(top.shapes(layout.layer(number, PIN)))
        drawn = db.Region(top.shapes(layout.layer(number, DRAWING)))
        missing = pins - drawn
        if not missing.is_empty():
            top.shapes(layout.layer(number, DRAWING)).insert(missing)
            copied += missing.count()
    print(f"merge_gds: {copied} pin shapes copied to the drawing datatype")

    # Without the date in its header, the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out} with {layout.cells()} cells, "
          f"{len(extra)} unused library cells left out")


if __name__ == "__main__":
    main()
