#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_top.py
# Placed top against its floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import check_floorplan as partition
from check_floorplan import Check, area, covers, keepout_strip, overlap, pin_edge, placed_box

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

DIE_PLAN = (4520.0, 1507.0)
DIE_PLAN_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
DIE_AREA_MAX = 7.0e6

BAND_COUNT = 4
WEST_STRIP_TOLERANCE = 1.0

# Instance, the setting that names its master, orientation and pin edge
MACROS = [
    ("u_state0", "state_sram", "R90", "east"),
    ("u_state1", "state_sram", "R270", "west"),
    ("u_bpw", "weight_sram", "MX", "north"),
]
KEEPOUT = 2.5

# The west strip is sized for 65 % of the top's estimate, and its register
# column shares that figure. The east strip must keep the width that the
# combiner met timing in, and is held to the density that global placement
# spreads to. The south margin, which is kept for wires, is held to the
# density of its partial blockages.
#
# The clock tree and the repairs add cells after placement, so the density
# bounds hold only for a placed layout. A final layout (--final) reports
# the densities without them: release 1.2's final top reads 66.4 % in the
# west register column.
WEST_DENSITY_MAX = 65.0
EAST_STRIP_MIN = 160.0
UNIT_SHARE_MIN = 0.90

CLOCK_PIN_TOLERANCE = 1.0
RESET_PIN_REACH = 60.0
SCAN_IN_REACH = 200.0
SCAN_OUT_CLEARANCE = 20.0

CHAINS = 4
CHAIN_BALANCE = 0.02
TOP_SIGNAL_LAYER = "TopMetal1"

# The select in front of a chain's first partition
SELECT = re.compile(r"^sg13g2_mux2_\w+$")

WEST_UNITS = re.compile(r"^u_(receiver|config|spectral|band_power|chain_tx)\.")
EAST_UNITS = re.compile(r"^u_combiner\.")

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")
REQUIRED_SETTINGS = ("band_master", "site_width", "row_height", "edge_rows", "south_rows", "north_rows",
                     "channel", "west_strip", "aspect", "state_sram", "weight_sram",
                     "keepout", "west_pin_span", "east_pin_span", "edge_pin_layers",
                     "signal_layers", "place_density", "margin_density")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def check_inputs(check, layout_path, settings_path, lefs):
    missing = [path for path in [layout_path, settings_path] + lefs if not os.path.isfile(path)]
    for path in missing:
        check.failures.append("missing file %s" % path)
    if missing:
        return False
    text = open(layout_path).read()
    for keyword in ("UNITS DISTANCE MICRONS", "DIEAREA", "ROW"):
        check.expect(re.search(r"^%s " % keyword, text, re.M), "%s has no %s" % (layout_path, keyword))
    for name in REQUIRED_SECTIONS:
        check.expect(re.search(r"^%s \d+ ;.*?^END %s" % (name, name), text, re.S | re.M),
                     "%s has no %s section" % (layout_path, name))
    return not check.failures


def read_status(path):
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return {name.replace("\\", ""): status for name, status in
            re.findall(r"^\s*- (\S+) \S+ \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", body, re.M)}


def number(settings, name, index=0):
    return float(settings[name][index])


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def check_outline(check, layout, band, settings):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.figure("die", "%.2f x %.2f um" % (width, height),
                 "%.0f x %.0f um +-%.0f %%" % (DIE_PLAN + (100 * DIE_PLAN_TOLERANCE,)))
    check.expect(abs(width / DIE_PLAN[0] - 1) <= DIE_PLAN_TOLERANCE
                 and abs(height / DIE_PLAN[1] - 1) <= DIE_PLAN_TOLERANCE,
                 "die is %.2f x %.2f um" % (width, height))

    # Height is the partition's plus the south margin, the north rows and one
    # row at each edge. Snapping the partition to the pin tracks can add one
    # more row.
    row_height = number(settings, "row_height")
    rows = 2 * number(settings, "edge_rows") + number(settings, "south_rows") + number(settings, "north_rows")
    expected = band["height"] + rows * row_height
    check.figure("die height", "%.2f um" % height,
                 "%.2f to %.2f um" % (expected, expected + row_height))
    check.expect(expected - 1e-3 <= height <= expected + row_height + 1e-3,
                 "die height is %.2f um, not the partition's %.2f um and %d rows" %
                 (height, band["height"], rows))

    aspect = width / height
    target = number(settings, "aspect")
    check.figure("aspect", "%.3f" % aspect, "%.2f +-%.0f %%" % (target, 100 * ASPECT_TOLERANCE))
    check.expect(abs(aspect / target - 1) <= ASPECT_TOLERANCE, "aspect ratio is %.3f" % aspect)

    check.figure("die area", "%.3f mm2" % (width * height / 1e6), "%.1f mm2" % (DIE_AREA_MAX / 1e6))
    check.expect(width * height <= DIE_AREA_MAX, "die area is %.3f mm2" % (width * height / 1e6))

    rows = layout["rows"]
    if not check.expect(rows, "no rows"):
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

def check_partitions(check, layout, masters, settings, core):
    name = settings["band_master"][0]
    band = masters[name]
    check.figure("partition size", "%.2f x %.2f um" % (band["width"], band["height"]),
                 "%.0f x %.0f um +-%.0f" % (partition.DIE_WIDTH, partition.DIE_HEIGHT, partition.DIE_TOLERANCE))
    check.expect(abs(band["width"] - partition.DIE_WIDTH) <= partition.DIE_TOLERANCE
                 and abs(band["height"] - partition.DIE_HEIGHT) <= partition.DIE_TOLERANCE,
                 "partition view is %.2f x %.2f um" % (band["width"], band["height"]))

    found = sorted((c for c in layout["components"].items() if c[1]["master"] == name),
                   key=lambda item: item[1]["x"])
    names = [instance for instance, _ in found]
    expected = ["u_band%d" % index for index in range(BAND_COUNT)]
    check.figure("partitions west to east", " ".join(names) or "none", " ".join(expected))
    if not check.expect(names == expected, "partitions west to east are %s" % (" ".join(names) or "none")):
        return None

    boxes = []
    for instance, component in found:
        box = placed_box(component, band)
        boxes.append(box)
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        check.expect(orient == "R0", "%s is placed %s, not R0" % (instance, orient))
        check.expect(core is None or covers(core, box), "%s leaves the core" % instance)
        check.expect(abs(component["y"] - found[0][1]["y"]) < 1e-3,
                     "%s at y = %.2f, out of line with u_band0" % (instance, component["y"]))
        for x0, y0, x1, y1 in layout["rows"]:
            if overlap((x0, y0, x1, y0 + number(settings, "row_height")), box):
                check.failures.append("%s: a row runs through it" % instance)
                break

    limit = number(settings, "channel")
    channels = [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    check.figure("channels", " ".join("%.2f" % gap for gap in channels) + " um", "0 to %.1f um" % limit)
    for index, gap in enumerate(channels):
        check.expect(0 < gap <= limit + 1e-3, "channel %d is %.2f um" % (index, gap))
    return boxes


# ------------------------------------------------------------------------------
# Strips
# ------------------------------------------------------------------------------

def check_strips(check, settings, core, bands):
    west = (core[0], core[1], bands[0][0], core[3])
    east = (bands[-1][2], core[1], core[2], core[3])
    margin = (bands[0][0], core[1], bands[-1][2], bands[0][1])

    target = number(settings, "west_strip")
    check.figure("west strip", "%.2f um" % (west[2] - west[0]), "%.1f um +-%.1f" % (target, WEST_STRIP_TOLERANCE))
    check.expect(abs(west[2] - west[0] - target) <= WEST_STRIP_TOLERANCE,
                 "west strip is %.2f um" % (west[2] - west[0]))
    check.figure("east strip", "%.2f um" % (east[2] - east[0]), "%.1f um at least" % EAST_STRIP_MIN)
    check.expect(east[2] - east[0] >= EAST_STRIP_MIN, "east strip is %.2f um" % (east[2] - east[0]))

    lowest = (number(settings, "edge_rows") + number(settings, "south_rows")) * number(settings, "row_height")
    check.figure("south margin", "%.2f um" % bands[0][1], "%.2f um at least" % lowest)
    check.expect(bands[0][1] >= lowest - 1e-3, "south margin is %.2f um" % bands[0][1])
    return west, east, margin


# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

def check_macros(check, layout, masters, settings, status, core, bands, west):
    components = layout["components"]
    site = number(settings, "site_width")
    channel = number(settings, "channel")
    boxes = {}
    for name, setting, orient, facing in MACROS:
        master_name = settings[setting][0]
        found = [c for c in components if c.split(".")[-2:-1] == [name]
                 and components[c]["master"] == master_name]
        if not check.expect(len(found) == 1, "%s: %d instances of %s" % (name, len(found), master_name)):
            continue
        component = components[found[0]]
        box = placed_box(component, masters[master_name])
        edge = pin_edge(component, masters[master_name], box)
        boxes[name] = (box, edge)
        placed = ORIENTATIONS.get(component["orient"], component["orient"])
        check.expect(status.get(found[0]) == "FIXED", "%s is %s, not FIXED" % (name, status.get(found[0])))
        check.expect(placed == orient, "%s is placed %s, not %s" % (name, placed, orient))
        check.expect(edge == facing, "%s pins face %s, not %s" % (name, edge, facing))
        check.expect(covers(layout["die"], box), "%s leaves the die" % name)
        check.expect(covers(west, box), "%s lies outside the west strip" % name)

    # The state SRAMs stand at the north edge, one against the core's west
    # edge and one a channel short of u_band0. The weight SRAM takes the
    # south-west corner.
    if "u_state0" in boxes:
        box = boxes["u_state0"][0]
        check.expect(abs(box[0] - core[0]) <= site and abs(box[3] - core[3]) <= site,
                     "u_state0 is not at the north-west corner of the core")
    if "u_state1" in boxes:
        gap = bands[0][0] - boxes["u_state1"][0][2]
        check.figure("u_state1 to u_band0", "%.2f um" % gap, "%.2f to %.2f um" % (channel, channel + site))
        check.expect(channel - 1e-3 <= gap <= channel + site + 1e-3, "u_state1 ends %.2f um from u_band0" % gap)
        check.expect(abs(boxes["u_state1"][0][3] - core[3]) <= site, "u_state1 is not at the north edge")
    if "u_bpw" in boxes:
        box = boxes["u_bpw"][0]
        check.expect(abs(box[0] - core[0]) <= site and abs(box[1] - core[1]) <= site,
                     "u_bpw is not at the south-west corner of the core")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.expect(not overlap(boxes[first][0], boxes[second][0]), "%s overlaps %s" % (first, second))
    return boxes


def check_keepouts(check, layout, masters, boxes, settings):
    keepout = number(settings, "keepout")
    check.figure("keep-out setting", "%.2f um" % keepout, "%.1f um" % KEEPOUT)
    check.expect(keepout >= KEEPOUT, "keep-out setting is %.2f um" % keepout)

    row_height = number(settings, "row_height")
    strips = {name: keepout_strip(box, edge, KEEPOUT) for name, (box, edge) in boxes.items() if edge}
    for name, strip in strips.items():
        check.expect(any(covers(blockage, strip) for blockage in layout["blockages"]),
                     "%s: no placement blockage along its pin edge" % name)
        for x0, y0, x1, y1 in layout["rows"]:
            if overlap((x0, y0, x1, y0 + row_height), strip):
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
    check.figure("cells in SRAM keep-outs", str(sum(crowded.values())), "0")
    for macro, count in sorted(crowded.items()):
        check.failures.append("%s: %d cells in its keep-out" % (macro, count))


# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

def check_density(check, layout, masters, settings, boxes, west, east, margin, final):
    if len(boxes) != len(MACROS):
        check.failures.append("density not measured: SRAMs missing")
        return
    state0, state1, weight = (boxes[name][0] for name in ("u_state0", "u_state1", "u_bpw"))
    north = min(state0[1], state1[1])
    weight_keepout = keepout_strip(weight, boxes["u_bpw"][1], KEEPOUT)
    parts = {
        "west strip logic": ((west[0], west[1], west[2], north), [weight, weight_keepout], WEST_DENSITY_MAX),
        "west register column": ((state0[2] + KEEPOUT, north, state1[0] - KEEPOUT, west[3]), [],
                                 WEST_DENSITY_MAX),
        "east strip": (east, [], 100 * number(settings, "place_density")),
        "south margin": (margin, [], number(settings, "margin_density")),
    }

    inside = defaultdict(float)
    shares = {"west units": [0, 0], "combiner": [0, 0]}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.failures.append("%s: master %s not in the LEF" % (name, component["master"]))
            continue
        if set(master["class"]) & {"BLOCK", "SPACER", "WELLTAP"}:
            continue
        if not component["placed"]:
            check.failures.append("%s is not placed" % name)
            continue
        box = placed_box(component, master)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for part, (limits, _, _) in parts.items():
            if limits[0] <= x < limits[2] and limits[1] <= y < limits[3]:
                inside[part] += area(box)
        for unit, pattern, strip in (("west units", WEST_UNITS, west), ("combiner", EAST_UNITS, east)):
            if pattern.match(name):
                shares[unit][0] += 1
                shares[unit][1] += int(strip[0] <= x < strip[2] and strip[1] <= y < strip[3])

    for part, (limits, holes, bound) in parts.items():
        free = area(limits) - sum(area(hole) for hole in holes)
        density = 100.0 * inside[part] / free if free > 0 else 100.0
        if final:
            check.figure("density " + part, "%.1f %%" % density, "%.0f %% at placement, not held" % bound)
        else:
            check.figure("density " + part, "%.1f %%" % density, "%.0f %%" % bound)
            check.expect(density <= bound, "%s density is %.1f %%" % (part, density))

    for unit, strip in (("west units", "west strip"), ("combiner", "east strip")):
        count, held = shares[unit]
        share = held / count if count else 0.0
        check.figure("%s in the %s" % (unit, strip), "%.1f %% of %d" % (100 * share, count),
                     "%.0f %%" % (100 * UNIT_SHARE_MIN))
        check.expect(share >= UNIT_SHARE_MIN, "%.1f %% of the %s cells lie in the %s" % (100 * share, unit, strip))


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

def check_pins(check, layout, layers, settings, bands, boxes):
    pins = layout["pins"]
    die = layout["die"]
    horizontal, vertical = settings["edge_pin_layers"][:2]
    band_y, band_height = bands[0][1], bands[0][3] - bands[0][1]
    site = number(settings, "site_width")
    middle = round((die[2] - die[0]) / 2 / site) * site
    channel = number(settings, "channel")

    def side(pin):
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def span(name):
        low, high = (float(value) for value in settings[name][:2])
        return band_y + low * band_height, band_y + high * band_height

    scan_in = (bands[0][0], bands[0][0] + SCAN_IN_REACH)
    scan_out = (boxes["u_bpw"][0][2] + SCAN_OUT_CLEARANCE if "u_bpw" in boxes else die[0],
                bands[0][0] - channel)
    rules = [
        (r"acq_", "west", span("west_pin_span"), "y", horizontal),
        (r"det_", "east", span("east_pin_span"), "y", horizontal),
        (r"clk$", "south", (middle - CLOCK_PIN_TOLERANCE, middle + CLOCK_PIN_TOLERANCE), "x", vertical),
        (r"(rst_n|scan_en)$", "south", (middle - RESET_PIN_REACH, middle + RESET_PIN_REACH), "x", vertical),
        (r"scan_in\[", "south", scan_in, "x", vertical),
        (r"scan_out\[", "south", scan_out, "x", vertical),
    ]

    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    check.expect(not unplaced, "unplaced pins: %s" % " ".join(sorted(unplaced)[:8]))
    counts = defaultdict(int)
    top = layers.get(TOP_SIGNAL_LAYER, (-1, ""))[0]
    for name, pin in sorted(pins.items()):
        if pin["x"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        check.expect(pin["layers"] and all(layers.get(layer, (99, ""))[0] <= top for layer in pin["layers"]),
                     "%s on %s, above %s" % (name, " ".join(pin["layers"]) or "no layer", TOP_SIGNAL_LAYER))
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        if rule is None:
            check.failures.append("%s has no pin rule" % name)
            continue
        pattern, edge, (low, high), axis, layer = rule
        counts[pattern] += 1
        value = pin[axis]
        check.expect(side(pin) == edge, "%s on the %s edge, not the %s" % (name, side(pin), edge))
        check.expect(low - 1e-3 <= value <= high + 1e-3,
                     "%s at %s = %.2f, outside %.2f to %.2f" % (name, axis, value, low, high))
        check.expect(pin["layers"] == [layer], "%s on %s, not %s" % (name, " ".join(pin["layers"]), layer))

    for pattern, edge, (low, high), axis, _ in rules:
        label = pattern.strip("$").replace("\\[", "").replace("(", "").replace(")", "").replace("|", ", ")
        check.figure("%s pins" % label, "%d" % counts[pattern], "%s edge, %s %.1f to %.1f" % (edge, axis, low, high))
        check.expect(counts[pattern], "no %s pins" % label)
    check.expect(counts[r"scan_in\["] == CHAINS and counts[r"scan_out\["] == CHAINS,
                 "%d scan inputs and %d scan outputs" % (counts[r"scan_in\["], counts[r"scan_out\["]))


def check_layers(check, layers, settings):
    signal = settings["signal_layers"][0]
    check.figure("signal layers", signal, "Metal1-%s" % TOP_SIGNAL_LAYER)
    bounds = signal.split("-")
    check.expect(len(bounds) == 2 and bounds[1] == TOP_SIGNAL_LAYER and bounds[0] in layers
                 and layers[bounds[0]][0] <= layers[TOP_SIGNAL_LAYER][0],
                 "signal layers are %s" % signal)


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

def check_scan(check, layout, band_master):
    components = layout["components"]
    net_of = {}
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    plain = sorted(name for name, c in components.items() if partition.PLAIN_FLOP.match(c["master"]))
    check.figure("flops without scan", str(len(plain)), "0")
    check.expect(not plain, "%d flops without scan, such as %s" % (len(plain), " ".join(plain[:2])))
    flops = {name for name, c in components.items() if partition.SCAN_FLOP.match(c["master"])}
    bands = sorted((name for name, c in components.items() if c["master"] == band_master),
                   key=lambda name: components[name]["x"])

    def successors(net, wanted):
        # Follows repeaters, and scan_en selects from their A1 input, from a
        # net to the pins that it reaches, with parity and the selects passed
        found = []
        seen = set()
        stack = [(net, 0, ())]
        while stack:
            current, parity, selects = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" or wanted(inst, pin, master):
                    found.append(((inst, pin), parity, selects))
                elif partition.REPEATER.match(master) and pin == "A":
                    for out in ("X", "Y"):
                        if (inst, out) in net_of:
                            stack.append((net_of[(inst, out)], parity ^ int(out == "Y"), selects))
                elif SELECT.match(master) and pin == "A1" and (inst, "X") in net_of:
                    stack.append((net_of[(inst, "X")], parity, selects + (inst,)))
        return found

    def chain_pin(inst, pin, master):
        return (pin == "SCD" and inst in flops) or (master == band_master and pin.startswith("scan_in["))

    def reaches(net, inst, pin):
        return any(target == (inst, pin) for target, _, _ in
                   successors(net, lambda i, p, m: (i, p) == (inst, pin)))

    # Each chain starts at one top flop, which reaches the first partition
    # through a select that scan_en switches to it and that passes scan_in
    # otherwise, as the RTL joins them. No top flop stands between partitions.
    visited = set()
    lengths = []
    head_selects = []
    for chain in range(CHAINS):
        port_net = net_of.get(("PIN", "scan_in[%d]" % chain))
        net = port_net
        check.expect(net is not None, "scan_in[%d] drives no net" % chain)
        passed = []
        length = 0
        since = 0
        ended = False
        while net is not None and not ended:
            reached = [(target, selects) for target, _, selects in successors(net, chain_pin)
                       if target[0] != "PIN" or target[1].startswith("scan_out")]
            where = "after %s" % (passed[-1] if passed else "scan_in[%d]" % chain)
            if length:
                where = "after %d top flops" % length
            if not check.expect(len(reached) == 1, "chain %d: %d successors %s" % (chain, len(reached), where)):
                break
            (inst, pin), selects = reached[0]
            if inst == "PIN":
                check.expect(pin == "scan_out[%d]" % chain, "chain %d ends on %s" % (chain, pin))
                ended = True
            elif inst in bands:
                expected = bands[len(passed)] if len(passed) < len(bands) else None
                if not check.expect(inst == expected and pin == "scan_in[%d]" % chain,
                                    "chain %d enters %s/%s %s" % (chain, inst, pin, where)):
                    break
                if not passed:
                    joined = len(selects) == 1 and reaches(port_net, selects[0], "A0")
                    if not check.expect(since == 1 and joined,
                                        "chain %d enters %s/%s after %d top flops, %s" %
                                        (chain, inst, pin, since,
                                         "through a scan_en select" if joined else
                                         "without a scan_en select from scan_in[%d]" % chain)):
                        break
                    head_selects.extend(selects)
                elif not check.expect(since == 0 and not selects,
                                      "chain %d enters %s/%s after %d top flops" % (chain, inst, pin, since)):
                    break
                passed.append(inst)
                since = 0
                net = net_of.get((inst, "scan_out[%d]" % chain))
                check.expect(net is not None, "%s/scan_out[%d] drives no net" % (inst, chain))
            else:
                if not check.expect(inst not in visited and not selects,
                                    "chain %d passes %s twice or through a select" % (chain, inst)):
                    break
                visited.add(inst)
                length += 1
                since += 1
                net = net_of.get((inst, "Q"))
        check.expect(passed == bands, "chain %d passes %s, not %s" % (chain, " ".join(passed) or "no partition",
                                                                      " ".join(bands)))
        check.expect(ended, "chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)

    check.figure("top flops per chain", " ".join(str(n) for n in lengths), "%d chains within %.0f %%" %
                 (CHAINS, 100 * CHAIN_BALANCE))
    check.expect(len(visited) == len(flops), "%d of %d scan flops on no chain" % (len(flops) - len(visited), len(flops)))
    check.figure("scan flops on a chain", "%d of %d" % (len(visited), len(flops)), "all")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= CHAIN_BALANCE * max(lengths), "chains differ in length")

    def enable_pin(inst, pin, master):
        return pin == "SCE" or (master == band_master and pin == "scan_en") or (inst in head_selects and pin == "S")

    enables = {(inst, "SCE") for inst, c in components.items()
               if inst in flops or c["master"].startswith("sg13g2_slgcp")}
    enables |= {(inst, "scan_en") for inst in bands}
    enables |= {(inst, "S") for inst in head_selects}
    reached = {target: parity for target, parity, _ in successors(net_of.get(("PIN", "scan_en")), enable_pin)}
    missing = [target for target in enables if reached.get(target) != 0]
    check.figure("scan enable loads", "%d of %d" % (len(enables) - len(missing), len(enables)), "all")
    check.expect(enables and not missing, "%d scan enable pins not driven true from scan_en" % len(missing))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def report(check):
    width = max([len(name) for name, _, _ in check.figures] + [8])
    for name, value, limit in check.figures:
        print("%-*s  %-26s  %s" % (width, name, value, limit))
    for failure in check.failures:
        print("FAIL " + failure)
    print("check_floorplan_top: %s, %d failures" % ("FAIL" if check.failures else "PASS", len(check.failures)))
    return 1 if check.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--band-lef", required=True)
    parser.add_argument("--final", action="store_true",
                        help="the layout has its clock tree and repairs, which the densities' bounds leave out")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    arguments = parser.parse_args()

    check = Check()
    if not os.path.isfile(arguments.settings):
        check.failures.append("missing file %s" % arguments.settings)
        return report(check)
    settings = partition.read_settings(arguments.settings)
    for name in REQUIRED_SETTINGS:
        check.expect(name in settings, "%s sets no %s" % (arguments.settings, name))
    if check.failures:
        return report(check)

    # The platform has no view of the 256x16 SRAM, which comes from the kit
    # as the flow reads it.
    views = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(views, "sg13g2_tech.lef"), os.path.join(views, "sg13g2_stdcell.lef")]
    for name in ("state_sram", "weight_sram"):
        view = os.path.join(views, settings[name][0] + ".lef")
        if not os.path.isfile(view):
            view = os.path.join(arguments.kit, "sg13g2_sram", "lef", settings[name][0] + ".lef")
        lefs.append(view)
    lefs.append(arguments.band_lef)
    if not check_inputs(check, arguments.layout, arguments.settings, lefs):
        return report(check)

    masters, layers = partition.read_lef(lefs)
    band_master = settings["band_master"][0]
    if not check.expect(band_master in masters, "%s not in %s" % (band_master, arguments.band_lef)):
        return report(check)
    layout = partition.read_def(arguments.layout)
    status = read_status(arguments.layout)

    core = check_outline(check, layout, masters[band_master], settings)
    bands = check_partitions(check, layout, masters, settings, core)
    if core and bands:
        west, east, margin = check_strips(check, settings, core, bands)
        boxes = check_macros(check, layout, masters, settings, status, core, bands, west)
        check_keepouts(check, layout, masters, boxes, settings)
        check_density(check, layout, masters, settings, boxes, west, east, margin, arguments.final)
        check_pins(check, layout, layers, settings, bands, boxes)
    else:
        check.failures.append("strips, SRAMs, density and pins not checked: no core or partition row")
    check_layers(check, layers, settings)
    check_scan(check, layout, band_master)
    return report(check)


if __name__ == "__main__":
    sys.exit(main())
