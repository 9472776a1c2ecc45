#!/usr/bin/env python3
# ==============================================================================
# signoff_excerpt.py
# Short record of one sign-off report
# ==============================================================================

import argparse
import json
import os
import sys

# Figures kept in the record, besides every figure that a goal or the
# record check names
FIGURES = (
    "setup_slack_ns", "hold_slack_ns",
    "setup_slack_func_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns",
    "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns",
    "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
    "cell_area_um2", "core_area_um2", "die_area_um2", "die_width_um", "die_height_um",
    "synth_cells", "placed_cells", "all_levels_cells", "utilisation_pct",
    "power_mw", "ir_drop_pct", "drc_violations", "router_violations",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "bench_detect_latency", "bench_max_detect_latency", "bench_sweep_cycles",
)

# Checks whose items go into the record in full
ITEM_CHECKS = ("goals", "record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="one line that names the run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.report):
        print("signoff_excerpt: no report %s" % arguments.report)
        return 2
    report = json.load(open(arguments.report))
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            print("signoff_excerpt: %s has no %s" % (arguments.report, key))
            return 2

    checks = report["checks"]
    named = set()
    for check in ITEM_CHECKS:
        for item in checks.get(check, {}).get("items", []):
            named.add(item["name"])

    figures = {}
    for name in FIGURES + tuple(sorted(named)):
        if name in report["figures"] and name not in figures:
            figures[name] = report["figures"][name]
    # Every goal names a figure. The record check also has items of its own
    # (listed, measured) that name none, so only the goals are held to it.
    goals = {item["name"] for item in checks.get("goals", {}).get("items", [])}
    missing = sorted(name for name in goals
                     if name not in report["figures"] and name not in checks)
    if missing:
        print("signoff_excerpt: goal figures missing from the report: %s" % " ".join(missing))
        return 1

    excerpt = {
        "run": arguments.run,
        "generated": "by scripts/signoff_excerpt.py from %s" % arguments.report,
        "version": report.get("version", ""),
        "verdict": report["verdict"],
        "release": report.get("release", False),
        "not_run": report.get("not_run", []),
        "figures": figures,
        "checks": {name: check["status"] for name, check in checks.items()},
    }
    for check in ITEM_CHECKS:
        if check in checks:
            excerpt[check] = [{"name": item["name"], "status": item["status"], "text": item["text"]}
                              for item in checks[check].get("items", [])]

    with open(arguments.out, "w") as handle:
        json.dump(excerpt, handle, indent=1)
        handle.write("\n")
    print("signoff_excerpt: %s %s, %d figures, goals %s" % (
        report.get("name", ""), report["verdict"], len(figures), checks.get("goals", {}).get("status", "absent")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
