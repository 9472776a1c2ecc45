#!/usr/bin/env python3
# ==============================================================================
# scan_description.py
# Scan chain order and lengths for the hand-off
# ==============================================================================

import argparse
import sys

import scan_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--protocol", required=True, help="where the shift protocol is written")
    parser.add_argument("netlists", nargs="+", help="the top's netlist last")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        scan_chains.read_netlist(path, modules)
    if arguments.top not in modules:
        print(f"scan_description: no module {arguments.top}", file=sys.stderr)
        return 1

    lengths = {}
    rows = {}
    order = [name for name in modules if name != arguments.top] + [arguments.top]
    try:
        for name in order:
            for chain in range(scan_chains.CHAINS):
                _, inverted, length, segments = scan_chains.trace(modules[name], modules, chain, lengths)
                lengths[(name, chain)] = (length, inverted)
                rows.setdefault(name, []).append((chain, length, inverted, segments))
    except scan_chains.ChainBroken as error:
        print(f"scan_description: {error}", file=sys.stderr)
        return 1

    out = [f"Scan chains of {arguments.top}", "",
           f"Each chain runs from scan_in[k] to scan_out[k]. The shift protocol is given in "
           f"{arguments.protocol}.", ""]
    for name in order:
        out.append(f"{name}")
        out.append(f"{'Chain':>5} {'Flops':>6}  {'Inverted':8}  Order from scan_in to scan_out")
        for chain, length, inverted, segments in rows[name]:
            parts = ", ".join(f"{segment} {flops}" for segment, flops in segments)
            out.append(f"{chain:5d} {length:6d}  {'yes' if inverted else 'no':8}  {parts}")
        out.append("")
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
