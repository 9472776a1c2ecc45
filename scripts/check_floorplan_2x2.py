#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_2x2.py
# Placed 2x2 top against its floorplan and scan plan
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

import check_floorplan as partition
import check_floorplan_top as row_top
from check_floorplan import Check, area, covers, keepout_strip, overlap, pin_edge, placed_box
from check_floorplan_top import number

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

DIE_AREA_MAX = row_top.DIE_AREA_MAX
ASPECT_MAX = 1.4
STRIP_TOLERANCE = 1.0

# Partitions in chain order, the north row west to east and the south row
# east to west, with their orientations
BANDS = [
    ("u_band0", "R0"),
    ("u_band1", "R0"),
    ("u_band2", "R180"),
    ("u_band3", "R180"),
]

# Instance, the setting that names its master, orientation and pin edge
MACROS = [
    ("u_state0", "state_sram", "R90", "east"),
    ("u_state1", "state_sram", "R90", "east"),
    ("u_bpw", "weight_sram", "R0", "south"),
]

CLOCK_PIN_TOLERANCE = 1.0
CLOCK_PIN_GRID = 0.42
RESET_PIN_REACH = 20.0

SPARE_REACH_WEST = 250.0
SPARE_REACH_OTHER = 700.0
SPARE_NAME = re.compile(r"^spare_g(\d+)_")
SPARE_FLOP = re.compile(r"^sg13g2_sdfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
TIE_PINS = ("L_LO", "L_HI")
# A spare flop's clock, scan pins and reset stay as placed; data inputs are the rest.
SPARE_KEPT_PINS = ("CLK", "SCD", "SCE", "RESET_B")
SPARE_INPUT = re.compile(r"^(A|A0|A1|A2|B|B1|C|D|S)$")

# Cell classes that hold no logic of the top
NOT_LOGIC = {"BLOCK", "SPACER", "WELLTAP"}

REQUIRED_SETTINGS = ("band_master", "site_width", "row_height", "channel", "row_channel",
                     "west_strip", "east_strip", "state_sram", "weight_sram", "keepout",
                     "acq_pin_span", "det_pin_span", "scan_pin_span", "clock_pin_y",
                     "edge_pin_layers", "signal_layers", "place_density", "margin_density",
                     "spare_group", "spare_tie_low", "spare_tie_high", "spare_tie_fanout")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for path in paths:
        settings.update(partition.read_settings(path))

        # Braced values over several lines, such as the spare group's mix
        text = open(path).read()
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+\{([^}]*)\}", text, re.M):
            settings[name] = value.split()
    return settings


def kit_views(platform, kit, settings, band_lef):
    # The platform has no view of the 256x16 SRAM, so the kit's is read.
    views = os.path.join(platform, "lef")
    paths = [os.path.join(views, name + ".lef") for name in ("sg13g2_tech", "sg13g2_stdcell")]
    for setting in ("state_sram", "weight_sram"):
        view = settings[setting][0] + ".lef"
        candidates = [os.path.join(views, view), os.path.join(kit, "sg13g2_sram", "lef", view)]
        paths.append(next((path for path in candidates if os.path.isfile(path)), candidates[-1]))
    return paths + [band_lef]


def check_statements(check, path, layout):
    # Each statement of a section must be read, so a line that the reader
    # skips fails here rather than passing unseen.
    text = open(path).read()
    rows = len(re.findall(r"^ROW ", text, re.M))
    check.expect(rows == len(layout["rows"]), "ROW: %d lines, %d read" % (rows, len(layout["rows"])))
    for section in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(r"^%s (\d+) ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        declared = int(found.group(1))
        statements = len(re.findall(r"^\s*- ", found.group(2), re.M))
        read = len(layout[section.lower()])
        check.expect(declared == statements == read,
                     "%s: %d declared, %d statements, %d read" % (section, declared, statements, read))


def net_maps(layout):
    net_of = {(inst, pin): net for net, connections in layout["nets"].items() for inst, pin in connections}
    loads = defaultdict(list)
    for terminal, net in net_of.items():
        loads[net].append(terminal)
    return net_of, loads


# ------------------------------------------------------------------------------
# Outline and partitions
# ------------------------------------------------------------------------------

def check_outline(check, layout, settings):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.figure("die", "%.2f x %.2f um" % (width, height), "")
    if not check.expect(width > 0 and height > 0, "die is %.2f x %.2f um" % (width, height)):
        return None
    check.figure("die area", "%.3f mm2" % (width * height / 1e6), "%.1f mm2 at most" % (DIE_AREA_MAX / 1e6))
    check.expect(width * height <= DIE_AREA_MAX, "die area is %.3f mm2" % (width * height / 1e6))
    for label, ratio in (("height/width", height / width), ("width/height", width / height)):
        check.figure("aspect " + label, "%.3f" % ratio, "%.2f at most" % ASPECT_MAX)
        check.expect(ratio <= ASPECT_MAX, "die aspect %s is %.3f" % (label, ratio))

    rows = layout["rows"]
    if not check.expect(rows, "no rows"):
        return None
    top = max(row[1] for row in rows) + number(settings, "row_height")
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), top)


def fixed_box(check, layout, masters, status, name, master_name, orient):
    # An instance by its own name, or an SRAM by its wrapper's
    components = layout["components"]
    if not check.expect(master_name in masters, "%s: master %s in no LEF" % (name, master_name)):
        return None, None
    found = [full for full, component in components.items() if component["master"] == master_name
             and (full == name or full.split(".")[-2:-1] == [name])]
    if not check.expect(len(found) == 1, "%s: %d instances of %s" % (name, len(found), master_name)):
        return None, None
    component = components[found[0]]
    placed = row_top.ORIENTATIONS.get(component["orient"], component["orient"])
    check.expect(status.get(found[0]) == "FIXED", "%s is %s, not FIXED" % (name, status.get(found[0], "unplaced")))
    check.expect(placed == orient, "%s is placed %s, not %s" % (name, placed, orient))
    return component, placed_box(component, masters[master_name])


def check_partitions(check, layout, masters, settings, status, core):
    master_name = settings["band_master"][0]
    found = sorted(name for name, component in layout["components"].items()
                   if component["master"] == master_name)
    expected = [name for name, _ in BANDS]
    check.figure("partitions", " ".join(found) or "none", " ".join(expected))
    if not check.expect(found == expected, "partitions are %s, not %s" % (" ".join(found) or "none",
                                                                       " ".join(expected))):
        return None

    row_height = number(settings, "row_height")
    boxes = {}
    for name, orient in BANDS:
        _, box = fixed_box(check, layout, masters, status, name, master_name, orient)
        boxes[name] = box
        check.expect(core is None or covers(core, box), "%s leaves the core" % name)
        crossing = [row for row in layout["rows"] if overlap((row[0], row[1], row[2], row[1] + row_height), box)]
        check.expect(not crossing, "%s: %d rows run through it" % (name, len(crossing)))
    north_west, north_east, south_east, south_west = (boxes[name] for name in expected)

    # R180 lands the south row's pins on the grid by a shift of less than a
    # site, so the columns line up within one site.
    site = number(settings, "site_width")
    for name, box, other, reference in (("u_band3", south_west, "u_band0", north_west),
                                        ("u_band2", south_east, "u_band1", north_east)):
        check.expect(abs(box[0] - reference[0]) <= site + 1e-3,
                     "%s at x = %.2f um, out of column with %s at %.2f um" % (name, box[0], other, reference[0]))
    for name, box, other, reference in (("u_band1", north_east, "u_band0", north_west),
                                        ("u_band2", south_east, "u_band3", south_west)):
        check.expect(abs(box[1] - reference[1]) < 1e-3,
                     "%s at y = %.2f um, out of row with %s at %.2f um" % (name, box[1], other, reference[1]))

    gaps = [
        ("column channel u_band0 to u_band1", north_east[0] - north_west[2], "channel"),
        ("column channel u_band3 to u_band2", south_east[0] - south_west[2], "channel"),
        ("row channel u_band3 to u_band0", north_west[1] - south_west[3], "row_channel"),
        ("row channel u_band2 to u_band1", north_east[1] - south_east[3], "row_channel"),
    ]
    for label, gap, setting in gaps:
        limit = number(settings, setting)
        check.figure(label, "%.2f um" % gap, "0 to %.1f um" % limit)
        check.expect(0 < gap <= limit + 1e-3, "%s is %.2f um" % (label, gap))
    return boxes


def check_strips(check, settings, core, bands):
    west = (core[0], core[1], min(bands["u_band0"][0], bands["u_band3"][0]), core[3])
    east = (max(bands["u_band1"][2], bands["u_band2"][2]), core[1], core[2], core[3])
    for label, strip, setting in (("west strip", west, "west_strip"), ("east strip", east, "east_strip")):
        width = strip[2] - strip[0]
        target = number(settings, setting)
        check.figure(label, "%.2f um" % width, "%.1f um +-%.1f" % (target, STRIP_TOLERANCE))
        check.expect(abs(width - target) <= STRIP_TOLERANCE, "%s is %.2f um" % (label, width))
    return west, east


# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

def check_macros(check, layout, masters, settings, status, core, west):
    site = number(settings, "site_width")
    boxes = {}
    for name, setting, orient, facing in MACROS:
        master_name = settings[setting][0]
        component, box = fixed_box(check, layout, masters, status, name, master_name, orient)
        if component is None:
            continue
        edge = pin_edge(component, masters[master_name], box)
        boxes[name] = (box, edge)
        check.expect(edge == facing, "%s pins face %s, not %s" % (name, edge, facing))
        check.expect(covers(west, box), "%s lies outside the west strip" % name)
        check.expect(abs(box[0] - core[0]) <= site,
                     "%s stands %.2f um off the core's west edge" % (name, box[0] - core[0]))

    # State SRAMs stacked, the weight SRAM below them
    order = [name for name in ("u_state0", "u_state1", "u_bpw") if name in boxes]
    for upper, lower in zip(order, order[1:]):
        gap = boxes[upper][0][1] - boxes[lower][0][3]
        check.figure("%s above %s" % (upper, lower), "%.2f um" % gap, "0 um at least")
        check.expect(gap >= -1e-3, "%s at y = %.2f um, not above %s, which ends at %.2f um" %
                     (upper, boxes[upper][0][1], lower, boxes[lower][0][3]))

    for index, first in enumerate(order):
        for second in order[index + 1:]:
            check.expect(not overlap(boxes[first][0], boxes[second][0]), "%s overlaps %s" % (first, second))
    return boxes


# ------------------------------------------------------------------------------
# Cells and density
# ------------------------------------------------------------------------------

def check_cells(check, layout, masters):
    missing = sorted(name for name, component in layout["components"].items()
                     if component["master"] not in masters)
    check.expect(not missing, "%d instances of masters in no LEF, such as %s" % (len(missing), " ".join(missing[:2])))
    unplaced = sorted(name for name, component in layout["components"].items() if not component["placed"])
    check.expect(not unplaced, "%d instances not placed, such as %s" % (len(unplaced), " ".join(unplaced[:2])))


def logic_boxes(layout, masters):
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master and component["placed"] and not set(master["class"]) & NOT_LOGIC:
            yield name, component, placed_box(component, master)


def check_density(check, layout, masters, settings, bands, boxes, west, east, final):
    # The west strip's logic, guided west of its channel margin and net of
    # the SRAMs and keep-outs, is held to the row top's west strip bound. The
    # channels are held to the partial blockage they kept in global placement.
    keepout = row_top.KEEPOUT
    holes = [box for box, _ in boxes.values()]
    holes += [keepout_strip(box, edge, keepout) for box, edge in boxes.values() if edge]
    margin = number(settings, "margin_density")
    north_west, north_east, south_east, south_west = (bands[name] for name, _ in BANDS)
    parts = {
        "west strip logic": ((west[0], west[1], west[2] - number(settings, "channel"), west[3]), holes,
                             row_top.WEST_DENSITY_MAX),
        "east strip": (east, [], 100 * number(settings, "place_density")),
        "column channel": ((north_west[2], west[1], north_east[0], west[3]), [], margin),
        "row channel": ((south_west[0], south_west[3], south_east[2], north_west[1]), [], margin),
    }

    inside = defaultdict(float)
    for _, _, box in logic_boxes(layout, masters):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for part, (limits, _, _) in parts.items():
            if limits[0] <= x < limits[2] and limits[1] <= y < limits[3]:
                inside[part] += area(box)

    for part, (limits, cut, bound) in parts.items():
        free = area(limits) - sum(area(hole) for hole in cut if covers(limits, hole))
        density = 100.0 * inside[part] / free if free > 0 else 100.0
        limit = "%.0f %% at placement%s" % (bound, ", not held" if final else "")
        check.figure("density " + part, "%.1f %%" % density, limit)
        if not final:
            check.expect(density <= bound, "%s density is %.1f %%" % (part, density))


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

def check_pins(check, layout, layers, settings, bands, boxes, core):
    die = layout["die"]
    south = bands["u_band3"][1]
    allowed = settings["edge_pin_layers"]
    top = layers.get(row_top.TOP_SIGNAL_LAYER, (-1, ""))[0]
    site = number(settings, "site_width")
    clock_y = round((south + number(settings, "clock_pin_y")) / CLOCK_PIN_GRID) * CLOCK_PIN_GRID

    def span(setting):
        low, high = (float(value) for value in settings[setting][:2])
        return south + low, south + high

    spans = [
        ("acq", re.compile(r"acq_"), span("acq_pin_span")),
        ("det", re.compile(r"det_"), span("det_pin_span")),
        ("scan", re.compile(r"scan_(en$|in\[|out\[)"), span("scan_pin_span")),
    ]
    beside = [(name, box[1], box[3]) for name, (box, _) in boxes.items() if abs(box[0] - core[0]) <= site]

    def side(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signals.items() if pin["x"] is None)
    check.expect(not unplaced, "unplaced pins: %s" % " ".join(unplaced[:8]))
    clock = signals.get("clk")
    if not check.expect(clock is not None and clock["x"] is not None, "no placed clk pin"):
        clock = None

    counts = Counter()
    for name, pin in sorted(signals.items()):
        if pin["x"] is None:
            continue
        shown = " ".join(pin["layers"]) or "no layer"
        check.expect(side(pin) == "west", "%s on the %s edge, not the west" % (name, side(pin)))
        check.expect(pin["layers"] and all(layers.get(layer, (99, ""))[0] <= top for layer in pin["layers"]),
                     "%s on %s, above %s" % (name, shown, row_top.TOP_SIGNAL_LAYER))
        check.expect(pin["layers"] and set(pin["layers"]) <= set(allowed),
                     "%s on %s, not on %s" % (name, shown, " or ".join(allowed)))
        for sram, low, high in beside:
            check.expect(not low <= pin["y"] <= high, "%s at y = %.2f um, beside %s" % (name, pin["y"], sram))

        kind = next((kind for kind, pattern, _ in spans if pattern.match(name)), name)
        counts[kind] += 1
        if kind in ("acq", "det", "scan"):
            low, high = dict((label, limits) for label, _, limits in spans)[kind]
            check.expect(low - 1e-3 <= pin["y"] <= high + 1e-3,
                         "%s at y = %.2f um, outside %.2f to %.2f um" % (name, pin["y"], low, high))
        elif name == "clk":
            check.expect(abs(pin["y"] - clock_y) <= CLOCK_PIN_TOLERANCE,
                         "clk at y = %.2f um, not within %.1f um of %.2f um" % (pin["y"], CLOCK_PIN_TOLERANCE, clock_y))
        elif name == "rst_n":
            reach = abs(pin["y"] - clock["y"]) if clock else math.inf
            check.expect(reach <= RESET_PIN_REACH, "rst_n at y = %.2f um, %.2f um from clk" % (pin["y"], reach))
        else:
            check.failures.append("%s has no pin rule" % name)

    for kind, _, (low, high) in spans:
        check.figure("%s pins" % kind, str(counts[kind]), "west edge, y %.2f to %.2f um" % (low, high))
        check.expect(counts[kind], "no %s pins" % kind)
    check.figure("clk pin", "%.2f um" % clock["y"] if clock else "none",
                 "y %.2f um +-%.1f" % (clock_y, CLOCK_PIN_TOLERANCE))
    scan_ports = [name for name in signals if re.match(r"scan_(in|out)\[", name)]
    check.expect(len(scan_ports) == 2 * row_top.CHAINS, "%d scan inputs and outputs" % len(scan_ports))


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def clock_tree(components, net_of, loads):
    # Nets of clk's tree, through buffers, inverters and clock gates
    tree = set()
    stack = [net_of.get(("PIN", "clk"))]
    while stack:
        net = stack.pop()
        if net is None or net in tree:
            continue
        tree.add(net)
        for inst, pin in loads[net]:
            master = components.get(inst, {}).get("master", "")
            if partition.REPEATER.match(master) and pin == "A":
                stack += [net_of.get((inst, "X")), net_of.get((inst, "Y"))]
            elif CLOCK_GATE.match(master) and pin == "CLK":
                stack.append(net_of.get((inst, "GCLK")))
    return tree


def on_chain(components, net_of, loads, flop):
    # A spare flop's SCD must be driven and its Q must reach a chain pin,
    # through buffers if need be.
    driven = [(inst, pin) for inst, pin in loads.get(net_of.get((flop, "SCD")), []) if (inst, pin) != (flop, "SCD")]
    reached = []
    stack = [net_of.get((flop, "Q"))]
    while stack and not reached:
        for inst, pin in loads.get(stack.pop(), []):
            master = components.get(inst, {}).get("master", "")
            if ((pin == "SCD" and partition.SCAN_FLOP.match(master)) or (pin == "A1" and row_top.SELECT.match(master))
                    or pin.startswith(("scan_in[", "scan_out["))):
                reached.append(inst)
            elif partition.REPEATER.match(master) and pin == "A":
                stack += [net_of[(inst, out)] for out in ("X", "Y") if (inst, out) in net_of]
    return bool(driven), bool(reached)


def check_spares(check, layout, masters, settings, status, west, reaches, used=None):
    components = layout["components"]
    mix = dict(zip(settings["spare_group"][::2], (int(count) for count in settings["spare_group"][1::2])))
    ties = (settings["spare_tie_low"][0], settings["spare_tie_high"][0])

    groups = defaultdict(list)
    for name in sorted(components):
        if name.startswith("spare_"):
            found = SPARE_NAME.match(name)
            if check.expect(found, "%s belongs to no spare group" % name):
                groups[found.group(1)].append(name)
    if not check.expect(groups, "no spare cells"):
        return

    # The flow fixes spares FIRM, which the DEF writes as FIXED.
    states = Counter(status.get(name, "unplaced") for members in groups.values() for name in members)
    check.figure("spare cells", "%d in %d groups" % (sum(states.values()), len(groups)), "")
    check.figure("spare placement", " ".join("%s %d" % item for item in sorted(states.items())), "FIXED")
    loose = sorted(name for members in groups.values() for name in members if status.get(name) != "FIXED")
    check.expect(not loose, "%d spare cells not FIXED, such as %s (%s)" %
                 (len(loose), " ".join(loose[:2]), " ".join(status.get(name, "unplaced") for name in loose[:2])))

    centres = {}
    for group, members in sorted(groups.items()):
        label = "spare_g%s" % group
        held = Counter(components[name]["master"] for name in members)
        for master, count in mix.items():
            check.expect(held[master] == count, "%s holds %d %s, not %d" % (label, held[master], master, count))
        for master in sorted(set(held) - set(mix) - set(ties)):
            check.failures.append("%s holds %d %s, which is not in the mix" % (label, held[master], master))
        for tie in ties:
            check.expect(held[tie], "%s has no %s" % (label, tie))
        placed = [placed_box(components[name], masters[components[name]["master"]]) for name in members
                  if components[name]["placed"] and components[name]["master"] in masters]
        if placed:
            centres[label] = ((min(box[0] for box in placed) + max(box[2] for box in placed)) / 2,
                              (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2)

    # Tie fanout
    net_of, loads = net_maps(layout)
    fanout = int(number(settings, "spare_tie_fanout"))
    for members in groups.values():
        for name in members:
            if components[name]["master"] in ties:
                net = next((net_of[(name, pin)] for pin in TIE_PINS if (name, pin) in net_of), None)
                count = len(loads.get(net, [])) - 1
                check.expect(count <= fanout, "%s drives %d inputs, above %d" % (name, count, fanout))

    # Reach from every logic cell
    check.expect(centres, "no spare group is placed")
    farthest = {"west strip": (0.0, "none", 0), "channels and east strip": (0.0, "none", 0)}
    for name, _, box in logic_boxes(layout, masters):
        if name.startswith("spare_") or not centres:
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        where = "west strip" if x < west[2] else "channels and east strip"
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        worst, cell, beyond = farthest[where]
        beyond += distance > reaches[where]
        farthest[where] = (distance, name, beyond) if distance > worst else (worst, cell, beyond)
    for where, (distance, cell, beyond) in farthest.items():
        check.figure("spare reach " + where, "%.2f um (%s)" % (distance, cell), "%.0f um at most" % reaches[where])
        check.expect(not beyond, "%d cells in the %s beyond %.0f um of a spare group, farthest %s at %.2f um" %
                     (beyond, where, reaches[where], cell, distance))

    # Spare flops on the clock and a chain
    tree = clock_tree(components, net_of, loads)
    tied = {net for (inst, pin), net in net_of.items() if pin in TIE_PINS}
    flops = [name for members in groups.values() for name in members if SPARE_FLOP.match(components[name]["master"])]
    for name in flops:
        clock = net_of.get((name, "CLK"))
        check.expect(clock is not None, "%s CLK is not connected" % name)
        check.expect(clock is None or clock not in tied, "%s CLK is tied on %s" % (name, clock))
        check.expect(clock is None or clock in tree, "%s CLK on %s, off the tree of clk" % (name, clock))
        driven, reached = on_chain(components, net_of, loads, name)
        check.expect(driven and reached, "%s is on no scan chain: SCD %s, Q %s" %
                     (name, "driven" if driven else "undriven", "joined" if reached else "reaches no chain pin"))
    check.figure("spare flops on clk and a chain", "%d" % len(flops), "all")

    # Spares that a metal-only change uses leave their ties, and the others
    # keep every input tied.
    if used is None:
        return
    inputs = {}
    for (inst, pin), net in net_of.items():
        if inst in components and components[inst]["master"] not in ties and pin not in SPARE_KEPT_PINS:
            inputs.setdefault(inst, []).append((pin, net))
    for name in sorted(set(used) - set(components)):
        check.failures.append("%s of the change list is not in the layout" % name)
    for group, members in sorted(groups.items()):
        functional = [name for name in members if components[name]["master"] not in ties]
        taken = [name for name in functional if name in used]
        check.figure("spares used and left, g%s" % group, "%d used, %d left" % (len(taken), len(functional) - len(taken)),
                     " ".join(sorted(taken, key=lambda name: int(name.rsplit("_", 1)[1]))) or "none")
        for name in functional:
            pins = [(pin, net) for pin, net in inputs.get(name, []) if SPARE_INPUT.match(pin)]
            on_ties = [pin for pin, net in pins if net in tied]
            if name in used:
                check.expect(not on_ties, "%s is in the change list, but %s still on a tie" %
                             (name, " ".join(sorted(on_ties))))
            else:
                check.expect(len(on_ties) == len(pins), "%s is not in the change list, but %s left its tie" %
                             (name, " ".join(sorted(pin for pin, net in pins if net not in tied))))


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

def check_scan(check, layout, band_master):
    # The row check orders partitions west to east. The 2x2 chain runs
    # through them in the order of BANDS, so the tracing is given that rank
    # as their x.
    rank = {name: index for index, (name, _) in enumerate(BANDS)}
    ranked = dict(layout)
    ranked["components"] = {name: dict(component, x=rank.get(name, len(rank) + component["x"]))
                            if component["master"] == band_master else component
                            for name, component in layout["components"].items()}
    row_top.check_scan(check, ranked, band_master)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

class Steps:
    def __init__(self, check):
        self.check = check
        self.done = []

    def run(self, title, step, *arguments):
        failures, figures = len(self.check.failures), len(self.check.figures)
        result = step(self.check, *arguments)
        self.done.append((title, failures, len(self.check.failures), figures, len(self.check.figures)))
        return result

    def report(self, final):
        check = self.check
        width = max([len(name) for name, _, _ in check.figures] + [8])
        for name, value, limit in check.figures:
            print("%-*s  %-34s  %s" % (width, name, value, limit))
        shown = set()
        for title, first, last, start, end in self.done:
            shown.update(range(first, last))
            for failure in check.failures[first:last]:
                print("FAIL " + failure)
            values = ", ".join("%s %s" % (name, value) for name, value, _ in check.figures[start:end])
            if title == "density" and final:
                print("NOTE density on a final layout, not judged: " + values)
            elif first == last:
                print("PASS %s%s" % (title, ": " + values if values else ""))
        for index, failure in enumerate(check.failures):
            if index not in shown:
                print("FAIL " + failure)
        verdict = "FAIL" if check.failures else "PASS"
        print("FLOORPLAN 2X2 " + verdict)
        return int(verdict == "FAIL")


def main():
    parser = argparse.ArgumentParser(description="2x2 top layout against its floorplan and scan plan")
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files in the flow's order, each overriding those before it")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--band-lef", required=True)
    parser.add_argument("--spare-reach-west", type=float, default=SPARE_REACH_WEST,
                        help="distance in um from a west strip cell to the nearest spare group")
    parser.add_argument("--spare-reach-other", type=float, default=SPARE_REACH_OTHER,
                        help="distance in um from a channel or east strip cell to the nearest spare group")
    parser.add_argument("--changes", help="JSON of a metal-only change list, whose spares must be used")
    parser.add_argument("--final", action="store_true",
                        help="the layout has its clock tree and repairs, so the density bounds are only reported")
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
    arguments = parser.parse_args()

    check = Check()
    steps = Steps(check)
    missing = [path for path in arguments.settings if not os.path.isfile(path)]
    for path in missing:
        check.failures.append("missing file %s" % path)
    if missing:
        return steps.report(arguments.final)
    settings = read_settings(arguments.settings)
    for name in REQUIRED_SETTINGS:
        check.expect(settings.get(name), "%s sets no %s" % (" ".join(arguments.settings), name))
    if check.failures:
        return steps.report(arguments.final)

    lefs = kit_views(arguments.platform, arguments.kit, settings, arguments.band_lef)
    if not row_top.check_inputs(check, arguments.layout, arguments.settings[0], arguments.settings[1:] + lefs):
        return steps.report(arguments.final)
    masters, layers = partition.read_lef(lefs)
    band_master = settings["band_master"][0]
    if not check.expect(band_master in masters, "%s not in %s" % (band_master, arguments.band_lef)):
        return steps.report(arguments.final)
    try:
        layout = partition.read_def(arguments.layout)
        status = row_top.read_status(arguments.layout)
    except (AttributeError, ValueError, IndexError) as error:
        check.failures.append("cannot read %s: %s" % (arguments.layout, error))
        return steps.report(arguments.final)
    steps.run("statements", check_statements, arguments.layout, layout)
    steps.run("cells", check_cells, layout, masters)

    reaches = {"west strip": arguments.spare_reach_west, "channels and east strip": arguments.spare_reach_other}
    core = steps.run("outline", check_outline, layout, settings)
    bands = steps.run("partitions", check_partitions, layout, masters, settings, status, core)
    if core and bands:
        west, east = steps.run("strips", check_strips, settings, core, bands)
        boxes = steps.run("SRAMs", check_macros, layout, masters, settings, status, core, west)
        steps.run("keep-outs", row_top.check_keepouts, layout, masters, boxes, settings)
        steps.run("pins", check_pins, layout, layers, settings, bands, boxes, core)
        used = None
        if arguments.changes:
            used = set(json.load(open(arguments.changes))["spares"].values())
        steps.run("spare cells", check_spares, layout, masters, settings, status, west, reaches, used)
        steps.run("density", check_density, layout, masters, settings, bands, boxes, west, east, arguments.final)
    else:
        check.failures.append("strips, SRAMs, pins, spares and density not checked: no core or partitions")
    steps.run("layers", row_top.check_layers, layers, settings)
    steps.run("scan chains", check_scan, layout, band_master)
    return steps.report(arguments.final)


if __name__ == "__main__":
    sys.exit(main())
