#!/usr/bin/env python3
# ==============================================================================
# power_figures.py
# Power and IR drop of each level from sign-off
# ==============================================================================

import argparse
import hashlib
import json
import sys

POWER = (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
         ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
         ("combinational_power_mw", "combinational"), ("macro_power_mw", "macros"))


class FigureError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_report(name, report_path, layout_def):
    try:
        with open(report_path) as text:
            report = json.load(text)
    except FileNotFoundError:
        raise FigureError(f"no sign-off report {report_path}: run make signoff")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise FigureError(f"{report_path}: no {key}")

    # Power and IR drop are worked out from the DEF, so the run must have
    # read this very DEF. The GDS is not compared, because every merge
    # writes its date into it.
    recorded = report["inputs"].get(f"build/{name}/final.def")
    if recorded is None:
        raise FigureError(f"{report_path}: the run did not read build/{name}/final.def")
    if recorded != digest(layout_def):
        raise FigureError(f"{report_path}: the run judged another {layout_def}; run the sign-off again")

    for check in ("power", "ir"):
        status = report["checks"].get(check, {}).get("status")
        if status != "pass":
            raise FigureError(f"{report_path}: check {check} is {status or 'missing'}")
    figures = report["figures"]
    for key, _ in POWER + (("ir_drop_pct", ""), ("ir_drop_mv", "")):
        if key not in figures:
            raise FigureError(f"{report_path}: no figure {key}")

    ran = [check for check in report["checks"] if check not in report.get("not_run", [])]
    lines = [f"{name}: sign-off {report['verdict']}"
             + ("" if not report.get("not_run") else f" with {', '.join(ran)} run"),
             f"  {'Power (mW)':16} " + " ".join(f"{label:>13}" for _, label in POWER),
             f"  {'':16} " + " ".join(f"{figures[key]:13.3f}" for key, _ in POWER),
             f"  static IR drop, worst rail: {figures['ir_drop_pct']:.4f} % ({figures['ir_drop_mv']:.3f} mV)"]
    for item in report["checks"]["ir"]["items"] + report["checks"]["power"]["items"]:
        lines.append(f"  {item['name']}: {item['text']}")
    for check in ("power", "ir"):
        for note in report["checks"][check].get("notes", []):
            lines.append(f"  note: {note}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT,DEF")
    arguments = parser.parse_args()

    out = ["Power and static IR drop of each level, from the sign-off run of the same layout", ""]
    try:
        for item in arguments.level:
            name, _, paths = item.partition("=")
            parts = paths.split(",")
            if len(parts) != 2:
                raise FigureError(f"--level {item}: give NAME=REPORT,DEF")
            report, layout_def = parts
            out += level_report(name, report, layout_def) + [""]
    except (OSError, ValueError, FigureError) as error:
        print(f"power_figures: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
