#!/usr/bin/env python3
# ==============================================================================
# eco_frozen_except.py
# Frozen-check exceptions from the ECO's change lists
# ==============================================================================
"""Write the except list of a sign-off configuration's [frozen] table from
the patch stage's change list: the gates removed from the changed cones and
the new flops, each by its exact name as sign-off prints it, without the
database's escapes. With --check, compare instead and fail on any
difference."""

import argparse
import re
import sys


def entries(changes):
    removed, flops = [], []
    for line in open(changes):
        words = line.split()
        if len(words) == 2 and words[0] == "removed":
            removed.append(words[1].replace("\\", ""))
        elif len(words) == 2 and words[0] == "flop":
            flops.append(words[1].replace("\\", ""))
    if not removed or not flops:
        raise SystemExit(f"eco_frozen_except: {changes} lists {len(removed)} removed cells and {len(flops)} flops")
    return removed, flops


def block(removed, flops):
    lines = ["except = ["]
    lines += [f'  "{name}",' for name in removed]
    lines += [f'  "{name}",' for name in flops]
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changes", required=True, help="patch_changes.txt of the patch stage")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = open(args.config).read()
    pattern = re.compile(r"^except = \[\n(?:  .*\n)*\]", re.M)
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"eco_frozen_except: {args.config} has no single except list")
    removed, flops = entries(args.changes)
    wanted = block(removed, flops)
    current = pattern.search(text).group(0)
    if args.check:
        if current != wanted:
            old = set(re.findall(r'"([^"]+)"', current))
            new = set(re.findall(r'"([^"]+)"', wanted))
            print(f"eco_frozen_except: {args.config} lists {len(old - new)} names the ECO no longer changes "
                  f"and misses {len(new - old)}, such as {sorted(new - old)[:3] or sorted(old - new)[:3]}")
            sys.exit(1)
        print(f"eco_frozen_except: {len(removed)} removed cells and {len(flops)} flops, as listed")
        return
    open(args.config, "w").write(pattern.sub(lambda match: wanted, text))
    print(f"eco_frozen_except: wrote {len(removed)} removed cells and {len(flops)} flops")


if __name__ == "__main__":
    main()
