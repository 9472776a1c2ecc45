#!/usr/bin/env python3
# ==============================================================================
# budget_report.py
# Partition port budgets against flat timing
# ==============================================================================

import argparse
import fnmatch
import sys
from collections import defaultdict


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_budget(path):
    """Returns {mode: {"period", "setup", "hold", "latency", "delays"}} from the
    lines that budget_values.tcl prints."""
    modes = defaultdict(lambda: {"delays": []})
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split(None, 2)
            if len(words) < 3:
                raise ReportError(f"{path}:{number}: line not read: {line.strip()}")
            mode, kind, rest = words
            values = rest.split()
            entry = modes[mode]
            if kind == "clock":
                entry["period"] = float(values[2])
            elif kind == "uncertainty":
                entry[values[0]] = float(values[1])
            elif kind == "latency":
                entry["latency"] = float(values[1])
            elif kind in ("input", "output"):
                side, value = values[0], float(values[1])
                patterns = rest.split(None, 2)[2].strip().strip("{}").split()
                entry["delays"].append((kind, side, value, patterns))
            elif kind not in ("derate", "case", "driver", "load"):
                raise ReportError(f"{path}:{number}: unknown record {kind}")
    for mode, entry in modes.items():
        for key in ("period", "setup", "hold", "latency"):
            if key not in entry:
                raise ReportError(f"{path}: mode {mode} has no {key}")
    return modes


def number(word, where):
    if word == "-":
        return None
    try:
        return float(word)
    except ValueError:
        raise ReportError(f"{where}: not a number: {word}")


def read_ports(path):
    ports = []
    with open(path) as lines:
        for index, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[0] != "port":
                raise ReportError(f"{path}:{index}: line not read: {line.strip()}")
            where = f"{path}:{index}"
            ports.append((words[1], words[2], words[3], number(words[4], where), number(words[5], where)))
    if not ports:
        raise ReportError(f"{path}: no partition pins")
    return ports


def read_hop_paths(path):
    """Returns the hops in order and {(from, to, corner, check): slack}."""
    order, slacks = [], {}
    with open(path) as lines:
        for index, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 11 or words[0] != "hop":
                raise ReportError(f"{path}:{index}: line not read: {line.strip()}")
            hop = (words[1], words[2])
            if hop not in order:
                order.append(hop)
            slacks[hop + (words[3], words[4])] = number(words[5], f"{path}:{index}")
    if not order:
        raise ReportError(f"{path}: no hops")
    return order, slacks


def read_arrivals(path):
    flops = defaultdict(list)
    entries = defaultdict(list)
    with open(path) as lines:
        for index, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0] in ("clocks", "parasitics", "launch", "capture"):
                continue
            if len(words) != 5 or words[0] not in ("flop", "entry"):
                raise ReportError(f"{path}:{index}: line not read: {line.strip()}")
            times = (number(words[3], f"{path}:{index}"), number(words[4], f"{path}:{index}"))
            if None in times:
                raise ReportError(f"{path}:{index}: no clock arrival at {words[2]}")
            (flops if words[0] == "flop" else entries)[words[1]].append(times)
    return flops, entries


def mean(values):
    return sum(values) / len(values)


# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

def pin_budget(budget, kind, pin):
    """Latest and earliest arrival that the budget allows, in ns after the
    clock at the registers of the pin's own instance."""
    found = {}
    for delay_kind, side, value, patterns in budget["delays"]:
        if delay_kind == kind and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            found[side] = value
    if set(found) != {"max", "min"}:
        raise ReportError(f"no {kind} budget of both bounds for {pin}")
    if kind == "input":
        return found["max"], found["min"]
    return budget["period"] - found["max"] - budget["setup"], budget["hold"] - found["min"]


class Side:
    def __init__(self, instance, edge, kind):
        self.instance, self.edge, self.kind = instance, edge, kind
        self.pins = 0
        self.constant = 0
        self.late = None
        self.early = None

    def add(self, pin, late, early, limits, reference):
        self.pins += 1
        if late is None or early is None:
            self.constant += 1
            return None
        late_limit, early_limit = limits
        late_margin = late_limit - (late - reference[0])
        early_margin = (early - reference[1]) - early_limit
        if self.late is None or late_margin < self.late[2]:
            self.late = (pin, late - reference[0], late_margin, late_limit)
        if self.early is None or early_margin < self.early[2]:
            self.early = (pin, early - reference[1], early_margin, early_limit)
        return (f"{late - reference[0]:7.3f} {late_limit:7.3f} {late_margin:7.3f} "
                f"{early - reference[1]:8.3f} {early_limit:7.3f} {early_margin:7.3f}")


def fmt(value, width=7):
    return f"{value:{width}.3f}" if value is not None else f"{'-':>{width}}"


def mode_report(mode, budget, ports, order, slacks, flops, top, pins):
    references = {}
    for instance, times in flops.items():
        references[instance] = (mean([time[0] for time in times]), mean([time[1] for time in times]))

    sides = {}
    for instance, edge, pin, late, early in ports:
        if instance not in references:
            raise ReportError(f"{instance}: no flop clock arrivals")
        kind = "output" if edge == "east" else "input"
        key = (instance, edge)
        if key not in sides:
            sides[key] = Side(instance, edge, kind)
        values = sides[key].add(pin, late, early, pin_budget(budget, kind, pin), references[instance])
        pins.append(f"{mode:6} {instance:8} {edge:5} {pin:20} "
                    + (values if values else f"{'constant, no arrival':>46}"))

    lines = [f"Mode {mode}, period {budget['period']:.1f} ns, uncertainty "
             f"{budget['setup']:.2f} ns setup and {budget['hold']:.2f} ns hold", ""]
    header = (f"{'Hop':20} {'Pins':14} {'Count':>5} {'Const':>5}  {'Latest':>7} {'Budget':>7} "
              f"{'Margin':>7} {'Earliest':>8} {'Budget':>7} {'Margin':>7}  {'Setup':>7} {'Hold':>7}  Worst pins")
    lines.append(header)
    over = []
    rows = []
    for hop in order:
        start, end = hop
        edges = []
        if start != top:
            edges.append((start, "east"))
        if end != top:
            edges.append((end, "west"))
        for instance, edge in edges:
            rows.append((f"{start} > {end}", instance, edge, hop))
    for instance in sorted({key[0] for key in sides}):
        if (instance, "side") in sides:
            rows.append(("reset", instance, "side", None))

    for label, instance, edge, hop in rows:
        side = sides.get((instance, edge))
        if side is None or side.late is None:
            raise ReportError(f"{mode}: {instance} {edge} pins have no timed arrival")
        setup = slacks.get(hop + ("slow", "setup")) if hop else None
        hold = slacks.get(hop + ("fast", "hold")) if hop else None
        lines.append(
            f"{label:20} {instance + ' ' + edge:14} {side.pins:5d} {side.constant:5d}  "
            f"{fmt(side.late[1])} {fmt(side.late[3])} {fmt(side.late[2])} {fmt(side.early[1], 8)} "
            f"{fmt(side.early[3])} {fmt(side.early[2])}  {fmt(setup)} {fmt(hold)}  "
            f"{side.late[0]}, {side.early[0]}")
        for value, bound in ((side.late[2], "latest"), (side.early[2], "earliest")):
            if value < 0:
                over.append(f"{mode}, {instance} {edge} pins: {bound} arrival {-value:.3f} ns past "
                            f"the budget")
    return lines, over


def latency_report(budget, flops, entries, top):
    lines = [f"{'Clock pin':14} {'Budget':>7} {'Built slow':>10} {'Built fast':>10} {'Inside slow':>11}"]
    for instance in sorted(flops):
        if instance == top:
            continue
        if instance not in entries:
            raise ReportError(f"{instance}: no arrival at its clk pin")
        branch_late = min(time[0] for time in entries[instance])
        branch_early = min(time[1] for time in entries[instance])
        inside = max(time[0] for time in flops[instance]) - branch_late
        lines.append(f"{instance + '/clk':14} {budget['latency']:7.3f} {branch_late:10.3f} "
                     f"{branch_early:10.3f} {inside:11.3f}")
    return lines


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", required=True, help="values that budget_values.tcl printed")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of flat timing, func mode")
    parser.add_argument("--flat", action="append", required=True, metavar="MODE=FOLDER",
                        help="flat timing folder of a mode, with ports.txt and hop_paths.txt")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", help="file for the table of every pin")
    arguments = parser.parse_args()

    try:
        budgets = read_budget(arguments.budget)
        flops, entries = read_arrivals(arguments.arrivals)
        out = ["Partition port budgets against flat timing",
               "",
               "Arrivals are in ns after the mean clock arrival at the flops of the pin's own",
               "instance: the latest at the slow corner against the setup budget, the earliest",
               "at the fast corner against the hold budget. Inputs are timed at their loads",
               "inside the instance, outputs at their drivers. Setup and hold are the worst",
               "flat slacks of the hop, slow and fast.",
               ""]
        over = []
        pins = [f"{'Mode':6} {'Instance':8} {'Edge':5} {'Pin':20} {'Latest':>7} {'Budget':>7} "
                f"{'Margin':>7} {'Earliest':>8} {'Budget':>7} {'Margin':>7}"]
        for item in arguments.flat:
            mode, _, folder = item.partition("=")
            if mode not in budgets:
                raise ReportError(f"the budget has no mode {mode}")
            order, slacks = read_hop_paths(f"{folder}/hop_paths.txt")
            lines, missed = mode_report(mode, budgets[mode], read_ports(f"{folder}/ports.txt"),
                                        order, slacks, flops, arguments.top, pins)
            out += lines + [""]
            over += missed
        out += ["Clock latency of each partition pin, source latency budget against the built",
                "branch (first cell on the partition's clk net, slow late and fast early) and the",
                "partition's own tree to its latest flop, in ns", ""]
        out += latency_report(budgets[next(iter(budgets))], flops, entries, arguments.top)
        if arguments.pins:
            with open(arguments.pins, "w") as table:
                table.write("\n".join(pins) + "\n")
    except (OSError, ReportError) as error:
        print(f"budget_report: {error}", file=sys.stderr)
        return 1

    # A side past its budget is reported, not failed, because flat timing
    # judges the hop itself.
    out += ["", f"Sides past their budget: {len(over)}"]
    out += [f"  {text}" for text in over]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
