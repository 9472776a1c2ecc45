#!/usr/bin/env python3
# ==============================================================================
# spef_corner.py
# Parasitics of one corner from the nominal extraction
# ==============================================================================
#
# The kit's platform ships one set of extraction rules, at nominal. The
# corners of the hand-off take its capacitance 12% up (slow, max RC) and
# 12% down (fast, min RC), the spread that the timing corners of the
# sign-off use for this kit; resistance stays nominal. The scale goes into
# the capacitance unit of the header, so every value stays as extracted.
#
#   spef_corner.py NOMINAL.spef CORNER OUT.spef

import os
import re
import sys

SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_corner.py NOMINAL.spef CORNER OUT.spef")
    source, corner, target = sys.argv[1:]
    if corner not in SCALES:
        sys.exit(f"spef_corner.py: unknown corner {corner}, not one of {' '.join(SCALES)}")
    scale = SCALES[corner]
    found = 0
    with open(source) as text, open(target + ".tmp", "w") as out:
        for number, line in enumerate(text):
            match = UNIT.match(line)
            if match and number < 100:
                value = float(match.group(1)) * scale
                line = f"*C_UNIT {value:g} {match.group(2)}\n"
                found += 1
            out.write(line)
    if found != 1:
        sys.exit(f"spef_corner.py: {source} has {found} capacitance units in its header, not one")
    os.replace(target + ".tmp", target)


if __name__ == "__main__":
    main()
