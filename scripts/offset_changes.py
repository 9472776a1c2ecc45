#!/usr/bin/env python3
# ==============================================================================
# offset_changes.py
# Change list of a metal-only ECO on spare cells
# ==============================================================================
"""Read the hand-mapped cones (eco/offset/cones.txt), pick a free spare of the
right master for each cell, nearest to the cells that it connects to, and
write the change list: one row for each pin that moves, with its old and new
net. Every anchor net and pin is checked against the routed netlist, and a
spare that is not tied off is never taken."""

import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import Netlist, lef_directions  # noqa: E402

MASTERS = {
    "inv":   ("sg13g2_inv_2", ["A"], "Y"),
    "nand2": ("sg13g2_nand2_2", ["A", "B"], "Y"),
    "nor2":  ("sg13g2_nor2_2", ["A", "B"], "Y"),
    "a21oi": ("sg13g2_a21oi_2", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    "mux2":  ("sg13g2_mux2_2", ["A0", "A1", "S"], "X"),
    "xor2":  ("sg13g2_xor2_1", ["A", "B"], "X"),
    "buf":   ("sg13g2_buf_4", ["A"], "X"),
    "sdff":  ("sg13g2_sdfrbp_1", ["D"], "Q"),
}
SPARE = re.compile(r"^spare_g(\d+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g\d+_tie(lo|hi)\d+_net$")
ORIENTS = {}
LATE_WEIGHT = 4.0
MACRO_SIZES = {}
PIN_CENTRES = {}


class ChangeError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_cones(path):
    cells, rewires, avoided = [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] in ("cell", "flop") and len(words) >= 5:
            kind = words[2]
            if kind not in MASTERS or (words[0] == "flop") != (kind == "sdff"):
                raise ChangeError(f"{where}: unknown kind {kind}")
            late = words[-1] == "late"
            if late:
                words = words[:-1]
            pins = dict(word.split("=", 1) for word in words[4:])
            if sorted(pins) != sorted(MASTERS[kind][1]):
                raise ChangeError(f"{where}: {kind} takes {MASTERS[kind][1]}, not {sorted(pins)}")
            cells.append({"name": words[1], "kind": kind, "output": words[3], "inputs": pins,
                          "flop": words[0] == "flop", "late": late})
        elif words[0] == "rewire" and len(words) == 4:
            rewires.append({"instance": words[1], "pin": words[2], "net": words[3]})
        elif words[0] == "avoid" and len(words) == 2:
            avoided.append(words[1])
        else:
            raise ChangeError(f"{where}: unparsed line")
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        raise ChangeError(f"{path}: a cell name is used twice")
    return cells, rewires, avoided


def read_places(path):
    """Component origins in um, and the placement status of each."""
    places = {}
    scale = None
    inside = False
    statement = ""
    for line in open(path):
        if scale is None:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
        if not inside:
            inside = line.startswith("COMPONENTS")
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(4)) / scale, int(match.group(5)) / scale, match.group(3))
            ORIENTS[name] = match.group(6)
        statement = ""
    if scale is None or not places:
        raise ChangeError(f"{path}: no units or no placed components")
    return places


def read_pin_rects(paths, masters):
    """Metal1 rectangles of each pin of the spare masters, in um."""
    rects = collections.defaultdict(list)
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and layer == "Metal1" and words[0] == "RECT":
                rects[(macro, pin)].append(tuple(float(word) for word in words[1:5]))
            elif macro and pin and words[:2] == ["END", pin]:
                pin = layer = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return rects, sizes


def read_metal2(path, layer="Metal2"):
    """Straight segments of the given layer in the DEF's regular wiring, by net, in um."""
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise ChangeError(f"{path}: no NETS section")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    segments = []
    for entry in text[start:end].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for statement in re.split(r"\bNEW\b|\+ ROUTED", entry):
            statement = statement.strip()
            if not statement.startswith(layer + " "):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            last_x = last_y = None
            coordinates = []
            for x, y in points:
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                coordinates.append((last_x / scale, last_y / scale))
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                segments.append((name.group(1).replace("\\", ""), min(x0, x1), min(y0, y1),
                                 max(x0, x1), max(y0, y1)))
    return segments


def segment_buckets(segments, size=20.0):
    buckets = collections.defaultdict(list)
    for segment in segments:
        for column in range(int(segment[1] // size), int(segment[3] // size) + 1):
            buckets[column].append(segment)
    return buckets, size


def blocked_pins(spare, master, orient, places, rects, sizes, buckets, own_nets, used, reach=0.1):
    """Pins of a spare each of whose Metal1 rectangles lies under another
    net's Metal2, where no via can land."""
    x, y, _ = places[spare]
    width, height = sizes[master]
    table, size = buckets
    nearby = [segment for column in range(int(x // size) - 1, int((x + width) // size) + 2)
              for segment in table.get(column, []) if segment[0] not in own_nets]
    blocked = []
    for (name, pin), boxes in sorted(rects.items()):
        if name != master or pin not in used:
            continue
        free = False
        for x0, y0, x1, y1 in boxes:
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            left, bottom, right, top = x + x0, y + y0, x + x1, y + y1
            covered = any(segment[1] - reach <= right and segment[3] + reach >= left
                          and segment[2] - reach <= top and segment[4] + reach >= bottom
                          for segment in nearby)
            if not covered:
                free = True
                break
        if not free:
            blocked.append(pin)
    return blocked


# ------------------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------------------

def free_spares(netlist, places, reserved, access=None):
    """Spares whose inputs are all on tie nets, and whose pins a via can
    reach, by master."""
    free = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if not SPARE.match(name) or name in reserved:
            continue
        kinds = [kind for kind, entry in MASTERS.items() if entry[0] == master]
        if not kinds:
            continue
        data_pins = MASTERS[kinds[0]][1]
        if all(TIE_NET.match(pins.get(pin, "")) for pin in data_pins):
            if name not in places:
                raise ChangeError(f"{name} has no place in the DEF")
            if access and master in access["sizes"]:
                own = set(pins.values())
                used = set(data_pins) | {MASTERS[kinds[0]][2]} | ({"Q_N"} if kinds[0] == "sdff" else set())
                blocked = blocked_pins(name, master, access["orients"][name], places, access["rects"],
                                       access["sizes"], access["buckets"], own, used)
                if blocked:
                    access["blocked"][name] = blocked
                    continue
            free[master].append(name)
    return free


def read_pin_centres(paths):
    """Size of every LEF macro and the centre of each pin's first shape."""
    sizes, centres = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and (macro, pin) not in centres:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                centres[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
    return sizes, centres


def pin_place(netlist, places, name, pin):
    """Place of an instance's pin, from its origin, orientation and LEF."""
    x, y, _ = places[name]
    master = netlist.cells[name][0]
    centre = PIN_CENTRES.get((master, pin))
    size = MACRO_SIZES.get(master)
    orient = ORIENTS.get(name, "N")
    if not centre or not size or orient not in ("N", "S", "FN", "FS"):
        return (x, y)
    px, py = centre
    width, height = size
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return (x + px, y + py)


def pin_places(netlist, places, net, skip):
    """Places of the pins on a net, other than those of cells in skip."""
    points = []
    driver = netlist.driver.get(net)
    members = list(netlist.loads.get(net, []))
    if driver and driver[0] != "<port>":
        members.append(driver)
    for name, pin in members:
        if name in skip or name not in places:
            continue
        points.append(pin_place(netlist, places, name, pin))
    return points


def choose(cells, rewires, netlist, places, free):
    by_name = {cell["name"]: cell for cell in cells}
    chosen = {}

    def output_names(cell):
        return {cell["output"], "@" + cell["name"], "@" + cell["name"] + "_n"}

    def neighbours(cell):
        """Cells that drive this cell's inputs, and cells that it drives."""
        found = []
        for other in cells:
            if other is cell:
                continue
            if set(cell["inputs"].values()) & output_names(other):
                found.append(other)
            elif set(other["inputs"].values()) & output_names(cell):
                found.append(other)
        return found

    def anchors(cell):
        spares = set(chosen.values())
        points = []
        for net in cell["inputs"].values():
            if not net.startswith("@") and net in netlist.driver:
                points += pin_places(netlist, places, net, spares)
        for rewire in rewires:
            if rewire["net"] in output_names(cell):
                points.append(pin_place(netlist, places, rewire["instance"], rewire["pin"]))
        return points

    def target(cell, depth=3):
        points = anchors(cell)
        for other in neighbours(cell):
            if other["name"] in chosen:
                points.append(places[chosen[other["name"]]][:2])
            elif depth > 0 and not points:
                try:
                    points.append(target(other, depth - 1))
                except ChangeError:
                    pass
        if not points:
            raise ChangeError(f"{cell['name']}: nothing placed to aim at")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Two passes: the first aims at the anchors alone, the second also at the
    # spares that the first chose.
    for round_number in range(2):
        taken = set()
        picks = {}
        for cell in cells:
            x, y = target(cell)
            master = MASTERS[cell["kind"]][0]
            options = [name for name in free.get(master, []) if name not in taken]
            if not options:
                raise ChangeError(f"{cell['name']}: no free {master} is left")
            best = min(options, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
            taken.add(best)
            picks[cell["name"]] = best
        chosen = picks

    # Then moves and swaps between spares of one master, while they shorten
    # the sum of each cell's distances to the cells and spares it connects
    # to. A cell on a late path counts LATE_WEIGHT times.
    def cost(assignment):
        total = 0.0
        for cell in cells:
            x, y = places[assignment[cell["name"]]][:2]
            points = anchors(cell)
            for other in neighbours(cell):
                points.append(places[assignment[other["name"]]][:2])
            weight = LATE_WEIGHT if cell["late"] else 1.0
            total += weight * sum(abs(x - px) + abs(y - py) for px, py in points)
        return total

    best_cost = cost(chosen)
    improved = True
    while improved:
        improved = False
        for cell in cells:
            master = MASTERS[cell["kind"]][0]
            used = {spare: name for name, spare in chosen.items()}
            for option in free.get(master, []):
                trial = dict(chosen)
                if option in used:
                    trial[used[option]] = chosen[cell["name"]]
                trial[cell["name"]] = option
                trial_cost = cost(trial)
                if trial_cost < best_cost - 1e-6:
                    chosen, best_cost, improved = trial, trial_cost, True
                    used = {spare: name for name, spare in chosen.items()}
    del by_name
    return chosen


# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

def changes(cells, rewires, netlist, chosen):
    rows = []
    outputs = {}
    for cell in cells:
        master, _, output_pin = MASTERS[cell["kind"]]
        spare = chosen[cell["name"]]
        pins = netlist.cells[spare][1]
        if cell["flop"]:
            net = pins.get(output_pin)
            if not net:
                raise ChangeError(f"{spare}: spare flop has no Q net")
            outputs["@" + cell["name"]] = net
            inverted = "@" + cell["name"] + "_n"
            if any(inverted in other["inputs"].values() for other in cells):
                if pins.get("Q_N"):
                    raise ChangeError(f"{spare}: spare output Q_N is already on {pins['Q_N']}")
                name = "eco_" + cell["name"] + "_n"
                outputs[inverted] = name
                rows.append((spare, "Q_N", "-", name))
        else:
            if pins.get(output_pin):
                raise ChangeError(f"{spare}: spare output is already on {pins[output_pin]}")
            if cell["output"] in netlist.driver or cell["output"] in netlist.loads:
                raise ChangeError(f"{cell['output']}: new net exists already")
            outputs[cell["output"]] = cell["output"]
            rows.append((spare, output_pin, "-", cell["output"]))

    def resolve(net):
        if net.startswith("@"):
            return outputs[net]
        if net in outputs:
            return net
        if net not in netlist.driver:
            raise ChangeError(f"{net}: no such driven net in the routed netlist")
        return net

    for cell in cells:
        spare = chosen[cell["name"]]
        pins = netlist.cells[spare][1]
        for pin, net in sorted(cell["inputs"].items()):
            rows.append((spare, pin, pins[pin], resolve(net)))
    for rewire in rewires:
        instance = rewire["instance"]
        if instance not in netlist.cells:
            raise ChangeError(f"{instance}: no such cell")
        old = netlist.cells[instance][1].get(rewire["pin"])
        if not old:
            raise ChangeError(f"{instance}/{rewire['pin']}: pin is not connected")
        rows.append((instance, rewire["pin"], old, resolve(rewire["net"])))
    seen = set()
    for instance, pin, _, _ in rows:
        if (instance, pin) in seen:
            raise ChangeError(f"{instance}/{pin} changes twice")
        seen.add((instance, pin))
    return rows


def spare_reach(cells, rewires, netlist, places, chosen, rows):
    """Longest Manhattan distance from each spare to a pin it connects to."""
    at = {}
    for instance, pin, _, net in rows:
        if instance in netlist.cells and instance in places:
            at.setdefault(net, []).append(pin_place(netlist, places, instance, pin))
    reach = {}
    for cell in cells:
        spare = chosen[cell["name"]]
        x, y, _ = places[spare]
        nets = {net for instance, _, _, net in rows if instance == spare}
        points = []
        for net in nets:
            points += pin_places(netlist, places, net, {spare}) + at.get(net, [])
        reach[cell["name"]] = max((abs(x - px) + abs(y - py) for px, py in points), default=0.0)
    return reach


def touched_nets(rows):
    nets = set()
    for _, _, old, new in rows:
        if old != "-":
            nets.add(old)
        nets.add(new)
    return sorted(nets)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reserve", action="append", default=[],
                        help="spare that must stay as it is")
    parser.add_argument("--out", required=True, help="change list")
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells, rewires, avoided = read_cones(args.cones)
        netlist = Netlist(args.netlist, lef_directions(args.lef))
        places = read_places(args.def_path)
        sizes_all, centres = read_pin_centres(args.lef)
        MACRO_SIZES.update(sizes_all)
        PIN_CENTRES.update(centres)
        rects, sizes = read_pin_rects(args.lef, {entry[0] for entry in MASTERS.values()})
        access = {"rects": rects, "sizes": sizes, "orients": ORIENTS, "blocked": {},
                  "buckets": segment_buckets(read_metal2(args.def_path))}
        free = free_spares(netlist, places, set(args.reserve) | set(avoided), access)
        chosen = choose(cells, rewires, netlist, places, free)
        rows = changes(cells, rewires, netlist, chosen)
    except (ChangeError, OSError) as error:
        print(f"offset_changes: {error}", file=sys.stderr)
        return 1

    nets = touched_nets(rows)
    reach = spare_reach(cells, rewires, netlist, places, chosen, rows)
    new_nets = sorted({new for _, _, old, new in rows if new not in netlist.driver and new not in netlist.loads})
    registers = {chosen[cell["name"]]: cell["output"] for cell in cells if cell["flop"]}

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/offset_changes.py from eco/offset/cones.txt\n")
        out.write(f"# {'instance':<22} {'pin':<4} {'from':<28} to\n")
        for instance, pin, old, new in rows:
            out.write(f"  {instance:<22} {pin:<4} {old:<28} {new}\n")

    groups = collections.Counter(int(SPARE.match(name).group(1)) for name in chosen.values())
    free_left = collections.Counter()
    for master, names in free.items():
        for name in names:
            if name not in chosen.values():
                free_left[int(SPARE.match(name).group(1))] += 1
    with open(args.report, "w") as out:
        out.write("# Generated by scripts/offset_changes.py\n")
        out.write(f"{'cell':<14} {'kind':<6} {'spare':<16} {'x um':>9} {'y um':>9} {'reach um':>9}\n")
        for cell in cells:
            spare = chosen[cell["name"]]
            x, y, _ = places[spare]
            out.write(f"{cell['name']:<14} {cell['kind']:<6} {spare:<16} {x:9.2f} {y:9.2f} "
                      f"{reach[cell['name']]:9.1f}\n")
        out.write("\nspares not taken, a pin under another net's Metal2\n")
        for name, pins in sorted(access["blocked"].items()):
            out.write(f"  {name:<16} {' '.join(pins)}\n")
        out.write(f"\npins changed      {len(rows)}\n")
        out.write(f"spares used       {len(chosen)}\n")
        out.write(f"new nets          {len(new_nets)}\n")
        out.write(f"nets touched      {len(nets)}\n")
        out.write("\ngroup  used  free\n")
        for group in sorted(set(groups) | set(free_left)):
            out.write(f"g{group:02d}   {groups[group]:5d} {free_left[group]:5d}\n")

    with open(args.json, "w") as out:
        json.dump({"spares": chosen, "registers": registers, "rows": rows, "nets": nets,
                   "new_nets": new_nets}, out, indent=1, sort_keys=True)
    print(f"offset_changes: {len(rows)} pins, {len(chosen)} spares, {len(nets)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
