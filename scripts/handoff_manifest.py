#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Hand-off manifest, written and checked
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "manifest.txt"

# Every file of the package and what makes it
GENERATORS = {
    "handoff.rst":                "doc/handoff.rst, copied",
    "szd_band/szd_band.lef":      "views stages of szd_band (flow/szd_band/views.tcl), comment lines dropped",
    "szd_band/szd_band_slow.lib": "views stage szd_band-views_slow, comment lines dropped",
    "szd_band/szd_band_typ.lib":  "views stage szd_band-views_typ, comment lines dropped",
    "szd_band/szd_band_fast.lib": "views stage szd_band-views_fast, comment lines dropped",
    "szd_band/szd_band.v":        "final stage of szd_band (flow/szd_band/final.tcl)",
    "szd_band/szd_band_slow.spef": "final stage of szd_band, scripts/spef_corner.py at slow",
    "szd_band/szd_band_typ.spef": "final stage of szd_band, scripts/spef_corner.py at typ",
    "szd_band/szd_band_fast.spef": "final stage of szd_band, scripts/spef_corner.py at fast",
    "szd_band/szd_band.gds":      "scripts/merge_gds.py on the final DEF of szd_band",
    "szd_band/szd_band_ports.sdc": "constraints/szd_band_ports.sdc, copied",
    "szd_top/szd_top.gds":        "flow/szd_top/merge_gds.py on the final DEF of szd_top and the szd_band GDS",
    "szd_top/szd_top.v":          "final netlists of szd_band and szd_top, joined",
    "szd_top/szd_top_slow.spef":   "final stage of szd_top, scripts/spef_corner.py at slow",
    "szd_top/szd_top_typ.spef":   "final stage of szd_top, scripts/spef_corner.py at typ",
    "szd_top/szd_top_fast.spef":   "final stage of szd_top, scripts/spef_corner.py at fast",
    "szd_top/szd_top_func.sdc":   "constraints/szd_top_func.sdc, copied",
    "szd_top/szd_top_shift.sdc":  "constraints/szd_top_shift.sdc, copied",
    "reports/outline.txt":        "scripts/outline_report.py on the abstract and the final DEFs",
    "reports/flat_func.txt":      "scripts/flat_timing.tcl, func mode",
    "reports/flat_shift.txt":     "scripts/flat_timing.tcl, shift mode",
    "reports/clock_figures.txt":  "scripts/clock_figures.py on the flat clock arrivals",
    "reports/budget.txt":         "scripts/budget_report.py, budgets from scripts/budget_values.tcl",
    "reports/budget_pins.txt":    "scripts/budget_report.py, every partition pin",
    "reports/model_vs_flat.txt":  "scripts/model_compare.py, model hops from scripts/model_timing.tcl",
    "reports/power_ir.txt":       "scripts/power_figures.py on the sign-off reports of both levels",
    "reports/scan_chains.txt":    "scripts/scan_description.py on the final netlists",
    "szd_top_onset/szd_top.gds":  "flow/szd_top/merge_gds.py on the onset ECO's final DEF and the szd_band GDS",
    "szd_top_onset/szd_top.v":    "final netlists of szd_band and the onset ECO top, joined",
    "szd_top_onset/szd_top_slow.spef": "final stage of the onset ECO, scripts/spef_corner.py at slow",
    "szd_top_onset/szd_top_typ.spef": "final stage of the onset ECO, scripts/spef_corner.py at typ",
    "szd_top_onset/szd_top_fast.spef": "final stage of the onset ECO, scripts/spef_corner.py at fast",
    "szd_top_onset/szd_top_func.sdc": "constraints/szd_top_func.sdc, copied",
    "szd_top_onset/szd_top_shift.sdc": "constraints/szd_top_shift.sdc, copied",
    "szd_top_onset/reports/flat_func.txt": "scripts/flat_timing.tcl on the onset ECO top, func mode",
    "szd_top_onset/reports/flat_shift.txt": "scripts/flat_timing.tcl on the onset ECO top, shift mode",
    "szd_top_onset/reports/clock_figures.txt": "scripts/clock_figures.py on the onset ECO top's clock arrivals",
    "szd_top_onset/reports/scan_chains.txt": "scripts/scan_description.py on the onset ECO's final netlists",
    "szd_top_2x2/szd_top.gds":    "flow/szd_top/merge_gds.py on the 2x2 top's final DEF and the szd_band GDS",
    "szd_top_2x2/szd_top.v":      "final netlists of szd_band and the 2x2 top, joined",
    "szd_top_2x2/szd_top_slow.spef": "final stage of the 2x2 top, scripts/spef_corner.py at slow",
    "szd_top_2x2/szd_top_typ.spef": "final stage of the 2x2 top, scripts/spef_corner.py at typ",
    "szd_top_2x2/szd_top_fast.spef": "final stage of the 2x2 top, scripts/spef_corner.py at fast",
    "szd_top_2x2/szd_top_func.sdc": "constraints/szd_top_func.sdc, copied",
    "szd_top_2x2/szd_top_shift.sdc": "constraints/szd_top_shift.sdc, copied",
    "szd_top_2x2/reports/flat_timing.txt": "scripts/flat_timing.tcl on the 2x2 top, func and shift modes",
    "szd_top_2x2/reports/spare_cells.txt": "scripts/spare_list.py on the 2x2 top's final DEF",
    "szd_top_2x2_offset/szd_top.gds": "flow/szd_top/merge_gds.py on the offset ECO's final DEF and the szd_band GDS",
    "szd_top_2x2_offset/szd_top.v": "final netlists of szd_band and the offset ECO top, joined",
    "szd_top_2x2_offset/szd_top_slow.spef": "final stage of the offset ECO, scripts/spef_corner.py at slow",
    "szd_top_2x2_offset/szd_top_typ.spef": "final stage of the offset ECO, scripts/spef_corner.py at typ",
    "szd_top_2x2_offset/szd_top_fast.spef": "final stage of the offset ECO, scripts/spef_corner.py at fast",
    "szd_top_2x2_offset/szd_top_func.sdc": "constraints/szd_top_func.sdc, copied",
    "szd_top_2x2_offset/szd_top_shift.sdc": "constraints/szd_top_shift.sdc, copied",
    "szd_top_2x2_offset/reports/flat_timing.txt": "scripts/flat_timing.tcl on the offset ECO top, func and shift modes",
    "szd_top_2x2_offset/reports/change_list.txt": "scripts/offset_changes.py from eco/offset/cones.txt",
    "szd_top_2x2_offset/reports/spare_cells.txt": "scripts/spare_list.py on the offset ECO's final DEF, used and left",
    "szd_top_2x2_offset/reports/masks.txt": "scripts/mask_xor.py, the ECO's GDS against the 2x2 top's",
    "grade_150/szd_band/szd_band.lef": "views stages of szd_band_150, comment lines dropped",
    "grade_150/szd_band/szd_band_slow.lib": "views stage szd_band_150-views_slow, comment lines dropped",
    "grade_150/szd_band/szd_band_typ.lib": "views stage szd_band_150-views_typ, comment lines dropped",
    "grade_150/szd_band/szd_band_fast.lib": "views stage szd_band_150-views_fast, comment lines dropped",
    "grade_150/szd_band/szd_band.v": "final stage of szd_band_150",
    "grade_150/szd_band/szd_band_slow.spef": "final stage of szd_band_150, scripts/spef_corner.py at slow",
    "grade_150/szd_band/szd_band_typ.spef": "final stage of szd_band_150, scripts/spef_corner.py at typ",
    "grade_150/szd_band/szd_band_fast.spef": "final stage of szd_band_150, scripts/spef_corner.py at fast",
    "grade_150/szd_band/szd_band.gds": "scripts/merge_gds.py on the final DEF of szd_band_150",
    "grade_150/szd_band/szd_band_ports.sdc": "constraints/szd_band_150_ports.sdc, copied",
    "grade_150/szd_top/szd_top.gds": "flow/szd_top/merge_gds.py on the final DEF of szd_top_150 and its szd_band GDS",
    "grade_150/szd_top/szd_top.v": "final netlists of szd_band_150 and szd_top_150, joined",
    "grade_150/szd_top/szd_top_slow.spef": "final stage of szd_top_150, scripts/spef_corner.py at slow",
    "grade_150/szd_top/szd_top_typ.spef": "final stage of szd_top_150, scripts/spef_corner.py at typ",
    "grade_150/szd_top/szd_top_fast.spef": "final stage of szd_top_150, scripts/spef_corner.py at fast",
    "grade_150/szd_top/szd_top_func.sdc": "constraints/szd_top_150_func.sdc, copied",
    "grade_150/szd_top/szd_top_shift.sdc": "constraints/szd_top_shift.sdc, copied",
    "grade_150/reports/flat_timing.txt": "scripts/flat_timing.tcl on both levels of the grade, func and shift modes",
    "grade_150/reports/clock_figures.txt": "scripts/clock_figures.py on the grade's flat clock arrivals",
}

ENTRY = re.compile(r"^([0-9a-f]{64})  (\S+)  (.+)$")
HEADER = re.compile(r"^(commit|tree)\s+(.+)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def package_files(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != MANIFEST:
                found.add(path)
    return found


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

def git(*words):
    return subprocess.run(("git",) + words, check=True, capture_output=True, text=True).stdout


def write(folder):
    present = package_files(folder)
    faults = [f"missing {path}" for path in sorted(set(GENERATORS) - present)]
    faults += [f"extra {path}" for path in sorted(present - set(GENERATORS))]
    if faults:
        return faults

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"differs from the commit in {len(changed)} files: {', '.join(changed)}"
    lines = ["# Hand-off package of szd_top and szd_band", f"commit  {commit}", f"tree    {tree}", ""]
    width = max(len(path) for path in GENERATORS)
    for path in sorted(GENERATORS):
        lines.append(f"{digest(os.path.join(folder, path))}  {path:{width}}  {GENERATORS[path]}")
    with open(os.path.join(folder, MANIFEST), "w") as out:
        out.write("\n".join(lines) + "\n")
    return []


# ------------------------------------------------------------------------------
# Checking
# ------------------------------------------------------------------------------

def check(folder):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        return [f"missing {MANIFEST}"]
    listed = {}
    headers = {}
    faults = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            entry = ENTRY.match(line)
            header = HEADER.match(line)
            if entry:
                listed[entry.group(2)] = entry.group(1)
            elif header:
                headers[header.group(1)] = header.group(2)
            else:
                faults.append(f"{MANIFEST}:{number}: line not read: {line}")
    for key in ("commit", "tree"):
        if key not in headers:
            faults.append(f"{MANIFEST} has no {key} line")

    present = package_files(folder)
    for name in sorted(set(GENERATORS) - set(listed)):
        faults.append(f"not in the manifest: {name}")
    for name in sorted(set(listed) - set(GENERATORS)):
        faults.append(f"listed but no view of the package: {name}")
    for name in sorted(listed):
        if name not in present:
            faults.append(f"missing {name}")
        elif digest(os.path.join(folder, name)) != listed[name]:
            faults.append(f"changed {name}")
    for name in sorted(present - set(listed)):
        faults.append(f"extra {name}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check", "list"))
    parser.add_argument("folder", nargs="?")
    arguments = parser.parse_args()

    if arguments.action == "list":
        print("\n".join(sorted(GENERATORS)))
        return 0
    if not arguments.folder:
        parser.error("write and check need the package's folder")
    try:
        faults = write(arguments.folder) if arguments.action == "write" else check(arguments.folder)
    except (OSError, subprocess.CalledProcessError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"HANDOFF {'MANIFEST' if arguments.action == 'write' else 'CHECK'} {verdict}, "
          f"{len(GENERATORS)} files")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
