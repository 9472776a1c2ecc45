#!/usr/bin/env python3
# ==============================================================================
# offset_equiv_netlist.py
# ECO netlist with its unused spare cells tied off
# ==============================================================================
"""Prepare a layout netlist with spare cells for the register-by-register
proof against the resynthesized RTL. Spare cells that the change list uses
stay, and each used spare flop takes the name of the register that it
implements in the synthesized netlist. Every other spare gate goes, every
other spare flop becomes a tie-low cell on its Q net, and a spare tie cell
stays only while a kept cell reads its net. A spare gate that the function
needs but the change list does not name then leaves its load undriven or
low, and the proof fails."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_[A-Za-z0-9_]+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)\s*$", re.S)
SPARE = re.compile(r"^spare_g\d+_")
TIE = re.compile(r"^spare_g\d+_tie(lo|hi)\d+$")


class NetlistError(Exception):
    pass


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def pin_nets(body):
    return {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changes", required=True, help="JSON of the change list")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changes = json.load(open(args.changes))
        used = set(changes["spares"].values())
        synth = open(args.synth).read()
        names = {}
        for spare, register in changes["registers"].items():
            found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$_[A-Z0-9_]+_)\s", synth)))
            if len(found) != 1:
                raise NetlistError(f"{register}: {len(found)} registers of that name in the synthesized netlist")
            names[spare] = found[0]

        text = open(args.netlist).read()
        statements = text.split(";")
        kept, ties, removed, tied = [], {}, 0, 0
        output = []
        for statement in statements:
            match = INSTANCE.match(statement)
            name = match.group(2).strip().lstrip("\\").strip() if match else None
            if not match or not SPARE.match(name):
                output.append(statement)
                continue
            master, body = match.group(1), match.group(3)
            pins = pin_nets(body)
            if TIE.match(name):
                ties[name] = (statement, pins)
                output.append(("tie", name))
            elif name in used:
                if name in names:
                    statement = statement.replace(match.group(2), escape(names[name]), 1)
                kept.append(pins)
                output.append(statement)
            elif master.startswith("sg13g2_sdf"):
                if "Q" not in pins:
                    raise NetlistError(f"{name}: spare flop without a Q net")
                output.append(f"\n sg13g2_tielo {escape(name)}(.L_LO({escape(pins['Q'])}))")
                tied += 1
            else:
                output.append("")
                removed += 1
        missing = used - {pins_name for pins_name in used if re.search(r"\b" + re.escape(pins_name) + r"\b", text)}
        if missing:
            raise NetlistError(f"spares of the change list missing from the netlist: {sorted(missing)}")
        read = {net for pins in kept for net in pins.values()}
        kept_ties = 0
        with open(args.out, "w") as out:
            pieces = []
            for piece in output:
                if isinstance(piece, tuple):
                    statement, pins = ties[piece[1]]
                    if set(pins.values()) & read:
                        pieces.append(statement)
                        kept_ties += 1
                    else:
                        pieces.append("")
                    continue
                pieces.append(piece)
            out.write(";".join(piece for piece in pieces if piece != "" or False))
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"offset_equiv_netlist: {error}", file=sys.stderr)
        return 1
    print(f"offset_equiv_netlist: {len(kept)} spares kept, {len(names)} of them flops renamed, "
          f"{tied} spare flops tied low, {removed} spare gates removed, {kept_ties} tie cells kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
