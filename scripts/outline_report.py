#!/usr/bin/env python3
# ==============================================================================
# outline_report.py
# Outlines, pins, grids and SRAMs of both levels
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict


class ReadError(Exception):
    pass


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    for edge, touches in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0),
                          ("north", y1 >= height)):
        if touches:
            return edge
    return "inside"


def pitch(values):
    steps = [round(b - a, 3) for a, b in zip(values, values[1:])]
    return max(set(steps), key=steps.count) if steps else None


# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

def read_lef(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not found:
        raise ReadError(f"{path}: no macro {macro}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ReadError(f"{path}: {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        if not shapes:
            raise ReadError(f"{path}: pin {name} has no shape")
        pins.append((name, direction.group(1) if direction else "-", use.group(1) if use else "SIGNAL", shapes))

    obstructions = defaultdict(list)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(word) for word in words[1:5]))
    return width, height, pins, obstructions


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ReadError(f"{path}: no units or die area")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
            section.group(1) if section else "", re.M):
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in re.split(r"^\s*- ", section.group(1) if section else "", flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry)
        use = re.search(r"USE (\w+)", entry)
        place = re.findall(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not layers:
            raise ReadError(f"{path}: pin {name} has no placed shape")
        x, y = (int(value) / scale for value in place[0])
        shapes = []
        for layer, *corners in layers:
            x0, y0, x1, y1 = (int(value) / scale for value in corners)
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        pins.append((name, direction.group(1) if direction else "-", use.group(1) if use else "SIGNAL", shapes))
    return die_box, components, pins


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def pin_table(pins, width, height):
    groups = {}
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        layer, box = shapes[0]
        edge = edge_of(box, width, height)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        key = group_name(name)
        entry = groups.setdefault(key, {"direction": direction, "edges": set(), "layers": set(),
                                        "span": [along, along], "count": 0})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["span"] = [min(entry["span"][0], along), max(entry["span"][1], along)]
        entry["count"] += 1
    lines = [f"{'Pins':20} {'Dir':6} {'Count':>5}  {'Edge':10} {'Layers':16} {'From':>9} {'To':>9}"]
    for key in sorted(groups, key=lambda name: (sorted(groups[name]["edges"]), groups[name]["span"][0])):
        entry = groups[key]
        lines.append(f"{key:20} {entry['direction'].lower():6} {entry['count']:5d}  "
                     f"{'/'.join(sorted(entry['edges'])):10} {' '.join(sorted(entry['layers'])):16} "
                     f"{entry['span'][0]:9.2f} {entry['span'][1]:9.2f}")
    return lines


def supply_table(pins, across):
    lines = [f"{'Supply':8} {'Layer':10} {'Shapes':>6} {'Width':>7} {'Pitch':>8} {'First':>9} {'Last':>9}"]
    for name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in shapes:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            upright = (boxes[0][3] - boxes[0][1]) > (boxes[0][2] - boxes[0][0])
            if across == "x" or (across is None and upright):
                centres = sorted((box[0] + box[2]) / 2 for box in boxes)
                widths = {round(box[2] - box[0], 3) for box in boxes}
            else:
                centres = sorted((box[1] + box[3]) / 2 for box in boxes)
                widths = {round(box[3] - box[1], 3) for box in boxes}
            step = pitch(centres)
            lines.append(f"{name:8} {layer:10} {len(boxes):6d} {'/'.join(f'{w:g}' for w in sorted(widths)):>7} "
                         f"{step if step is not None else '-':>8} {centres[0]:9.2f} {centres[-1]:9.2f}")
    return lines


def sram_table(components):
    lines = [f"{'SRAM':34} {'Master':34} {'x':>9} {'y':>9} {'Orient':>6}"]
    for name, (master, x, y, orient) in sorted(components.items()):
        if master.startswith("RM_IHPSG13"):
            lines.append(f"{name:34} {master:34} {x:9.2f} {y:9.2f} {orient:>6}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-def", required=True)
    arguments = parser.parse_args()

    try:
        width, height, pins, obstructions = read_lef(arguments.lef, arguments.partition)
        _, partition_components, _ = read_def(arguments.partition_def)
        top_die, top_components, top_pins = read_def(arguments.top_def)
    except (OSError, ReadError) as error:
        print(f"outline_report: {error}", file=sys.stderr)
        return 1

    out = [f"Outlines, pins, supply pins and SRAMs of {arguments.top} and {arguments.partition}",
           "Lengths in um from the lower-left corner of each level's die", "",
           f"Partition {arguments.partition}: {width:.2f} x {height:.2f} um, "
           f"{width * height / 1e6:.4f} mm2, height over width {height / width:.3f}", ""]
    out += pin_table(pins, width, height) + [""]
    out += supply_table(pins, None) + [""]
    out.append(f"{'Obstruction':12} {'Rectangles':>10}  Cover")
    for layer, boxes in obstructions.items():
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)
        out.append(f"{layer:12} {len(boxes):10d}  {'whole die' if whole else 'part of the die'}")
    out += ["", f"SRAMs of one {arguments.partition}"] + sram_table(partition_components) + [""]

    top_width, top_height = top_die[2] - top_die[0], top_die[3] - top_die[1]
    out += [f"Top {arguments.top}: {top_width:.2f} x {top_height:.2f} um, "
            f"{top_width * top_height / 1e6:.4f} mm2, width over height {top_width / top_height:.3f}", ""]
    out += pin_table(top_pins, top_width, top_height) + [""]
    out += supply_table(top_pins, "y") + [""]

    instances = sorted((name, place) for name, place in top_components.items() if place[0] == arguments.partition)
    out.append(f"{'Instance':10} {'x':>9} {'y':>9} {'Orient':>6} {'Channel to next':>16}")
    for index, (name, (master, x, y, orient)) in enumerate(instances):
        channel = ""
        if index + 1 < len(instances):
            channel = f"{instances[index + 1][1][1] - (x + width):16.2f}"
        out.append(f"{name:10} {x:9.2f} {y:9.2f} {orient:>6} {channel}")
    out += ["", f"SRAMs of {arguments.top}'s own"] + sram_table(top_components)
    srams = sum(1 for place in partition_components.values() if place[0].startswith("RM_IHPSG13"))
    own = sum(1 for place in top_components.values() if place[0].startswith("RM_IHPSG13"))
    out += ["", f"SRAMs in all: {own} + {len(instances)} x {srams} = {own + len(instances) * srams}"]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
