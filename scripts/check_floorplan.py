#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

DIE_WIDTH = 917.0
DIE_HEIGHT = 1459.0
DIE_TOLERANCE = 5.0
ASPECT_RANGE = (1.55, 1.65)
CORE_ORIGIN = (5.0, 5.0)
CORE_TOLERANCE = 1.3

# Instance, master, lower-left corner and the edge that its pins face
MACROS = [
    ("u_hist0", "RM_IHPSG13_1P_256x64_c2_bm_bist", 5.0, 667.38, "east"),
    ("u_hist1", "RM_IHPSG13_1P_256x64_c2_bm_bist", 337.76, 667.38, "west"),
    ("u_hist2", "RM_IHPSG13_1P_256x64_c2_bm_bist", 460.56, 667.38, "east"),
    ("u_hist3", "RM_IHPSG13_1P_256x64_c2_bm_bist", 793.32, 667.38, "west"),
    ("u_pairw", "RM_IHPSG13_1P_512x64_c2_bm_bist", 127.12, 5.0, "north"),
]
MACRO_TOLERANCE = 0.005
FLUSH_TOLERANCE = 1.0
KEEPOUT = 2.0

# Utilization counts clock-tree and repair cells, so the window holds only
# on the final layout, and a placed layout is held to its upper end.
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
CELL_AREA_MAX = 0.50e6

# A speed grade keeps release 1.2's outline and pins, which the abstract
# comparison holds, so its utilization and cell area are recorded only. The
# region densities hold as at 125 MHz.
PROFILES = ("release", "grade")
DENSITY_MAX = 75.0
LANE_SHARE_MIN = 0.90

PIN_BAND = (206.0, 657.0)
PIN_BAND_TOLERANCE = 20.0
CLOCK_PIN_TOLERANCE = 20.0
SOUTH_PIN_X_MAX = 130.0

CHAINS = 4
CHAIN_BALANCE = 0.02
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    layers = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            kind = re.search(r"TYPE\s+(\w+)", body)
            if kind and kind.group(1) == "ROUTING":
                layers[name] = (len(layers), direction.group(1) if direction else "")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                for rect in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin_body):
                    pins.append(tuple(float(v) for v in rect))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split(),
                "pins": pins,
            }
    return masters, layers


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}").split()
    return settings


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    rows = []
    for site, x, y, orient, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x0, y0 = float(x) / scale, float(y) / scale
        rows.append((x0, y0, x0 + int(count) * float(step) / scale, y0))

    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "placed": place is not None,
            "x": float(place.group(2)) / scale if place else 0.0,
            "y": float(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "N",
        }

    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) (\+ NET.*?);", section("PINS"), re.S | re.M):
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
            "layers": sorted({shape[0] for shape in shapes}),
        }

    blockages = []
    for kind, rest in re.findall(r"^\s*- (PLACEMENT|LAYER \S+)(.*?);", section("BLOCKAGES"), re.S | re.M):
        if kind != "PLACEMENT":
            continue
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            blockages.append(tuple(float(v) / scale for v in rect))

    nets = {}
    for name, rest in re.findall(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
        connections = rest.split(" + ")[0].split("\n+")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in
                      re.findall(r"\( (\S+) (\S+) \)", connections)]

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def transform(orient, width, height, x, y):
    # Master coordinates to placed coordinates, lower-left corner at 0, 0
    return {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, master):
    turned = component["orient"] in ("W", "E", "FW", "FE")
    width = master["height"] if turned else master["width"]
    height = master["width"] if turned else master["height"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, master, box):
    # The edge of the placed macro that its signal pins touch
    touched = defaultdict(int)
    for x0, y0, x1, y1 in master["pins"]:
        for x, y in ((x0, y0), (x1, y1)):
            px, py = transform(component["orient"], master["width"], master["height"], x, y)
            px, py = px + box[0], py + box[1]
            for edge, on in (("west", abs(px - box[0]) < 0.01), ("east", abs(px - box[2]) < 0.01),
                             ("south", abs(py - box[1]) < 0.01), ("north", abs(py - box[3]) < 0.01)):
                if on:
                    touched[edge] += 1
    return max(touched, key=touched.get) if touched else None


def keepout_strip(box, edge, width):
    x0, y0, x1, y1 = box
    return {
        "east": (x1, y0, x1 + width, y1), "west": (x0 - width, y0, x0, y1),
        "north": (x0, y1, x1, y1 + width), "south": (x0, y0 - width, x1, y0),
    }[edge]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

class Check:
    def __init__(self):
        self.failures = []
        self.figures = []

    def expect(self, ok, message):
        if not ok:
            self.failures.append(message)
        return ok

    def figure(self, name, value, limit):
        self.figures.append((name, value, limit))


def check_outline(check, layout, masters):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.figure("die", "%.2f x %.2f um" % (width, height), "%.0f x %.0f um" % (DIE_WIDTH, DIE_HEIGHT))
    check.expect(abs(width - DIE_WIDTH) <= DIE_TOLERANCE and abs(height - DIE_HEIGHT) <= DIE_TOLERANCE,
                 "die is %.2f x %.2f um" % (width, height))
    aspect = height / width
    check.figure("aspect", "%.3f" % aspect, "%.2f to %.2f" % ASPECT_RANGE)
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "aspect ratio is %.3f" % aspect)

    rows = layout["rows"]
    if not check.expect(rows, "no rows"):
        return None
    row_height = min(masters[m]["height"] for m in masters if "CORE" in masters[m]["class"])
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    check.figure("core origin", "%.2f, %.2f" % core[:2], "%.1f, %.1f" % CORE_ORIGIN)
    check.expect(abs(core[0] - CORE_ORIGIN[0]) <= CORE_TOLERANCE
                 and abs(core[1] - CORE_ORIGIN[1]) <= CORE_TOLERANCE,
                 "core starts at %.2f, %.2f" % core[:2])
    return core


def check_macros(check, layout, masters, core):
    components = layout["components"]
    boxes = {}
    for name, master_name, x, y, facing in MACROS:
        found = [c for c in components if c.split(".")[-2:-1] == [name]
                 and components[c]["master"] == master_name]
        if not check.expect(len(found) == 1, "%s: %d instances of %s" % (name, len(found), master_name)):
            continue
        component = components[found[0]]
        master = masters[master_name]
        box = placed_box(component, master)
        boxes[name] = (box, pin_edge(component, master, box))
        check.expect(abs(component["x"] - x) <= MACRO_TOLERANCE and abs(component["y"] - y) <= MACRO_TOLERANCE,
                     "%s at %.3f, %.3f, not %.3f, %.3f" % (name, component["x"], component["y"], x, y))
        check.expect(boxes[name][1] == facing,
                     "%s pins face %s, not %s (%s)" % (name, boxes[name][1], facing, component["orient"]))
        die = layout["die"]
        check.expect(covers(die, box), "%s leaves the die" % name)

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.expect(not overlap(boxes[first][0], boxes[second][0]), "%s overlaps %s" % (first, second))

    if "u_pairw" in boxes and core:
        gap = core[2] - boxes["u_pairw"][0][2]
        check.figure("u_pairw to core east edge", "%.2f um" % gap, "%.1f um" % FLUSH_TOLERANCE)
        check.expect(-0.01 <= gap <= FLUSH_TOLERANCE, "u_pairw ends %.2f um from the core's east edge" % gap)
    return boxes


def check_keepouts(check, layout, masters, boxes, settings):
    keepout = float(settings.get("keepout", ["0"])[0])
    check.figure("keep-out setting", "%.2f um" % keepout, "%.1f um" % KEEPOUT)
    check.expect(keepout >= KEEPOUT, "keep-out setting is %.2f um" % keepout)
    strips = {name: keepout_strip(box, edge, KEEPOUT) for name, (box, edge) in boxes.items() if edge}
    for name, strip in strips.items():
        check.expect(any(covers(blockage, strip) for blockage in layout["blockages"]),
                     "%s: no placement blockage along its pin edge" % name)
        for x0, y0, x1, y1 in layout["rows"]:
            row = (x0, y0, x1, y0 + 3.78)
            if overlap(row, strip):
                check.failures.append("%s: a row reaches into its keep-out" % name)
                break
    crowded = defaultdict(int)
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if not master or "BLOCK" in master["class"] or not component["placed"]:
            continue
        box = placed_box(component, master)
        for macro, strip in strips.items():
            if overlap(box, strip):
                crowded[macro] += 1
    for macro, count in crowded.items():
        check.failures.append("%s: %d cells in its keep-out" % (macro, count))


def check_pins(check, layout, layers, settings):
    pins = layout["pins"]
    die = layout["die"]
    horizontal = {name for name, (_, direction) in layers.items() if direction == "HORIZONTAL"}
    vertical = {name for name, (_, direction) in layers.items() if direction == "VERTICAL"}

    def side(pin):
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    check.expect(not unplaced, "unplaced pins: %s" % " ".join(unplaced[:8]))
    placed = {name: pin for name, pin in pins.items() if pin["x"] is not None}

    pairs = 0
    for name, pin in placed.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layers"] == [SUPPLY_PIN_LAYER], "%s on %s" % (name, " ".join(pin["layers"])))
            continue
        if re.match(r"(chain_in_|score_in)", name):
            check.expect(side(pin) == "west", "%s on the %s edge" % (name, side(pin)))
            check.expect(PIN_BAND[0] - PIN_BAND_TOLERANCE <= pin["y"] <= PIN_BAND[1] + PIN_BAND_TOLERANCE,
                         "%s at y = %.2f, outside the logic band" % (name, pin["y"]))
            check.expect(set(pin["layers"]) <= horizontal, "%s on %s" % (name, " ".join(pin["layers"])))
            partner = re.sub(r"^score_in", "score_out", re.sub(r"^chain_in_", "chain_out_", name))
            other = placed.get(partner)
            if check.expect(other is not None, "%s has no placed partner %s" % (name, partner)):
                check.expect(side(other) == "east", "%s on the %s edge" % (partner, side(other)))
                check.expect(abs(other["y"] - pin["y"]) < 1e-3 and other["layers"] == pin["layers"],
                             "%s and %s differ in height or layer" % (name, partner))
                pairs += 1
        elif name in ("clk", "rst_n"):
            middle = (PIN_BAND[0] + PIN_BAND[1]) / 2
            check.expect(side(pin) == "west" and abs(pin["y"] - middle) <= CLOCK_PIN_TOLERANCE,
                         "%s on the %s edge at y = %.2f" % (name, side(pin), pin["y"]))
        elif re.match(r"(band_id|scan_)", name):
            check.expect(side(pin) == "south" and pin["x"] < SOUTH_PIN_X_MAX,
                         "%s on the %s edge at x = %.2f" % (name, side(pin), pin["x"]))
            check.expect(set(pin["layers"]) <= vertical, "%s on %s" % (name, " ".join(pin["layers"])))
        elif not re.match(r"(chain_out_|score_out)", name):
            check.failures.append("%s has no pin rule" % name)
    check.figure("facing chain pin pairs", str(pairs), "113")

    top = layers.get(TOP_SIGNAL_LAYER, (0, ""))[0]
    for name, pin in placed.items():
        if pin["use"] not in ("POWER", "GROUND"):
            check.expect(all(layers.get(layer, (99, ""))[0] <= top for layer in pin["layers"]),
                         "%s above %s" % (name, TOP_SIGNAL_LAYER))


def check_layers(check, layers, settings):
    signal = settings.get("signal_layers", [""])[0]
    check.figure("signal layers", signal or "none", "Metal1-%s" % TOP_SIGNAL_LAYER)
    bounds = signal.split("-")
    check.expect(len(bounds) == 2 and bounds[1] == TOP_SIGNAL_LAYER and bounds[0] in layers
                 and layers[bounds[0]][0] <= layers[TOP_SIGNAL_LAYER][0],
                 "signal layers are %s" % (signal or "not set"))
    supply = settings.get("supply_pin_layer", [""])[0]
    check.expect(supply == SUPPLY_PIN_LAYER, "supply pins are set on %s" % (supply or "nothing"))


def check_density(check, layout, masters, core, boxes, final, profile):
    if not core or len(boxes) != len(MACROS):
        check.failures.append("density not measured: outline or macros missing")
        return
    hist = {name: boxes[name][0] for name in boxes}
    band = (core[0], hist["u_pairw"][3] + KEEPOUT, core[2], hist["u_hist0"][1] - KEEPOUT)
    columns = {
        "column_a": (hist["u_hist0"][2] + KEEPOUT, hist["u_hist0"][1], hist["u_hist1"][0] - KEEPOUT, core[3]),
        "column_b": (hist["u_hist2"][2] + KEEPOUT, hist["u_hist2"][1], hist["u_hist3"][0] - KEEPOUT, core[3]),
    }
    parts = dict(band=band, **columns)

    # The west half of the lanes sits over column A, the rest over column B
    lane_of = {name: int(found.group(1)) for name, found in
               ((name, re.match(r"g_lane\[(\d+)\]\.", name)) for name in layout["components"]) if found}
    lane_total = len(set(lane_of.values()))
    lane_columns = {lane: columns["column_a" if lane < lane_total // 2 else "column_b"]
                    for lane in set(lane_of.values())}

    cell_area = 0.0
    inside = defaultdict(float)
    lanes = defaultdict(lambda: [0, 0])
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.failures.append("%s: master %s not in the LEF" % (name, component["master"]))
            continue
        if "BLOCK" in master["class"] or "SPACER" in master["class"] or "WELLTAP" in master["class"]:
            continue
        if not component["placed"]:
            check.failures.append("%s is not placed" % name)
            continue
        box = placed_box(component, master)
        cell = area(box)
        cell_area += cell
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for part, limits in parts.items():
            if limits[0] <= x < limits[2] and limits[1] <= y < limits[3]:
                inside[part] += cell
        if name in lane_of:
            column = lane_columns[lane_of[name]]
            lanes[lane_of[name]][0] += 1
            lanes[lane_of[name]][1] += int(column[0] <= x < column[2])

    sram_area = sum(area(box) for box, _ in boxes.values())
    free = area(core) - sram_area
    utilization = 100.0 * cell_area / free
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    if profile == "grade":
        check.figure("cell area", "%.4f mm2" % (cell_area / 1e6), "recorded")
        check.figure("utilization", "%.1f %%" % utilization, "recorded")
    elif final:
        check.figure("cell area", "%.4f mm2" % (cell_area / 1e6), "%.2f mm2" % (CELL_AREA_MAX / 1e6))
        check.expect(cell_area <= CELL_AREA_MAX, "cell area is %.4f mm2" % (cell_area / 1e6))
        check.figure("utilization", "%.1f %%" % utilization, "%.0f to %.0f %%" % (low, high))
        check.expect(low <= utilization <= high, "utilization is %.1f %%" % utilization)
    else:
        check.figure("cell area", "%.4f mm2" % (cell_area / 1e6), "%.2f mm2" % (CELL_AREA_MAX / 1e6))
        check.expect(cell_area <= CELL_AREA_MAX, "cell area is %.4f mm2" % (cell_area / 1e6))
        check.figure("utilization", "%.1f %%" % utilization, "%.0f %% at most" % high)
        check.expect(utilization <= high, "utilization is %.1f %%" % utilization)
    for part, limits in parts.items():
        density = 100.0 * inside[part] / area(limits)
        check.figure("density " + part, "%.1f %%" % density, "%.0f %%" % DENSITY_MAX)
        check.expect(density <= DENSITY_MAX, "%s density is %.1f %%" % (part, density))

    check.expect(lanes, "no lane cells found")
    for lane, (count, placed_in_column) in sorted(lanes.items()):
        share = placed_in_column / count
        check.expect(share >= LANE_SHARE_MIN,
                     "lane %d has %.0f %% of its cells over its register column" % (lane, 100 * share))
    if lanes:
        check.figure("lane cells over their column",
                     "%.0f %% at least" % (100 * min(p / c for c, p in lanes.values())),
                     "%.0f %%" % (100 * LANE_SHARE_MIN))


def check_scan(check, layout):
    components = layout["components"]
    nets = layout["nets"]
    net_of = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    check.expect(not plain, "%d flops without scan, such as %s" % (len(plain), plain[:1]))
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}

    def successors(net, wanted):
        # Follows repeaters from a net to the pins that it reaches, with parity
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(((inst, pin), parity))
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin in wanted:
                    found.append(((inst, pin), parity))
                elif REPEATER.match(master) and pin == "A":
                    for out in ("X", "Y"):
                        if (inst, out) in net_of:
                            stack.append((net_of[(inst, out)], parity ^ int(out == "Y")))
        return found

    visited = set()
    lengths = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        ended = False
        while net is not None and not ended:
            reached = [(target, parity) for target, parity in successors(net, ("SCD",))
                       if target[1] == "SCD" or target[1].startswith("scan_out")]
            if not check.expect(len(reached) == 1,
                                "chain %d: %d successors after %d flops" % (chain, len(reached), length)):
                break
            (inst, pin), _ = reached[0]
            if inst == "PIN":
                check.expect(pin == "scan_out[%d]" % chain, "chain %d ends on %s" % (chain, pin))
                ended = True
                continue
            if not check.expect(inst in flops and inst not in visited,
                                "chain %d passes %s twice or off a scan flop" % (chain, inst)):
                break
            visited.add(inst)
            length += 1
            net = net_of.get((inst, "Q"))
        check.expect(ended, "chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    check.figure("scan chains", " ".join(str(n) for n in lengths), "%d chains" % CHAINS)
    check.expect(len(visited) == len(flops), "%d of %d scan flops on no chain" % (len(flops) - len(visited), len(flops)))
    if lengths and min(lengths) > 0:
        check.expect((max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths), "chains differ in length")

    enables = {(inst, "SCE") for inst, c in components.items()
               if SCAN_FLOP.match(c["master"]) or c["master"].startswith("sg13g2_slgcp")}
    reached = {target: parity for target, parity in successors(net_of.get(("PIN", "scan_en")), ("SCE",))}
    missing = [target for target in enables if reached.get(target) != 0]
    check.figure("scan enable loads", "%d of %d" % (len(enables) - len(missing), len(enables)), "all")
    check.expect(not missing, "%d scan enable pins not driven true from scan_en" % len(missing))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--final", action="store_true", help="the layout has its clock tree and repairs")
    parser.add_argument("--profile", choices=PROFILES, default="release")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
    arguments = parser.parse_args()

    # The layout was made with the platform's views, as sign-off reads them
    views = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(views, "sg13g2_tech.lef"), os.path.join(views, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(views, master + ".lef") for master in sorted({m[1] for m in MACROS})]
    masters, layers = read_lef(lefs)
    settings = read_settings(arguments.settings)
    layout = read_def(arguments.layout)

    check = Check()
    core = check_outline(check, layout, masters)
    boxes = check_macros(check, layout, masters, core)
    check_keepouts(check, layout, masters, boxes, settings)
    check_pins(check, layout, layers, settings)
    check_layers(check, layers, settings)
    check_density(check, layout, masters, core, boxes, arguments.final, arguments.profile)
    check_scan(check, layout)

    width = max(len(name) for name, _, _ in check.figures)
    for name, value, limit in check.figures:
        print("%-*s  %-22s  %s" % (width, name, value, limit))
    for failure in check.failures:
        print("FAIL " + failure)
    print("check_floorplan: %s, %d failures" % ("FAIL" if check.failures else "PASS", len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
