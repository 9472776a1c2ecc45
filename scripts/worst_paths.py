#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py
# Worst timing paths of a level, by class
# ==============================================================================

import argparse
import json
import re
import sys
import textwrap

TITLES = {
    "szd_band": "partition",
    "szd_top": "top",
}

CHECKS = (
    ("setup_func", "setup", "func", "slow"),
    ("hold_func", "hold", "func", "fast"),
    ("setup_shift", "setup", "shift", "slow"),
    ("hold_shift", "hold", "shift", "fast"),
)

# Cells that the layout adds carry no module path. A run of them between two
# cells of one module is counted with that module.
REPAIR = re.compile(r"^(fanout|rebuffer|load_slew|split|hold|wire|max_length|input|output|"
                    r"remap|buffer|place|clkbuf|clkload|antenna)\w*$")
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.(accumulator|result|product|sum)_")

PIN_ROW = re.compile(r"^\s*(?:\d+\s+-?[\d.]+\s+)?(?:-?[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+"
                     r"([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TEXT_ROW = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z].*?)\s*$")
SLACK_ROW = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------

class Path:
    def __init__(self):
        self.start = self.end = self.kind = None
        self.arrival = []
        self.required = []
        self.slack = None


def read_paths(path):
    """Every path of a report_checks report, in the order given."""
    paths = []
    current = None
    section = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if not text.strip() or text.startswith("#") or set(text.strip()) == {"-"}:
                continue
            if text.startswith("Startpoint: "):
                if current is not None and current.slack is None:
                    raise ReportError(f"{where}: path from {current.start} has no slack")
                current = Path()
                current.start = text.split()[1]
                paths.append(current)
                section = "head"
                continue
            if current is None:
                raise ReportError(f"{where}: line outside a path: {text.strip()}")
            if section == "head":
                if text.startswith("Endpoint: "):
                    current.end = text.split()[1]
                elif text.startswith("Path Type: "):
                    current.kind = text.split()[2]
                elif text.startswith(("Path Group: ", "Corner: ", "Scene: ", "Mode: ")) or \
                        text.strip().startswith("("):
                    pass
                elif text.split()[:2] == ["Fanout", "Cap"] or text.split()[:2] == ["Delay", "Time"]:
                    section = "arrival"
                else:
                    raise ReportError(f"{where}: header line not read: {text.strip()}")
                continue
            if section == "done":
                raise ReportError(f"{where}: line after the slack: {text.strip()}")

            slack = SLACK_ROW.match(text)
            if slack:
                current.slack = float(slack.group(1))
                section = "done"
                continue
            pin = PIN_ROW.match(text)
            if pin:
                delay, time, _, name, cell = pin.groups()
                row = ("pin", float(delay), float(time), name, cell)
            else:
                words = TEXT_ROW.match(text)
                if not words:
                    raise ReportError(f"{where}: line not read: {text.strip()}")
                delay, time, label = words.groups()
                row = ("text", float(delay) if delay else None, float(time), label)
            if section == "arrival":
                current.arrival.append(row)
                if row[0] == "text" and row[3] == "data arrival time":
                    section = "required"
            elif section == "required":
                current.required.append(row)
                if row[0] == "text" and row[3] == "data required time":
                    section = "summary"
            elif section == "summary":
                if row[0] != "text" or row[3] not in ("data required time", "data arrival time"):
                    raise ReportError(f"{where}: summary line not read: {text.strip()}")
    if not paths:
        raise ReportError(f"{path}: no path")
    if paths[-1].slack is None:
        raise ReportError(f"{path}: path from {paths[-1].start} has no slack")
    for found in paths:
        if found.end is None or not found.arrival or not found.required:
            raise ReportError(f"{path}: path from {found.start} is incomplete")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def owner(name):
    if "." in name:
        return name.rsplit(".", 1)[0]
    return None


# ------------------------------------------------------------------------------
# Stages and class
# ------------------------------------------------------------------------------

class Summary:
    """Launch, data stages and capture of one path."""

    def __init__(self, path):
        rows = path.arrival
        pins = [row for row in rows if row[0] == "pin"]
        if not pins:
            raise ReportError(f"path from {path.start} has no pins")
        external = [index for index, row in enumerate(rows)
                    if row[0] == "text" and row[3] == "input external delay"]
        if external:
            first = external[0]
            self.launch = rows[first - 1][2] if first > 0 else 0.0
            self.input_delay = rows[first][1]
            data = [row for row in rows[first + 1:] if row[0] == "pin"]
            self.start_cell = "in"
            self.clock_to_output = None
        else:
            start_pins = [index for index, row in enumerate(rows)
                          if row[0] == "pin" and instance(row[3]) == path.start]
            if not start_pins:
                raise ReportError(f"path from {path.start}: startpoint pin not found")
            first = start_pins[0]
            self.launch = rows[first][2]
            self.input_delay = None
            self.start_cell = rows[first][4]
            data = [row for row in rows[first + 1:] if row[0] == "pin"]
            if not data:
                raise ReportError(f"path from {path.start}: no data pins")
            self.clock_to_output = data[0]
            data = data[1:]
        if not data:
            raise ReportError(f"path from {path.start}: no endpoint pin")
        self.end_row = data[-1]
        self.cells = data[:-1]
        self.arrival = [row for row in rows if row[0] == "text" and row[3] == "data arrival time"][0][2]

        required = path.required
        clock_pins = [row for row in required if row[0] == "pin"]
        self.capture = clock_pins[-1][2] if clock_pins else None
        self.adjustments = [(row[3], row[1]) for row in required
                            if row[0] == "text" and row[1] is not None
                            and row[3] not in ("clock clk (rise edge)", "clock clk (fall edge)",
                                               "clock source latency", "data required time")]
        self.required = [row for row in required if row[0] == "text" and row[3] == "data required time"][0][2]

    def stages(self):
        """Cells grouped by module. Repair cells between two cells of one
        module join it, and other runs of them form a stage of their own."""
        labels = [owner(instance(row[3])) if not REPAIR.match(instance(row[3])) else None
                  for row in self.cells]
        for index, label in enumerate(labels):
            if label is None:
                before = next((labels[back] for back in range(index - 1, -1, -1) if labels[back]), None)
                after = next((labels[ahead] for ahead in range(index + 1, len(labels)) if labels[ahead]),
                             None)
                if before is not None and before == after:
                    labels[index] = before
        groups = []
        for label, row in zip(labels, self.cells):
            name = label or "buffers and top-level cells"
            if groups and groups[-1][0] == name:
                groups[-1][1] += 1
                groups[-1][2] += row[1]
                groups[-1][3] = row[2]
            else:
                groups.append([name, 1, row[1], row[2]])
        return groups


def path_class(path, summary, mode):
    end_pin, end_cell = summary.end_row[3], summary.end_row[4]
    rows = summary.cells + [summary.end_row]
    partition_pins = [row[3].split("/", 1)[1] for row in rows if row[4] == "szd_band"]
    ports = [name for name, cell in ((path.start, summary.start_cell), (end_pin, end_cell))
             if cell in ("in", "out")]
    if mode == "shift" and (end_pin.endswith("/SCD") or
                            any(pin.startswith("scan_") for pin in partition_pins)):
        return "scan"
    if summary.start_cell.startswith("RM_"):
        return "SRAM read"
    if end_cell.startswith("RM_"):
        return "SRAM write"
    if any(pin.startswith(("chain_", "score_")) for pin in partition_pins) or \
            any(port.startswith(("chain_", "score_")) for port in ports):
        return "hop"
    if ports or partition_pins:
        return "I/O"
    if any(instance(row[3]).startswith("u_crossbar.") for row in rows) or path.start.startswith("u_crossbar."):
        return "crossbar"
    lane = LANE.match(instance(end_pin))
    if lane:
        return "lane accumulator" if lane.group(1) in ("accumulator", "result") else "lane product"
    return f"register, {owner(instance(end_pin)) or 'top level'}"


# ------------------------------------------------------------------------------
# Own timing
# ------------------------------------------------------------------------------

def read_classes(path, mode):
    rows = []
    done = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if text == f"PATH CLASSES {mode} DONE":
                done = True
                continue
            words = text.split("\t")
            if len(words) != 6 or words[0] != mode or words[2] not in ("setup", "hold"):
                raise ReportError(f"{path}:{number}: line not read: {text}")
            slack = None if words[3] == "-" else float(words[3])
            rows.append((mode, words[1], words[2], slack, words[4], words[5]))
    if not done:
        raise ReportError(f"{path}: the run did not finish")
    return rows


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + [""]


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def excerpt(title, path, summary, path_class_name):
    lines = [f"{title}: {path_class_name}", ""]
    lines.append(f"start     {path.start} ({summary.start_cell})")
    lines.append(f"end       {summary.end_row[3]} ({summary.end_row[4]})")
    lines.append(f"slack     {path.slack:.3f} ns")
    lines.append("")
    lines.append(f"{'stage':56} {'cells':>5} {'delay':>7} {'time':>8}")
    if summary.input_delay is not None:
        lines.append(f"{'clock at the reference register':56} {'':5} {'':7} {summary.launch:8.3f}")
        lines.append(f"{'input delay':56} {'':5} {summary.input_delay:7.3f} "
                     f"{summary.launch + summary.input_delay:8.3f}")
    else:
        lines.append(f"{'launch clock at the startpoint':56} {'':5} {'':7} {summary.launch:8.3f}")
        row = summary.clock_to_output
        lines.append(f"{'clock to ' + row[3].rsplit('/', 1)[1]:56} {1:5} {row[1]:7.3f} {row[2]:8.3f}")
    for name, count, delay, time in summary.stages():
        lines.append(f"{name[:56]:56} {count:5} {delay:7.3f} {time:8.3f}")
    lines.append(f"{'wire to the endpoint':56} {'':5} {summary.end_row[1]:7.3f} {summary.end_row[2]:8.3f}")
    lines.append(f"{'data arrival':56} {'':5} {'':7} {summary.arrival:8.3f}")
    if summary.capture is not None:
        lines.append(f"{'capture clock at the endpoint':56} {'':5} {'':7} {summary.capture:8.3f}")
    for label, delay in summary.adjustments:
        lines.append(f"{label:56} {'':5} {delay:7.3f}")
    lines.append(f"{'data required':56} {'':5} {'':7} {summary.required:8.3f}")
    return [".. code-block:: text", ""] + ["   " + line if line else "" for line in lines] + [""]


def document(arguments, worst, classes):
    level = arguments.level
    title = f"Worst paths of the {TITLES[level]}"
    name = f"{level}_worst_paths.rst"
    with open(arguments.report_json) as handle:
        report = json.load(handle)
    layout = next((digest for file, digest in report.get("inputs", {}).items()
                   if file.endswith(f"{level}/final.def")), None)
    if layout is None:
        raise ReportError(f"{arguments.report_json}: no final.def among the inputs")

    out = [
        "..",
        "   " + "=" * 75,
        f"   {name}",
        f"   Worst timing paths of the {TITLES[level]} by class",
        "   " + "=" * 75,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    out += paragraph(f"This file is generated by ``scripts/worst_paths.py`` through the make target "
                     f"``worst-paths-{level}`` from the sign-off run in {arguments.run}, whose verdict was "
                     f"{report.get('verdict', 'not stated')}. The layout is the final DEF with "
                     f"SHA-256 ``{layout[:16]}``. It is not edited by hand.")
    out += ["1. Worst paths", "==============", ""]
    out += paragraph("The table gives the worst path of each check in sign-off's timing reports, "
                     "with its class. Slacks are in ns, at the slow corner for setup and at the "
                     "fast corner for hold.")
    rows = []
    for key, check, mode, corner in CHECKS:
        path, summary, kind = worst[key]
        rows.append((f"{check}, {mode}, {corner}", kind, ns(path.slack), path.start, summary.end_row[3]))
    widths = [max(len(row[column]) for row in rows + [("Check", "Class", "Slack", "Start", "End")])
              for column in range(5)]
    out += table(("Check", "Class", "Slack", "Start", "End"), rows, widths)
    out.append("")
    out += paragraph("The excerpts give the main stages of each path, with times in ns from the "
                     "launching clock edge. Cells are grouped by module.")
    shown = {}
    for key, check, mode, corner in CHECKS:
        path, summary, kind = worst[key]
        title = f"Worst {check} path, {mode} mode, {corner} corner"
        same = (check, path.start, summary.end_row[3], round(path.slack, 3))
        if same in shown:
            out += paragraph(f"The {title[0].lower()}{title[1:]} has the start, end and slack of "
                             f"the {shown[same]}.")
            continue
        shown[same] = title[0].lower() + title[1:]
        out += excerpt(title, path, summary, kind)

    out += ["2. Paths by class", "=================", ""]
    overall = next(row[3] for row in classes
                   if row[:3] == ("func", "all paths", "setup"))
    out += paragraph("The table gives the worst slack of each class from the project's own timing "
                     "of the final database with the flow's extracted parasitics, in the modes and "
                     f"corners of section 1. It gives a worst setup slack of {ns(overall)} ns in "
                     f"the func mode where sign-off reports {ns(worst['setup_func'][0].slack)} ns, "
                     "so it ranks the classes, and sign-off's figures are the ones that count.")
    merged = {}
    for mode, class_name, check, slack, start, end in classes:
        merged.setdefault((class_name, mode), {})[check] = (slack, start, end)
    rows = []
    for (class_name, mode), checks in merged.items():
        setup = checks.get("setup", (None, "-", "-"))
        hold = checks.get("hold", (None, "-", "-"))
        rows.append((class_name, mode, ns(setup[0]), ns(hold[0]), f"{setup[1]} to {setup[2]}"))
    header = ("Class", "Mode", "Setup", "Hold", "Worst setup path")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    out += table(header, rows, widths)
    out.append("")
    if level == "szd_top":
        out += paragraph("The operand crossbar and the lanes lie inside the partition, which the top "
                         "times as its timing model. Their figures are given in Worst paths of the "
                         "partition.")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TITLES))
    parser.add_argument("--run", required=True, help="the sign-off run, as the text names it")
    parser.add_argument("--report-json", required=True)
    for key, check, mode, corner in CHECKS:
        parser.add_argument(f"--{key.replace('_', '-')}", required=True,
                            help=f"sign-off's {check} report, {mode} mode, {corner} corner")
    parser.add_argument("--classes-func", required=True)
    parser.add_argument("--classes-shift", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        worst = {}
        for key, check, mode, corner in CHECKS:
            report = getattr(arguments, key)
            if not report or " " in report.strip():
                raise ReportError(f"no single sign-off {check} report of the {mode} mode at the "
                                  f"{corner} corner: '{report}'")
            paths = read_paths(report)
            kinds = {path.kind for path in paths}
            if kinds != {"max" if check == "setup" else "min"}:
                raise ReportError(f"{report}: path types {sorted(kinds)} in a {check} report")
            path = min(paths, key=lambda found: found.slack)
            summary = Summary(path)
            worst[key] = (path, summary, path_class(path, summary, mode))
        classes = read_classes(arguments.classes_func, "func") + \
            read_classes(arguments.classes_shift, "shift")
        text = document(arguments, worst, classes)
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"FAIL {error}")
        print("WORST PATHS FAIL")
        return 1

    with open(arguments.out, "w") as out:
        out.write(text + "\n")
    for key, check, mode, corner in CHECKS:
        path, summary, kind = worst[key]
        print(f"{check:5} {mode:5} {corner:4} {path.slack:8.3f}  {kind:28} {path.start} to {summary.end_row[3]}")
    print("WORST PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
