#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py
# Partition abstract against a released one
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------


def read_macro(path, name):
    """Size, and the direction and shapes of each pin, of one LEF macro."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            macro = words[1]
            continue
        if macro != name:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin and in_port and words[0] == "RECT":
            if layer is None:
                sys.exit(f"{path}:{number}: RECT before LAYER in pin {pin}")
            box = tuple(round(float(value), 3) for value in words[1:5])
            pins[pin]["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif pin and words[0] == "END" and in_port:
            in_port = False
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            macro = None
    if size is None:
        sys.exit(f"{path}: no macro {name} with a SIZE")
    if not pins:
        sys.exit(f"{path}: macro {name} has no pins")
    return size, pins


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--macro", default="szd_band")
    args = parser.parse_args()

    ref_size, ref_pins = read_macro(args.reference, args.macro)
    new_size, new_pins = read_macro(args.candidate, args.macro)

    faults = []
    if ref_size != new_size:
        faults.append(f"size {new_size[0]} x {new_size[1]}, released {ref_size[0]} x {ref_size[1]}")
    for pin in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {pin} missing")
    for pin in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {pin} not in the released abstract")
    for pin in sorted(set(ref_pins) & set(new_pins)):
        ref, new = ref_pins[pin], new_pins[pin]
        if ref["direction"] != new["direction"]:
            faults.append(f"pin {pin} direction {new['direction']}, released {ref['direction']}")
        if sorted(ref["shapes"]) != sorted(new["shapes"]):
            faults.append(f"pin {pin} moved: {sorted(new['shapes'])}, released {sorted(ref['shapes'])}")

    print(f"{args.macro}: {len(new_pins)} pins, size {new_size[0]} x {new_size[1]} um, "
          f"against {len(ref_pins)} pins released")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"LEF COMPARE FAIL ({len(faults)} differences)")
        sys.exit(1)
    print("LEF COMPARE PASS")


if __name__ == "__main__":
    main()
