#!/usr/bin/env python3
# ==============================================================================
# def_splice.py
# Puts the routing of chosen nets into another DEF
# ==============================================================================
"""Replace the NETS entries of the listed nets in a base DEF with their
entries from a routed DEF of the same design. Every other line of the base
is copied unchanged. A listed net missing from either file, or a NETS count
that differs, stops the script."""

import argparse
import sys


class SpliceError(Exception):
    pass


def split_nets(path):
    """Lines before NETS, the NETS entries by name in order, and lines after."""
    lines = open(path).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            if current is not None:
                raise SpliceError(f"{path}: entry {current[0]} has no end")
            current = [line.split()[1], [line]]
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            raise SpliceError(f"{path}: unparsed line in NETS: {line[:60]}")
        if current is not None and line.rstrip().endswith(";"):
            name = current[0]
            if name in entries:
                raise SpliceError(f"{path}: net {name} twice")
            entries[name] = current[1]
            order.append(name)
            current = None
    if current is not None:
        raise SpliceError(f"{path}: entry {current[0]} has no end")
    return lines[:start + 1], order, entries, lines[end:]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = [line.strip() for line in open(args.nets) if line.strip()]
        head, order, base, tail = split_nets(args.base)
        _, routed_order, routed, _ = split_nets(args.routed)
        if len(order) != len(routed_order):
            raise SpliceError(f"NETS counts differ: {len(order)} against {len(routed_order)}")
        by_name = {unescape(name): name for name in order}
        routed_by_name = {unescape(name): name for name in routed_order}
        for name in names:
            if name not in by_name or name not in routed_by_name:
                raise SpliceError(f"net {name} is missing from a DEF")
            base[by_name[name]] = routed[routed_by_name[name]]
    except (SpliceError, OSError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(head) + "\n")
        for name in order:
            out.write("\n".join(base[name]) + "\n")
        out.write("\n".join(tail))
    print(f"def_splice: {len(names)} nets spliced into {len(order)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
