#!/usr/bin/env python3
# ==============================================================================
# model_compare.py
# Hop slacks through the partition's Liberty against flat timing
# ==============================================================================

import argparse
import sys
from statistics import mean

CHECKS = (("slow", "setup"), ("fast", "hold"), ("slow", "hold"), ("fast", "setup"))


class CompareError(Exception):
    pass


def number(word, where):
    if word == "-":
        raise CompareError(f"{where}: no value")
    try:
        return float(word)
    except ValueError:
        raise CompareError(f"{where}: not a number: {word}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_paths(path):
    """Returns the hops in order and {(from, to, corner, check): path}."""
    order, paths = [], {}
    with open(path) as lines:
        for index, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0] == "MODEL":
                continue
            if words[0] == "FAIL":
                raise CompareError(f"{path}:{index}: {line.strip()}")
            if len(words) != 11 or words[0] != "hop":
                raise CompareError(f"{path}:{index}: line not read: {line.strip()}")
            where = f"{path}:{index}"
            hop = (words[1], words[2])
            if hop not in order:
                order.append(hop)
            slack, arrival, required, crossing = (number(word, where) for word in words[5:9])
            paths[hop + (words[3], words[4])] = {
                "slack": slack, "arrival": arrival, "required": required, "crossing": crossing,
                "start": words[9], "end": words[10]}
    if not order:
        raise CompareError(f"{path}: no hops")
    return order, paths


def read_ports(path):
    ports = {}
    with open(path) as lines:
        for index, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[0] != "port":
                raise CompareError(f"{path}:{index}: line not read: {line.strip()}")
            late = None if words[4] == "-" else float(words[4])
            early = None if words[5] == "-" else float(words[5])
            ports[(words[1], words[2], words[3])] = (late, early)
    return ports


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def required_at_crossing(path):
    """The time by which (setup) or after which (hold) the data must cross the
    partition edge, so that slack is this minus the crossing or the reverse."""
    return path["required"] - (path["arrival"] - path["crossing"])


def split(flat, model, check):
    """The slack difference, model less flat, as the part that the launching
    side gives and the part that the capturing side gives."""
    sign = 1 if check == "setup" else -1
    launch = -sign * (model["crossing"] - flat["crossing"])
    capture = sign * (required_at_crossing(model) - required_at_crossing(flat))
    return launch, capture


def port_offsets(flat_ports, model_ports, edge):
    late, early = [], []
    for key, (model_late, model_early) in model_ports.items():
        if key[1] != edge or key not in flat_ports:
            continue
        flat_late, flat_early = flat_ports[key]
        if None in (flat_late, model_late, flat_early, model_early):
            continue
        late.append(model_late - flat_late)
        early.append(model_early - flat_early)
    return late, early


def mode_report(mode, flat_folder, model_folder):
    order, flat = read_paths(f"{flat_folder}/hop_paths.txt")
    model_order, model = read_paths(f"{model_folder}/hop_paths.txt")
    if order != model_order:
        raise CompareError(f"{mode}: the hops differ, flat {order}, model {model_order}")

    lines = [f"Mode {mode}", "",
             f"{'Hop':20} {'Check':11} {'Flat':>7} {'Model':>7} {'Model-flat':>10} "
             f"{'Launch':>7} {'Capture':>7}"]
    largest = None
    for hop in order:
        for corner, check in CHECKS:
            key = hop + (corner, check)
            if key not in flat or key not in model:
                raise CompareError(f"{mode}: no {corner} {check} path for {hop[0]} > {hop[1]}")
            difference = model[key]["slack"] - flat[key]["slack"]
            launch, capture = split(flat[key], model[key], check)
            lines.append(f"{hop[0] + ' > ' + hop[1]:20} {check + ' ' + corner:11} "
                         f"{flat[key]['slack']:7.3f} {model[key]['slack']:7.3f} {difference:10.3f} "
                         f"{launch:7.3f} {capture:7.3f}")
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, key, launch, capture)

    difference, key, launch, capture = largest
    lines += ["", f"Largest difference: {difference:+.3f} ns, {key[0]} > {key[1]}, {key[3]} at {key[2]}, "
                  f"{launch:+.3f} ns from the launching side and {capture:+.3f} ns from the capturing side"]
    for label, paths in (("flat", flat), ("model", model)):
        path = paths[key]
        lines.append(f"  {label:5} {path['start']} to {path['end']}, crossing at {path['crossing']:.3f} ns, "
                     f"slack {path['slack']:.3f} ns")

    flat_ports = read_ports(f"{flat_folder}/ports.txt")
    model_ports = read_ports(f"{model_folder}/ports.txt")
    lines += ["", "Arrival at the partition pins, model less flat, over every timed pin, in ns", "",
              f"{'Pins':12} {'Count':>5} {'Latest: min':>11} {'mean':>7} {'max':>7} "
              f"{'Earliest: min':>13} {'mean':>7} {'max':>7}"]
    for edge, label in (("east", "outputs"), ("west", "inputs")):
        late, early = port_offsets(flat_ports, model_ports, edge)
        if not late:
            raise CompareError(f"{mode}: no timed {label} in both runs")
        lines.append(f"{label:12} {len(late):5d} {min(late):11.3f} {mean(late):7.3f} {max(late):7.3f} "
                     f"{min(early):13.3f} {mean(early):7.3f} {max(early):7.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=FLAT,MODEL",
                        help="flat and model timing folders of a mode")
    arguments = parser.parse_args()

    out = ["Partition hops, top timed with the partition's Liberty against flat timing",
           "",
           "Slacks in ns. Launch and capture split the difference at the partition edge:",
           "the launching side gives the change of arrival where the path crosses it, the",
           "capturing side the change of the time required there. A positive difference",
           "means that the model reads more slack than flat timing.",
           ""]
    try:
        for item in arguments.mode:
            mode, _, folders = item.partition("=")
            flat_folder, _, model_folder = folders.partition(",")
            if not flat_folder or not model_folder:
                raise CompareError(f"--mode {item}: give MODE=FLAT,MODEL")
            out += mode_report(mode, flat_folder, model_folder) + [""]
    except (OSError, CompareError) as error:
        print(f"model_compare: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
