#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Top DEF merged with kit and partition layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Metal layers of the kit as GDS layer numbers. A pin stands on the pin
# datatype, and the top's wires join only shapes on the drawing datatype.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2

KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_")


def is_kit_cell(name):
    return name.startswith(KIT_PREFIXES)


def read_def(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # Relative LEF paths would count from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.map_file = layer_map
    config.dbu = 0.001
    # Cells and the partition come from their own layouts, never from LEF.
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


def drawn_pins(cell, layout):
    """Copies pin shapes that no drawn shape covers to the drawing datatype."""
    copied = 0
    for number in METALS.values():
        pins = db.Region(cell.shapes(layout.layer(number, PIN)))
        drawn = db.Region(cell.shapes(layout.layer(number, DRAWING)))
        missing = pins - drawn
        if not missing.is_empty():
            cell.shapes(layout.layer(number, DRAWING)).insert(missing)
            copied += missing.count()
    return copied


def partition_layout(path, name, taken):
    """Reads a partition's GDS for merging into the top.

    Kit cells are emptied, so that the partition's instances take the top's
    copies of them, and every other cell below the partition is renamed
    where the top holds a cell of that name, such as a generated via.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"merge_gds: {path} holds no cell {name}")
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if is_kit_cell(cell.name):
            cell.prune_subcells()
            cell.clear_shapes()
        elif cell.name in taken:
            cell.name = f"{name}_{cell.name}"
    copied = drawn_pins(top, layout)
    return layout, copied


def main():
    parser = argparse.ArgumentParser(description="Merge the top's DEF with cell and partition layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # Reading a cell library into the layout fills the empty cells that the
    # DEF's instances refer to. The SRAMs share leaf cells of the same name,
    # which are taken once, so that no shape stands twice.
    library = db.LoadLayoutOptions()
    library.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, library)

    # A partition's GDS is read the same way, after its kit cells are
    # emptied, so the top's copies serve both levels.
    for entry in args.partition:
        name, _, path = entry.partition("=")
        if layout.cell(name) is None:
            sys.exit(f"merge_gds: the DEF places no {name}")
        taken = {cell.name for cell in layout.each_cell()} - {name}
        partition, copied = partition_layout(path, name, taken)
        staged = f"{args.scratch}/{name}.gds"
        partition.write(staged)
        layout.read(staged, library)
        print(f"merge_gds: {name} from {path}, {copied} pin shapes copied to the drawing datatype")

    # Some SRAM leaf cells are empty as the kit ships them, so only the
    # masters that the top and its partitions place are held to having a
    # layout.
    holders = [top] + [layout.cell(entry.partition("=")[0]) for entry in args.partition]
    masters = {layout.cell(index) for holder in holders for index in holder.each_child_cell()}
    empty = [cell.name for cell in masters if cell.is_empty() and not cell.name.startswith("VIA_")]
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    copied = drawn_pins(top, layout)
    print(f"merge_gds: {copied} top pin shapes copied to the drawing datatype")

    # Long polygons of the DEF's special wiring are split, because GDS
    # records hold at most 8,191 points. Without the date in its header, the
    # same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_max_vertex_count = 4000
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out} with {layout.cells()} cells, "
          f"{len(extra)} unused library cells left out")


if __name__ == "__main__":
    main()
