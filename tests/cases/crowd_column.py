#!/usr/bin/env python3
# ==============================================================================
# crowd_column.py
# Placed partition with register column B moved onto A
# ==============================================================================

import re
import sys

# Column B starts 455.56 um east of column A, in the DEF's 1000 units a um.
COLUMN_B = (581340, 791320)
SHIFT = 455560

source, target = sys.argv[1], sys.argv[2]
placed = re.compile(r"^(\s*- \S+ \S+ .*\+ PLACED \( )(\d+) (\d+)( \).*)$")
moved = 0
with open(source) as text, open(target, "w") as out:
    for line in text:
        found = placed.match(line)
        if found and COLUMN_B[0] <= int(found.group(2)) < COLUMN_B[1] and int(found.group(3)) > 669380:
            line = "%s%d %s%s\n" % (found.group(1), int(found.group(2)) - SHIFT, found.group(3), found.group(4))
            moved += 1
        out.write(line)
if moved == 0:
    sys.exit("no cell found in column B")
print("moved %d cells from column B onto column A" % moved)
