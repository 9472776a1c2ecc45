#!/usr/bin/env python3
# ==============================================================================
# gds_move_cell.py
# Copy of a GDS with one cell instance moved
# ==============================================================================
"""Write a copy of a GDS in which one instance of the top cell, found by its
DEF name, stands shifted by a given distance."""

import argparse
import re
import sys

import klayout.db as db

SITE_WIDTH = 0.48


def placement(def_path, instance):
    """Master and lower-left corner (um) of a DEF component."""
    units = None
    pattern = re.compile(r"^\s*-\s+" + re.escape(instance)
                         + r"\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                master, x, y = match.group(1), int(match.group(2)), int(match.group(3))
                return master, x / units, y / units
    sys.exit(f"gds_move_cell: {def_path} places no {instance}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the GDS was merged from")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--top", default="szd_top")
    parser.add_argument("--dx", type=float, default=SITE_WIDTH, help="shift in um")
    parser.add_argument("--dy", type=float, default=0.0, help="shift in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    master, x, y = placement(args.def_file, args.instance)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_move_cell: {args.gds} holds no cell {args.top}")

    # GDS instances carry no names, so the instance is the one of that master
    # whose placement boundary starts at the DEF's corner.
    boundary = layout.find_layer(189, 4)
    if boundary is None:
        sys.exit(f"gds_move_cell: {args.gds} has no prBoundary layer")
    corner = db.DPoint(x, y)
    found = [inst for inst in top.each_inst()
             if inst.cell.name == master and inst.dbbox_per_layer(boundary).p1 == corner]
    if len(found) != 1:
        sys.exit(f"gds_move_cell: {len(found)} instances of {master} start at {x:g}, {y:g}")

    moved = found[0]
    before = moved.dbbox()
    moved.dcplx_trans = db.DCplxTrans(args.dx, args.dy) * moved.dcplx_trans
    layout.write(args.out)
    print(f"gds_move_cell: {args.instance} ({master}) moved from {before} to {moved.dbbox()}, wrote {args.out}")


if __name__ == "__main__":
    main()
