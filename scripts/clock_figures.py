#!/usr/bin/env python3
# ==============================================================================
# clock_figures.py
# Insertion delay and skew from flat clock arrivals
# ==============================================================================

import argparse
import sys

# Targets of the specification, in ns
TOP_INSERTION        = 5.1
PARTITION_INSERTION  = 2.7
SKEW                 = 0.6
PARTITION_PIN_SPREAD = 0.2

# The partition's outputs hold 0.3 ns (a minimum output delay of -0.3 ns),
# which covers no more skew than this between the port registers of a hop.
PORT_REGISTER_SKEW  = 0.3

CORNERS = (("slow", "late"), ("fast", "early"))


# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

def read_arrivals(path):
    header = {}
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("clocks", "parasitics"):
                header[words[0]] = " ".join(words[1:])
                continue
            if len(words) != 5 or words[0] not in ("flop", "entry", "launch", "capture"):
                raise ValueError(f"{path}:{number}: line not read: {line.strip()}")
            kind, where, pin = words[:3]
            try:
                times = tuple(float(word) for word in words[3:])
            except ValueError:
                raise ValueError(f"{path}:{number}: no arrival at {pin}")
            rows.append((kind, where, pin, times))
    return header, rows


def spread(first, second):
    return max(abs(max(first) - min(second)), abs(max(second) - min(first)))


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def figures(rows, top):
    flops = [row for row in rows if row[0] == "flop"]
    if not flops:
        yield "insertion delay, top clk to every flop", None, TOP_INSERTION, "no flop arrivals"
        return

    late = [row[3][0] for row in flops]
    yield "insertion delay, top clk to every flop", max(late), TOP_INSERTION, "slow, late"

    partitions = sorted({row[1] for row in flops if row[1] != top})
    for partition in partitions:
        entries = [row[3][0] for row in rows if row[0] == "entry" and row[1] == partition]
        own = [row[3][0] for row in flops if row[1] == partition]
        label = f"insertion delay, {partition}/clk to its flops"
        if not entries:
            yield label, None, PARTITION_INSERTION, "no arrival at the partition's clk pin"
        else:
            yield label, max(own) - min(entries), PARTITION_INSERTION, "slow, late"

    # A hierarchical pin has no arrival of its own, so each partition's clk
    # pin is timed at the earliest load on the clk net inside it.
    pins = {}
    for partition in partitions:
        entries = [row[3] for row in rows if row[0] == "entry" and row[1] == partition]
        if entries:
            pins[partition] = entries
    missing = [partition for partition in partitions if partition not in pins]
    for index, (corner, side) in enumerate(CORNERS):
        label = "spread, partition clk pins"
        if missing:
            yield label, None, PARTITION_PIN_SPREAD, f"no arrival at {missing[0]}/clk"
            continue
        first = [min(times[index] for times in arrivals) for arrivals in pins.values()]
        yield label, max(first) - min(first), PARTITION_PIN_SPREAD, f"{corner}, {side}"

    for index, (corner, side) in enumerate(CORNERS):
        times = [row[3][index] for row in flops]
        yield "skew, every flop", max(times) - min(times), SKEW, f"{corner}, {side}"

    hops = []
    for row in rows:
        if row[0] in ("launch", "capture") and row[1] not in hops:
            hops.append(row[1])
    if not hops:
        yield "skew, port registers of each hop", None, PORT_REGISTER_SKEW, "no hop registers"
    for hop in hops:
        launch = [row[3] for row in rows if row[0] == "launch" and row[1] == hop]
        capture = [row[3] for row in rows if row[0] == "capture" and row[1] == hop]
        label = f"skew, port registers {hop.replace('>', ' to ')}"
        if not launch or not capture:
            yield label, None, PORT_REGISTER_SKEW, "launch or capture registers missing"
            continue
        for index, (corner, side) in enumerate(CORNERS):
            value = spread([times[index] for times in launch], [times[index] for times in capture])
            yield label, value, PORT_REGISTER_SKEW, f"{corner}, {side}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", type=int, required=True,
                        help="partition instances that must have figures")
    arguments = parser.parse_args()

    try:
        header, rows = read_arrivals(arguments.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("CLOCK FIGURES FAIL")
        return 1

    print(f"Clocks: {header.get('clocks', 'not stated')}")
    print(f"Parasitics: {header.get('parasitics', 'not stated')}")
    print()
    print(f"{'Figure':52} {'ns':>7} {'target':>7}  {'result':6} corner")

    failed = 0
    counted = 0
    for label, value, target, note in figures(rows, arguments.top):
        if header.get("clocks") != "propagated":
            value, note = None, "clock trees not built, so the clocks are ideal"
        if label.startswith("insertion delay, ") and "/clk" in label:
            counted += 1
        passed = value is not None and value <= target
        failed += not passed
        shown = f"{value:7.3f}" if value is not None else "      -"
        print(f"{label:52} {shown} {target:7.2f}  {'PASS' if passed else 'FAIL':6} {note}")

    if counted != arguments.partitions:
        print(f"FAIL {counted} partitions have figures, {arguments.partitions} expected")
        failed += 1

    print()
    print("CLOCK FIGURES FAIL" if failed else "CLOCK FIGURES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
