#!/usr/bin/env python3
# ==============================================================================
# spare_list.py
# Spare cells of a layout, read from its DEF
# ==============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter

SPARE_PREFIX = "spare_"
GROUP = re.compile(r"^spare_g(\d+)_")
PLACEMENTS = ("FIXED", "PLACED", "COVER")


class ReadError(Exception):
    pass


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def component_statements(lines, path):
    statement = []
    inside = False
    found = False
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                inside = found = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        statement += words
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    if not found:
        raise ReadError(f"{path}: no COMPONENTS section")
    if inside:
        raise ReadError(f"{path}: COMPONENTS section has no end")


def read_spares(path):
    scale = None
    spares = []
    with open(path) as lines:
        for line in lines:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
                break
            if line.startswith("COMPONENTS"):
                break
        if scale is None:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line before the components")

        for words in component_statements(lines, path):
            if words[0] != "-" or len(words) < 3:
                raise ReadError(f"{path}: component not read: {' '.join(words)}")
            name = words[1].replace("\\", "")
            if not name.startswith(SPARE_PREFIX):
                continue
            group = GROUP.match(name)
            if not group:
                raise ReadError(f"{path}: spare {name} belongs to no group spare_gNN_")
            place = next((index for index, word in enumerate(words) if word in PLACEMENTS), None)
            if place is None or words[place + 1:place + 5:3] != ["(", ")"] or len(words) < place + 6:
                raise ReadError(f"{path}: spare {name} is not placed")
            x, y = (int(word) / scale for word in words[place + 2:place + 4])
            spares.append((name, words[2], x, y, words[place + 5], group.group(1)))

    if not spares:
        raise ReadError(f"{path}: no {SPARE_PREFIX}* instance among the components")
    return sorted(spares, key=lambda spare: (int(spare[5]), natural_key(spare[0])))


# ------------------------------------------------------------------------------
# List and summary
# ------------------------------------------------------------------------------

def report(spares, source, used=None):
    name_width = max(len("Instance"), *(len(spare[0]) for spare in spares))
    master_width = max(len("Master"), *(len(spare[1]) for spare in spares))
    lines = [f"# Spare cells from {source}, written by scripts/spare_list.py",
             "# x and y are the lower-left corner of each placed cell, in um",
             ""]
    heading = f"{'Instance':{name_width}}  {'Master':{master_width}}  {'x':>10}  {'y':>10}  Orient  Group"
    if used is not None:
        lines.insert(2, "# Use is the cell of the change list that a spare implements, or free")
        heading += "  Use"
    lines.append(heading)
    for name, master, x, y, orient, group in spares:
        line = f"{name:{name_width}}  {master:{master_width}}  {x:10.2f}  {y:10.2f}  {orient:6}  {group:5}"
        if used is not None:
            line += "  " + used.get(name, "free")
        lines.append(line.rstrip())

    masters = Counter(spare[1] for spare in spares)
    lines += ["", f"{'Master':{master_width}}  {'Cells':>5}"]
    for master in sorted(masters):
        lines.append(f"{master:{master_width}}  {masters[master]:5d}")
    lines.append(f"{'all':{master_width}}  {len(spares):5d}")

    groups = Counter(spare[5] for spare in spares)
    if used is None:
        lines += ["", f"Group  {'Cells':>5}"]
        for group in sorted(groups, key=int):
            lines.append(f"{group:5}  {groups[group]:5d}")
    else:
        taken = Counter(spare[5] for spare in spares if spare[0] in used)
        lines += ["", f"Group  {'Cells':>5}  {'Used':>5}  {'Left':>5}"]
        for group in sorted(groups, key=int):
            lines.append(f"{group:5}  {groups[group]:5d}  {taken[group]:5d}  {groups[group] - taken[group]:5d}")
    lines += ["", f"{len(spares)} spare cells of {len(masters)} masters in {len(groups)} groups"]
    if used is not None:
        lines.append(f"{len(used)} of them used by the change list")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--changes", help="JSON of a change list, whose spares are marked used")
    arguments = parser.parse_args()

    # The source is named as seen from the working folder, so that a build
    # folder given by an absolute path writes the same list.
    source = os.path.relpath(arguments.def_file)
    if source.startswith(".."):
        source = arguments.def_file
    try:
        spares = read_spares(arguments.def_file)
        used = None
        if arguments.changes:
            used = {spare: cell for cell, spare in json.load(open(arguments.changes))["spares"].items()}
            missing = sorted(set(used) - {spare[0] for spare in spares})
            if missing:
                raise ReadError(f"{arguments.changes}: spares not in the layout: {' '.join(missing)}")
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(report(spares, source, used))
    return 0


if __name__ == "__main__":
    sys.exit(main())
