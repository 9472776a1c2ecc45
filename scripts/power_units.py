#!/usr/bin/env python3
# ==============================================================================
# power_units.py
# Power groups and unit sums of one sign-off run
# ==============================================================================
#
# Reads a sign-off run's report.json and power/instances.tsv and writes the
# power groups of the level with the sum of each unit, as reStructuredText
# tables for the run records. Every instance is counted in exactly one row,
# and the rows must add up to the run's power_mw, else the script fails.

import argparse
import csv
import json
import re
import sys

GROUPS = (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
          ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
          ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"))

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Cells that the layout flow adds, by the names that its steps give them.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|u_band\d_clk_buffer$)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|remap|input|output|wire)\d+$")
FILL = re.compile(r"^(FILLER_|TAP_|PHY_|ANTENNA_|decap_)")
FLOP = re.compile(r"^sg13g2_s?df\w+$")

# Units of each level: a row's name and the instance prefixes that it holds,
# first match wins. A row marked True holds only the instance of that name.
UNITS = {
    "szd_band": (
        ("history bank 0, macro", ("u_history.u_hist0.u_macro",)),
        ("history bank 0, read register", ("u_history.u_hist0.",)),
        ("history bank 1, macro", ("u_history.u_hist1.u_macro",)),
        ("history bank 1, read register", ("u_history.u_hist1.",)),
        ("history bank 2, macro", ("u_history.u_hist2.u_macro",)),
        ("history bank 2, read register", ("u_history.u_hist2.",)),
        ("history bank 3, macro", ("u_history.u_hist3.u_macro",)),
        ("history bank 3, read register", ("u_history.u_hist3.",)),
        ("history port registers and gates", ("u_history.",)),
        ("pair-weight SRAM, macro", ("u_pair_weights.u_pairw.u_macro",)),
        ("pair-weight SRAM, read register", ("u_pair_weights.u_pairw.",)),
        ("pair-weight buffer and queue", ("u_pair_weights.",)),
        ("lanes (10)", ("g_lane[",)),
        ("operand crossbar", ("u_crossbar.",)),
        ("row register", ("u_row_register.",)),
        ("scorer", ("u_scorer.",)),
        ("sweep sequencer", ("u_sequencer.",)),
        ("chain hop", ("u_chain_hop.",)),
        ("SRAM clear", ("u_clear.",)),
    ),
    "szd_top": (
        ("partition u_band0", ("u_band0",), True),
        ("partition u_band1", ("u_band1",), True),
        ("partition u_band2", ("u_band2",), True),
        ("partition u_band3", ("u_band3",), True),
        ("spectral unit, state SRAM 0", ("u_spectral.u_state0.u_macro",)),
        ("spectral unit, state SRAM 1", ("u_spectral.u_state1.u_macro",)),
        ("spectral unit, logic", ("u_spectral.",)),
        ("band-power unit, weight SRAM", ("u_band_power.u_bpw.u_macro",)),
        ("band-power unit, logic", ("u_band_power.",)),
        ("combiner", ("u_combiner.",)),
        ("acquisition receiver", ("u_receiver.",)),
        ("configuration", ("u_config.",)),
        ("chain transmitter", ("u_chain_tx.",)),
        ("reset control", ("u_reset.",)),
        ("return and clear pipelines", ("u_return_pipe.", "u_clear_pipe.", "u_margin")),
    ),
}

# The onset ECO's top has the release top's units; its new cells carry the
# names of the units that they join (u_config., u_combiner.), and its repair
# buffers count with the flow's cells.
UNITS["szd_top_onset"] = UNITS["szd_top"]

# The 2x2 derivative has the onset ECO's units and its spare cell groups.
UNITS["szd_top_2x2"] = UNITS["szd_top"] + (("spare cells", ("spare_",)),)
UNITS["szd_top_2x2_offset"] = UNITS["szd_top_2x2"]

FLOW_ROWS = ("clock tree buffers", "hold buffers", "repair buffers", "other top-level cells", "fill and taps")


class UnitError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise UnitError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise UnitError(f"{path}: no figures")
    power = report.get("checks", {}).get("power", {}).get("status")
    if power != "pass":
        raise UnitError(f"{path}: check power is {power or 'missing'}")
    for key, _ in GROUPS + (("workload_ns", ""), ("workload_energy_nj", "")):
        if not isinstance(figures.get(key), (int, float)):
            raise UnitError(f"{path}: no figure {key}")
    return report


def unit_of(level, instance, cell):
    for name, prefixes, *exact in UNITS[level]:
        if exact and instance in prefixes:
            return name
        if not exact and any(instance.startswith(prefix) for prefix in prefixes):
            return name
    if "." in instance:
        return "other top-level cells"
    if CLOCK_TREE.match(instance):
        return "clock tree buffers"
    if HOLD.match(instance):
        return "hold buffers"
    if REPAIR.match(instance):
        return "repair buffers"
    if FILL.match(instance) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill and taps"
    return "other top-level cells"


def read_instances(level, path, blocks):
    rows = {}
    try:
        text = open(path, newline="")
    except OSError as error:
        raise UnitError(f"{path}: {error}")
    with text:
        reader = csv.reader(text, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != COLUMNS:
            raise UnitError(f"{path}: header is {header}, expected {list(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise UnitError(f"{path}:{number}: {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise UnitError(f"{path}:{number}: unreadable power {fields[2:]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise UnitError(f"{path}:{number}: {instance} parts do not add up to its total")
            # A hardened block counts with its own run's figure, which its
            # row here does not hold.
            if cell in blocks:
                if total != 0.0:
                    raise UnitError(f"{path}:{number}: block {instance} has {total} mW of its own")
                total = blocks[cell]
            row = rows.setdefault(unit_of(level, instance, cell),
                                  {"cells": 0, "flops": 0, "internal": 0.0, "switching": 0.0,
                                   "leakage": 0.0, "total": 0.0, "flop_total": 0.0})
            row["cells"] += 1
            row["internal"] += internal
            row["switching"] += switching
            row["leakage"] += leakage
            row["total"] += total
            if FLOP.match(cell):
                row["flops"] += 1
                row["flop_total"] += total
    if not rows:
        raise UnitError(f"{path}: no instances")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def level_lines(level, run, blocks):
    report = read_report(f"{run}/report.json")
    figures = report["figures"]
    rows = read_instances(level, f"{run}/power/instances.tsv", blocks)
    total = sum(row["total"] for row in rows.values())
    if abs(total - figures["power_mw"]) > 1e-4 * figures["power_mw"]:
        raise UnitError(f"{run}: instances add up to {total:.4f} mW, the report gives {figures['power_mw']:.4f} mW")

    out = [f"{level}: {run}, verdict {report.get('verdict', 'missing')}", ""]
    out += table(("Group", "mW"), [(label, f"{figures[key]:.3f}") for key, label in GROUPS])
    out += ["", f"Workload {figures['workload_ns']:,.0f} ns, energy {figures['workload_energy_nj']:,.0f} nJ.", ""]
    order = [unit[0] for unit in UNITS[level]] + list(FLOW_ROWS)
    body = []
    for name in order:
        row = rows.get(name)
        if row is None:
            body.append((name, 0, 0, "0.000", "0.000", "0.000", "0.000", "0.000"))
            continue
        body.append((name, f"{row['cells']:,}", f"{row['flops']:,}", f"{row['internal']:.3f}",
                     f"{row['switching']:.3f}", f"{row['leakage']:.4f}", f"{row['flop_total']:.3f}",
                     f"{row['total']:.3f}"))
    body.append(("sum", f"{sum(r['cells'] for r in rows.values()):,}", f"{sum(r['flops'] for r in rows.values()):,}",
                 f"{sum(r['internal'] for r in rows.values()):.3f}", f"{sum(r['switching'] for r in rows.values()):.3f}",
                 f"{sum(r['leakage'] for r in rows.values()):.4f}", f"{sum(r['flop_total'] for r in rows.values()):.3f}",
                 f"{total:.3f}"))
    out += table(("Unit", "Cells", "Flops", "Internal", "Switching", "Leakage", "In flops", "Total mW"), body)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RUN",
                        help="a level and the folder of its sign-off run")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block and the folder of its own sign-off run")
    arguments = parser.parse_args()
    out = []
    try:
        blocks = {}
        for item in arguments.block:
            cell, _, run = item.partition("=")
            if not cell or not run:
                raise UnitError(f"--block {item}: expected CELL=RUN")
            blocks[cell] = read_report(f"{run}/report.json")["figures"]["power_mw"]
        for item in arguments.level:
            level, _, run = item.partition("=")
            if level not in UNITS or not run:
                raise UnitError(f"--level {item}: expected one of {', '.join(UNITS)} with a run folder")
            out += level_lines(level, run, {} if level in blocks else blocks) + [""]
    except UnitError as error:
        print(f"POWER UNITS FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
