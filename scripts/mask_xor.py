#!/usr/bin/env python3
# ==============================================================================
# mask_xor.py
# Layer-by-layer XOR of two GDS files
# ==============================================================================
"""Compare two GDS files of one design layer by layer, flat, and fail on a
changed front-end layer."""

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# ------------------------------------------------------------------------------
# Layer classes
# ------------------------------------------------------------------------------

# The interconnect from Metal1 up, the layers above it and the drawing aids.
# Every other kit layer counts as front-end, because recognition and marker
# layers such as DigiBnd or Recog travel with the devices and are read by LVS.
# A layer number that the kit does not name fails as well.
BACK_END = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
            "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim",
            "Passiv", "dfpad", "NoMetFiller", "TEXT", "prBoundary", "NoRCX", "NoDRC", "IND")

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CompareError(Exception):
    pass


def kit_names(path):
    """Maps (layer, datatype) to the kit's name, as in Metal2.drawing."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def base_name(name):
    return name.split(".")[0]


def layer_class(name):
    if name is None:
        return "unknown"
    return "back-end" if base_name(name) in BACK_END else "front-end"


def expand_allowed(text, names):
    """Metal1..Metal4 stands for Metal1, Metal2, Metal3 and Metal4."""
    known = set(names.values()) | {base_name(name) for name in names.values()}
    allowed = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        span = re.fullmatch(r"([A-Za-z]+)(\d+)\.\.([A-Za-z]+)(\d+)", item)
        if span:
            if span.group(1) != span.group(3) or int(span.group(2)) > int(span.group(4)):
                raise CompareError(f"--allowed: {item} is no range of one layer kind")
            items = [f"{span.group(1)}{number}" for number in range(int(span.group(2)), int(span.group(4)) + 1)]
        else:
            items = [item]
        for entry in items:
            if not re.fullmatch(r"\d+/\d+", entry) and entry not in known:
                raise CompareError(f"--allowed: the kit has no layer {entry}")
            allowed.add(entry)
    return allowed


def gds_pair(row):
    return f"{row['layer']}/{row['datatype']}"


def mask_label(row):
    return row["name"] or gds_pair(row)


def is_allowed(row, allowed):
    name = row["name"] or ""
    return bool({name, base_name(name), gds_pair(row)} & allowed)


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} holds no cell {top_name}")
    others = sorted(cell.name for cell in layout.top_cells() if cell.name != top_name)
    if others:
        raise CompareError(f"{path} has top cells besides {top_name}, which the comparison would miss: "
                           + ", ".join(others[:5]))
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise CompareError(f"{path} places cells it does not define: " + ", ".join(ghosts[:5]))
    return layout, top


def layer_pairs(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def layer_index(layout, pairs, pair):
    """An empty layer stands in for a pair that only the other file has."""
    if pair not in pairs:
        pairs[pair] = layout.layer(db.LayerInfo(*pair))
    return pairs[pair]


def has_texts(layout, index):
    return any(not cell.shapes(index).is_empty()
               and next(cell.shapes(index).each(db.Shapes.STexts), None) is not None
               for cell in layout.each_cell())


def flat_texts(layout, top, index):
    """The flat texts in the collection's own string form, one entry per
    text with string, placement and size. A loop over millions of texts in
    Python would take minutes."""
    if not has_texts(layout, index):
        return ""
    texts = db.Texts(top.begin_shapes_rec(index))
    return texts.to_s(texts.count() + 1)


def text_changes(texts_a, texts_b):
    if texts_a == texts_b:
        return 0
    counts_a = Counter(texts_a.split(";")) if texts_a else Counter()
    counts_b = Counter(texts_b.split(";")) if texts_b else Counter()
    return sum(((counts_a - counts_b) + (counts_b - counts_a)).values())


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def xor_layers(released, revised, pairs, tile, threads):
    """Runs every layer's XOR in one tiled pass, so the hierarchy of each file
    is walked once per tile. Every input is the top cell's shapes through all
    levels of instances, partitions and SRAMs included."""
    (layout_a, top_a, indexes_a), (layout_b, top_b, indexes_b) = released, revised
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = []
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", layout_a.begin_shapes(top_a, indexes_a[pair]))
        processor.input(f"b{number}", layout_b.begin_shapes(top_b, indexes_b[pair]))
        region = db.Region()
        processor.output(f"x{number}", region)
        outputs.append(region)
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask XOR")
    return outputs


def compare(args):
    names = kit_names(args.layers)
    allowed = expand_allowed(args.allowed, names) if args.allowed is not None else None
    if allowed:
        front = sorted(item for item in allowed if not re.fullmatch(r"\d+/\d+", item)
                       and layer_class(item) != "back-end")
        if front:
            raise CompareError("--allowed names front-end layers, which never may change: " + ", ".join(front))

    layout_a, top_a = read_layout(args.released, args.top)
    layout_b, top_b = read_layout(args.revised, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CompareError(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")

    indexes_a, indexes_b = layer_pairs(layout_a), layer_pairs(layout_b)
    pairs = sorted(set(indexes_a) | set(indexes_b))
    if not pairs:
        raise CompareError("neither file holds a layer")
    for pair in pairs:
        layer_index(layout_a, indexes_a, pair)
        layer_index(layout_b, indexes_b, pair)

    start = time.time()
    try:
        outputs = xor_layers((layout_a, top_a, indexes_a), (layout_b, top_b, indexes_b),
                             pairs, args.tile, args.threads)
    except RuntimeError as error:
        raise CompareError(f"the XOR stopped: {error}")

    xor_seconds = time.time() - start

    rows = []
    for pair, region in zip(pairs, outputs):
        texts = text_changes(flat_texts(layout_a, top_a, indexes_a[pair]),
                             flat_texts(layout_b, top_b, indexes_b[pair]))
        merged = region.merged()
        name = names.get(pair)
        if name is None and any(layer == pair[0] for layer, _ in names):
            kit_base = base_name(next(names[key] for key in sorted(names) if key[0] == pair[0]))
            name = f"{kit_base}.datatype{pair[1]}"
        rows.append({
            "name": name,
            "layer": pair[0],
            "datatype": pair[1],
            "class": layer_class(name),
            "xor_area_um2": round(merged.area() * layout_a.dbu ** 2, 6),
            "xor_polygons": merged.count(),
            "text_changes": texts,
            "changed": not merged.is_empty() or texts > 0,
        })

    failures = []
    for row in rows:
        if not row["changed"]:
            continue
        if row["class"] != "back-end":
            failures.append({"reason": row["class"], "layer": mask_label(row)})
        elif allowed is not None and not is_allowed(row, allowed):
            failures.append({"reason": "not allowed", "layer": mask_label(row)})
    return {
        "released": args.released,
        "revised": args.revised,
        "top": args.top,
        "dbu_um": layout_a.dbu,
        "tile_um": args.tile,
        "threads": args.threads,
        "allowed": sorted(allowed) if allowed is not None else None,
        "layers": rows,
        "changed": [mask_label(row) for row in rows if row["changed"]],
        "failures": failures,
        "result": "FAIL" if failures else "PASS",
        "xor_seconds": round(xor_seconds, 1),
        "text_seconds": round(time.time() - start - xor_seconds, 1),
    }


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report_text(result):
    lines = [
        f"Mask XOR of {result['top']}",
        f"  released   {result['released']}",
        f"  revised    {result['revised']}",
        f"  tiles      {result['tile_um']:g} um, {result['threads']} threads",
        f"  run time   {result['xor_seconds']} s XOR, {result['text_seconds']} s texts and merge",
        f"  allowed    {', '.join(result['allowed']) if result['allowed'] is not None else 'every back-end layer'}",
        "",
        f"{'Layer':<22} {'GDS':>8} {'Class':<10} {'XOR area um2':>14} {'XOR polygons':>12} {'Texts':>7}  Changed",
    ]
    for row in result["layers"]:
        lines.append(f"{mask_label(row):<22} {gds_pair(row):>8} "
                     f"{row['class']:<10} {row['xor_area_um2']:>14.3f} {row['xor_polygons']:>12} "
                     f"{row['text_changes']:>7}  {'yes' if row['changed'] else 'no'}")
    lines += ["", f"Changed masks: {len(result['changed'])}"]
    lines += [f"  {entry:<22} {gds_pair(row):>8}" for row in result["layers"] if row["changed"]
              for entry in [mask_label(row)]]
    lines.append("")
    for reason in ("front-end", "unknown", "not allowed"):
        layers = [failure["layer"] for failure in result["failures"] if failure["reason"] == reason]
        if layers:
            lines.append(f"MASK XOR FAIL {reason}: " + " ".join(layers))
    if not result["failures"]:
        lines.append("MASK XOR PASS")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="GDS of the release")
    parser.add_argument("revised", help="GDS of the ECO")
    parser.add_argument("--top", default="szd_top")
    parser.add_argument("--allowed", metavar="LAYERS",
                        help="comma list of layers that may change, such as Metal1..Metal4,Via1..Via3")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS),
                        help="the kit's layer properties")
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--report", help="text report, besides standard output")
    parser.add_argument("--json", help="the same results as JSON")
    args = parser.parse_args()

    try:
        result = compare(args)
    except CompareError as error:
        print(f"MASK XOR FAIL cannot compare: {error}")
        sys.exit(1)

    text = report_text(result)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=2)
            stream.write("\n")
    sys.exit(1 if result["failures"] else 0)


if __name__ == "__main__":
    main()
