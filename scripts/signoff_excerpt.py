#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpt.py
# Slack tables and worst paths of a sign-off run
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

from rst_tables import TableError, block, header, paragraph, table

LATE = ("setup", "output_setup", "recovery")
EARLY = ("hold", "output_hold", "removal")
OTHER = ("pulse_width",)
TITLES = {"setup": "Setup", "output_setup": "Output setup", "recovery": "Recovery",
          "hold": "Hold", "output_hold": "Output hold", "removal": "Removal"}
FIGURES = {"late": "setup_slack_{mode}_{corner}_ns", "early": "hold_slack_{mode}_{corner}_ns"}
REPORTS = {"late": "setup.rpt", "early": "hold.rpt"}
ROLES = ("slow", "typ", "fast")

# Rounding of item texts and path reports
TOLERANCE_NS = 0.00011

MARKER = "slack-and-paths"

# Excerpted paths: mode, corner role and side
EXCERPTS = [("func", "slow", "late"), ("func", "fast", "early"), ("shift", "slow", "late")]

DATA_KEPT = 4


class ExcerptError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ExcerptError(f"{path}: {error}")


def slack_items(report):
    check = report.get("checks", {}).get("slack")
    if check is None:
        raise ExcerptError("report.json has no slack check")
    items = {}
    for item in check.get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            raise ExcerptError(f"cannot read the slack item name {item.get('name')!r}")
        kind, mode, corner = parts
        if kind in OTHER:
            continue
        if kind not in LATE + EARLY:
            raise ExcerptError(f"slack item {item['name']} is of a kind this script does not know")
        match = re.match(r"^(\S+) ns \(at least \S+\), (\S+) to (\S+)$", item.get("text", ""))
        if not match:
            raise ExcerptError(f"cannot read the text of {item['name']}: {item.get('text')!r}")
        items[(kind, mode, corner)] = {"slack": float(match.group(1)), "text": match.group(1),
                                       "start": match.group(2), "end": match.group(3),
                                       "status": item.get("status")}
    if not items:
        raise ExcerptError("the slack check has no items")
    return items


def corner_order(corner):
    for index, role in enumerate(ROLES):
        if corner.startswith(role):
            return index, corner
    return len(ROLES), corner


def corner_label(corner):
    match = re.match(r"^([a-z]+)_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        return corner
    role, volts, decimals, minus, degrees = match.groups()
    return f"{role}, {volts}.{decimals} V, {'-' if minus else ''}{degrees} C"


def signed(value):
    return f"{value:+.3f}"


def worst(items, kinds, mode, corner):
    found = [(items[(kind, mode, corner)]["slack"], kind) for kind in kinds if (kind, mode, corner) in items]
    if not found:
        raise ExcerptError(f"no {'/'.join(kinds)} item for {mode} at {corner}")
    return min(found)


def check_figures(report, items, modes, corners):
    figures = report.get("figures", {})
    for side, kinds in (("late", LATE), ("early", EARLY)):
        for mode in modes:
            for corner in corners[mode]:
                key = FIGURES[side].format(mode=mode, corner=corner)
                if key not in figures:
                    raise ExcerptError(f"report.json has no figure {key}")
                slack, kind = worst(items, kinds, mode, corner)
                if abs(figures[key] - slack) > TOLERANCE_NS:
                    raise ExcerptError(f"figure {key} is {figures[key]}, but the worst "
                                       f"{'/'.join(kinds)} item is {kind} at {slack}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def slack_table(items, kinds, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners[mode]:
            cells = [mode, corner_label(corner)]
            for kind in kinds:
                item = items.get((kind, mode, corner))
                cells.append(signed(item["slack"]) if item else "none")
            slack, kind = worst(items, kinds, mode, corner)
            cells.append(f"{signed(slack)} {TITLES[kind].lower()}")
            rows.append(cells)
    heading = ["Mode", "Corner"] + [f"{TITLES[kind]} (ns)" for kind in kinds] + ["Worst (ns)"]
    return table(heading, rows, right=range(2, 2 + len(kinds)))


def path_table(items, kinds, modes, corners):
    rows = []
    for kind in kinds:
        for mode in modes:
            paths = defaultdict(list)
            for corner in corners[mode]:
                item = items.get((kind, mode, corner))
                if item:
                    paths[(item["start"], item["end"])].append(corner.split("_")[0])
            for (start, end), roles in paths.items():
                rows.append([TITLES[kind], mode, ", ".join(roles), f"``{start}``", f"``{end}``"])
    return table(["Check", "Mode", "Corners", "From", "To"], rows)


def missing_text(items, modes, corners):
    missing = []
    for kind in LATE + EARLY:
        for mode in modes:
            if not any((kind, mode, corner) in items for corner in corners[mode]):
                missing.append(f"{TITLES[kind].lower()} item in the {mode} mode")
    if not missing:
        return ""
    return paragraph("The report holds no " + ", no ".join(missing) + ".")


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

def read_paths(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ExcerptError(str(error))
    paths = []
    for chunk in re.split(r"\n(?=Startpoint: )", text):
        lines = [line.rstrip() for line in chunk.strip("\n").split("\n")]
        if not lines[0].startswith("Startpoint: "):
            continue
        slack_lines = [line for line in lines if re.search(r"\sslack \((MET|VIOLATED)\)$", line)]
        endpoint = [line for line in lines if line.startswith("Endpoint: ")]
        if len(slack_lines) != 1 or len(endpoint) != 1:
            raise ExcerptError(f"{path}: cannot read the path that starts with {lines[0]!r}")
        paths.append({"lines": lines[:lines.index(slack_lines[0]) + 1],
                      "slack": float(slack_lines[0].split()[0]),
                      "start": lines[0].split()[1]})
    if not paths:
        raise ExcerptError(f"{path}: no path")
    return paths


def description(line, column):
    text = line[column:] if len(line) > column else ""
    return re.sub(r"^[\^v] ", "", text)


def shortened(lines, column, what):
    if len(lines) <= 2 * DATA_KEPT + 1:
        return lines
    left = len(lines) - 2 * DATA_KEPT
    return lines[:DATA_KEPT] + [" " * column + f"... {left} lines of the {what} left out"] + lines[-DATA_KEPT:]


def clock_shortened(lines, column):
    if len(lines) <= 3:
        return lines
    return [lines[0], " " * column + f"... {len(lines) - 2} lines of the clock tree left out", lines[-1]]


def trimmed(path, endpoint_pin):
    lines = path["lines"]
    heading = next(index for index, line in enumerate(lines) if line.lstrip().startswith("Fanout"))
    column = lines[heading].index("Description")
    arrival = next(index for index, line in enumerate(lines) if line.endswith("data arrival time"))
    required = next(index for index, line in enumerate(lines) if line.endswith("data required time"))

    # Launch clock and data path
    body = lines[heading + 2:arrival]
    split = None
    for index, line in enumerate(body):
        text = description(line, column)
        if text == "input external delay":
            split = index
            break
        if text.startswith(path["start"] + "/"):
            split = index + 1
            break
    if split is None:
        raise ExcerptError(f"cannot find where the data path of {path['start']} begins")
    launch, data = body[:split], body[split:]
    if not data or not description(data[-1], column).startswith(endpoint_pin):
        raise ExcerptError(f"the path of {path['start']} does not end at {endpoint_pin}")

    # Capture clock and the checks against it
    capture_end = arrival + 1
    while capture_end < required and not lines[capture_end].strip():
        capture_end += 1
    capture_start = capture_end
    while capture_end < required and (re.match(r"^clock \S+ \((rise|fall) edge\)$|^clock source latency$",
                                               description(lines[capture_end], column))
                                      or re.search(r"\s[\^v] \S", lines[capture_end])):
        capture_end += 1

    return (lines[:heading + 2] + clock_shortened(launch, column) + shortened(data, column, "data path")
            + [lines[arrival], ""] + clock_shortened(lines[capture_start:capture_end], column)
            + lines[capture_end:])


def excerpt(folder, items, mode, corner, side):
    kinds = LATE if side == "late" else EARLY
    slack, kind = worst(items, kinds, mode, corner)
    item = items[(kind, mode, corner)]
    report = os.path.join(folder, "timing", mode, corner, REPORTS[side])
    paths = read_paths(report)
    endpoint_pin = item["end"]
    matching = [path for path in paths if path["start"] == item["start"].split("/")[0]
                and any(re.search(rf"\s{re.escape(endpoint_pin)}(\s|$)", line) for line in path["lines"])]
    if not matching:
        raise ExcerptError(f"{report} holds no path of {kind} from {item['start']} to {endpoint_pin}")
    chosen = min(matching, key=lambda path: path["slack"])
    if abs(chosen["slack"] - slack) > TOLERANCE_NS:
        raise ExcerptError(f"{report}: the path to {endpoint_pin} has slack {chosen['slack']}, "
                           f"the {kind} item {item['text']}")
    lowest = min(path["slack"] for path in paths)
    if lowest < chosen["slack"] - TOLERANCE_NS:
        raise ExcerptError(f"{report} holds a path of slack {lowest}, below the worst item {item['text']}")
    return kind, item, report, trimmed(chosen, endpoint_pin)


# ----------------------------------------------------------------------------
# Run provenance
# ----------------------------------------------------------------------------

def check_commit(report, commit):
    # Inputs held by the commit
    compared = 0
    for name, digest in sorted(report.get("inputs", {}).items()):
        if name.startswith("build/"):
            continue
        result = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if result.returncode != 0:
            raise ExcerptError(f"commit {commit} has no {name}: {result.stderr.decode().strip()}")
        if hashlib.sha256(result.stdout).hexdigest() != digest:
            raise ExcerptError(f"{name} of commit {commit} is not the one that the run read")
        compared += 1
    if compared == 0:
        raise ExcerptError("report.json lists no committed input to compare with the commit")
    return compared


# ----------------------------------------------------------------------------
# Section
# ----------------------------------------------------------------------------

def section(arguments, report, items):
    modes = sorted({mode for _, mode, _ in items}, key=lambda mode: (mode != "func", mode))
    corners = {mode: sorted({corner for _, m, corner in items if m == mode}, key=corner_order) for mode in modes}
    check_figures(report, items, modes, corners)

    number = re.match(r"^(\d+)\.\s", arguments.title)
    count = 0

    def subtitle(text):
        nonlocal count
        count += 1
        line = f"{number.group(1)}.{count} {text}" if number else text
        return f"{line}\n{'-' * len(line)}\n"

    run = "release run" if report.get("release") else "run"
    parts = [f"{arguments.title}\n{'=' * len(arguments.title)}\n",
             paragraph(f"This section is generated by ``scripts/signoff_excerpt.py`` from the {run} of the "
                       f"sign-off command {report.get('version', '')} on commit ``{arguments.commit}`` "
                       f"(level ``{report.get('name')}``, verdict {report.get('verdict')}). Slack is in ns, "
                       f"from ``report.json`` and the path reports of each mode and corner.")]

    parts.append(subtitle("Slack by mode and corner"))
    parts.append(paragraph("The table gives the worst slack of each late check. The worst column is the "
                           "sign-off figure ``setup_slack_MODE_CORNER_ns``, which covers all three checks."))
    parts.append(slack_table(items, LATE, modes, corners))
    parts.append(paragraph("The table gives the worst slack of each early check. The worst column is the "
                           "sign-off figure ``hold_slack_MODE_CORNER_ns``."))
    parts.append(slack_table(items, EARLY, modes, corners))
    missing = missing_text(items, modes, corners)
    if missing:
        parts.append(missing)
    parts.append(paragraph("The table names the path of each item, with the corners at which it is the worst."))
    parts.append(path_table(items, LATE + EARLY, modes, corners))

    for mode, role, side in EXCERPTS:
        corner = next((corner for corner in corners.get(mode, []) if corner.startswith(role)), None)
        if corner is None:
            raise ExcerptError(f"the report has no {role} corner in the {mode} mode")
        kind, item, source, lines = excerpt(arguments.signoff, items, mode, corner, side)
        parts.append(subtitle(f"Worst {side} path, {mode}, {role} corner"))
        parts.append(paragraph(f"The worst {side} check of the {mode} mode at the {corner_label(corner)} "
                               f"corner is the {TITLES[kind].lower()} check from ``{item['start']}`` to "
                               f"``{item['end']}``, with a slack of {signed(item['slack'])} ns. The lines "
                               f"are from ``timing/{mode}/{corner}/{REPORTS[side]}``, with runs of clock tree "
                               f"and data path lines left out::"))
        parts.append("\n".join("    " + line if line else "" for line in lines) + "\n")
    return "\n".join(parts)


def write(path, text, marker):
    body = block(marker, text)
    if os.path.exists(path):
        with open(path) as handle:
            old = handle.read()
        pattern = re.compile(rf"^\.\. begin {re.escape(marker)}\n.*?^\.\. end {re.escape(marker)}\n", re.S | re.M)
        if pattern.search(old):
            new = pattern.sub(lambda _: body, old, count=1)
        else:
            new = old.rstrip("\n") + "\n\n" + body
    else:
        new = "\n".join([header(os.path.basename(path), "scripts/signoff_excerpt.py",
                                "Slack tables and worst paths of a sign-off run"), body])
    with open(path, "w") as handle:
        handle.write(new)


def main():
    parser = argparse.ArgumentParser(description="Write the slack tables and worst paths of a sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--title", required=True, help="section title, numbered as in the output file")
    parser.add_argument("--commit", required=True, help="commit that the sign-off run was made on")
    parser.add_argument("--out", required=True, help="document that receives the section")
    parser.add_argument("--marker", default=MARKER, help="name of the section's begin and end comments")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.signoff)
        items = slack_items(report)
        compared = check_commit(report, arguments.commit)
        text = section(arguments, report, items)
    except (ExcerptError, TableError) as error:
        print(f"FAIL  signoff excerpt: {error}")
        return 1

    write(arguments.out, text, arguments.marker)
    print(f"signoff excerpt: {arguments.out} written from {arguments.signoff}, "
          f"{len(items)} slack items, {compared} inputs equal to commit {arguments.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
