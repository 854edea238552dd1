#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_tables.py
# Power tables of the three power runs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from rst_tables import TableError, block, header, paragraph, table, thousands

RUNS = ("workload", "quarter", "idle")
TITLES = {"workload": "Full load", "quarter": "Quarter rate", "idle": "Idle"}
LIMITS = {"quarter": 0.40, "idle": 0.15}
GROUPS = ("clock", "register", "logic", "macro")
GROUP_TITLES = {"clock": "Clock network", "register": "Registers", "logic": "Combinational logic",
                "macro": "SRAM macros"}
REPORT_FIGURES = {"clock": "clock_power_mw", "register": "sequential_power_mw",
                  "logic": "combinational_power_mw", "macro": "macro_power_mw"}
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Rows of the unit table, in the order of the data flow
UNITS = [("u_dist", "Distributor")] + [(f"u_lane_{lane}", f"Lane {lane}") for lane in range(8)] + [
    ("u_stage", "Staging"), ("u_dct_out", "DCT output"), ("u_merge", "Merger"), ("u_pack", "Packer"),
    ("u_fifo", "Output FIFO"), ("u_csr", "Control"), ("u_rst_sync_core", "Core reset sync"),
    ("u_rst_sync_axil", "Control reset sync")]

# The sum of the instance table must give the analysis's own figures.
TOLERANCE_MW = 0.01


class PowerError(Exception):
    pass


def item_text(check, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise PowerError(f"power check has no item {name}")


def read_run(name, folder):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        raise PowerError(f"{report_path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise PowerError(f"{report_path}: no power check")
    if check.get("status") != "pass":
        raise PowerError(f"{report_path}: power check status {check.get('status')}")
    figures = {key: value["value"] for key, value in check.get("figures", {}).items()}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                *REPORT_FIGURES.values()):
        if key not in figures:
            raise PowerError(f"{report_path}: no figure {key}")

    total = item_text(check, "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not match:
        raise PowerError(f"{report_path}: cannot read the total line '{total}'")
    bench_run, mode, corner = match.groups()
    if bench_run != f"test={name}":
        raise PowerError(f"{report_path}: power comes from {bench_run}, expected test={name}")

    annotated = item_text(check, "annotated")
    match = re.match(r"([\d.]+) % \(at least ([\d.]+)\), of (\d+) pins", annotated)
    if not match:
        raise PowerError(f"{report_path}: cannot read the annotated line '{annotated}'")
    annotated_pct, annotated_min, pins = float(match.group(1)), float(match.group(2)), int(match.group(3))

    window = None
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if match:
            window = tuple(float(value) for value in match.groups())
    if window is None:
        raise PowerError(f"{report_path}: no activity window in the notes")
    glitches = any("glitch" in note for note in check.get("notes", []))

    periods = {}
    for clock in ("clk", "axil_clk"):
        text = item_text(check, f"period/{clock}")
        match = re.search(rf"runs {clock} at ([\d.]+) ns", text)
        if not match:
            raise PowerError(f"{report_path}: cannot read the period line '{text}'")
        periods[clock] = float(match.group(1))

    unannotated_path = os.path.join(folder, "power", "unannotated.txt")
    try:
        unannotated = sum(1 for line in open(unannotated_path) if line.strip())
    except OSError as error:
        raise PowerError(f"{unannotated_path}: {error}")

    layout = report.get("inputs", {}).get("build/txe/final.def")
    if not layout:
        raise PowerError(f"{report_path}: the inputs name no build/txe/final.def")

    groups, units, cells, macros, clock_parts = read_instances(folder)
    for group, key in REPORT_FIGURES.items():
        if abs(groups[group] - figures[key]) > TOLERANCE_MW:
            raise PowerError(f"{folder}: {group} sums to {groups[group]:.3f} mW, the report gives "
                             f"{figures[key]:.3f} mW")
    if abs(sum(groups.values()) - figures["power_mw"]) > TOLERANCE_MW:
        raise PowerError(f"{folder}: the instances sum to {sum(groups.values()):.3f} mW, the report gives "
                         f"{figures['power_mw']:.3f} mW")

    return {"name": name, "folder": folder, "figures": figures, "bench_run": bench_run, "mode": mode,
            "corner": corner, "annotated_pct": annotated_pct, "annotated_min": annotated_min, "pins": pins,
            "unannotated": unannotated, "window": window, "glitches": glitches, "periods": periods,
            "layout": layout, "groups": groups, "units": units, "cells": cells,
            "macros": macros, "clock_parts": clock_parts}


def read_instances(folder):
    # The analysis's own grouping: clock network is every cell with an output on a clock net.
    clocks_path = os.path.join(folder, "power", "clocks.log")
    kind_of = {}
    try:
        for line in open(clocks_path):
            if line.startswith("GROUP "):
                _, kind, instance = line.rstrip("\n").split(" ", 2)
                kind_of[instance] = kind
    except OSError as error:
        raise PowerError(f"{clocks_path}: {error}")
    if not kind_of:
        raise PowerError(f"{clocks_path}: no GROUP lines")

    table_path = os.path.join(folder, "power", "instances.tsv")
    groups = Counter({group: 0.0 for group in GROUPS})
    units = defaultdict(Counter)
    cells = Counter()
    macros = defaultdict(Counter)
    clock_parts = Counter()
    try:
        with open(table_path) as handle:
            heading = handle.readline().rstrip("\n").split("\t")
            if heading[:2] != ["instance", "cell"] or "total_w" not in heading:
                raise PowerError(f"{table_path}: unexpected heading {heading}")
            total_column = heading.index("total_w")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(heading):
                    raise PowerError(f"{table_path}:{number}: {len(fields)} fields")
                instance, cell = fields[0], fields[1]
                power_mw = float(fields[total_column]) * 1e3
                if cell.startswith("RM_"):
                    group = "macro"
                    macros[cell]["count"] += 1
                    macros[cell]["mw"] += power_mw
                elif kind_of.get(instance) == "clock":
                    group = "clock"
                    clock_parts[clock_part(instance, cell)] += power_mw
                elif kind_of.get(instance) == "sequential":
                    group = "register"
                else:
                    group = "logic"
                groups[group] += power_mw
                if not PHYSICAL_ONLY.match(cell):
                    cells[group] += 1
                unit = instance.split(".", 1)[0] if "." in instance else f"top {group}"
                units[unit][group] += power_mw
    except OSError as error:
        raise PowerError(f"{table_path}: {error}")
    except ValueError as error:
        raise PowerError(f"{table_path}: {error}")
    return groups, units, cells, macros, clock_parts


def clock_part(instance, cell):
    # The clock tree stage names the SRAM branch buffers sram_clock_*.
    if cell.startswith("sg13g2_slgcp"):
        return "gate"
    if instance.startswith("sram_clock_"):
        return "sram"
    return "tree"


def corner_words(corner):
    match = re.match(r"(\w+?)_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        raise PowerError(f"cannot read the corner name {corner}")
    role, volts, decimals, minus, degrees = match.groups()
    role = {"typ": "typical"}.get(role, role)
    return f"{role} corner ``{corner}`` ({volts}.{decimals} V, {'-' if minus else ''}{degrees} C)"


def mw(value):
    return f"{value:.3f}"


def build(runs, commit, sources, layout_file):
    full = runs["workload"]
    corners = {run["corner"] for run in runs.values()}
    modes = {run["mode"] for run in runs.values()}
    layouts = {run["layout"] for run in runs.values()}
    if len(corners) != 1 or len(modes) != 1:
        raise PowerError(f"the runs differ in corner {sorted(corners)} or mode {sorted(modes)}")
    if len(layouts) != 1:
        raise PowerError("the runs analysed different layouts: " +
                         ", ".join(f"{run['name']} {run['layout'][:12]}" for run in runs.values()))
    corner = corners.pop()
    layout = layouts.pop()
    if layout_file:
        try:
            with open(layout_file, "rb") as handle:
                digest = hashlib.sha256()
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        except OSError as error:
            raise PowerError(f"{layout_file}: {error}")
        if digest.hexdigest() != layout:
            raise PowerError(f"the runs analysed a layout other than {layout_file} "
                             f"(SHA-256 {layout[:12]} against {digest.hexdigest()[:12]})")

    text = [header("power_tables.rst", "scripts/power_tables.py", "Generated tables of the power runs")]

    # Runs and activity
    rows = []
    for name in RUNS:
        run = runs[name]
        start, end, length = run["window"]
        cycles = round((end - start) / run["periods"]["clk"])
        rows.append([TITLES[name], f"``{run['bench_run']}``", f"{start:,.0f} to {end:,.0f}",
                     thousands(cycles), f"{run['annotated_pct']:g}%", thousands(run["unannotated"]),
                     f"``{run['folder']}``"])
    runs_text = paragraph(
        f"The table gives the three runs of commit ``{commit}``. Every run analysed the same routed "
        f"layout (``build/txe/final.def``, SHA-256 ``{layout[:16]}``) in mode ``{full['mode']}`` at the "
        f"{corner_words(corner)}, with the extracted parasitics of that corner. "
        f"The activity of each run comes from the bench run named, simulated on the routed netlist "
        f"with ``clk`` at {full['periods']['clk']:.3f} ns and ``axil_clk`` at "
        f"{full['periods']['axil_clk']:.3f} ns, and counted over the window given. The annotated share "
        f"is that of all {thousands(full['pins'])} signal pins, clock pins included.")
    if any(run["glitches"] for run in runs.values()):
        runs_text += "\n" + paragraph(
            "The simulation has no cell delays, so glitch power is not included.")
    runs_text += "\n" + table(["Run", "Bench run", "Window (ns)", "clk cycles", "Annotated",
                               "Unannotated pins", "Results"], rows, right=(3, 4, 5))
    text.append(block("runs", runs_text))

    # Groups
    rows = []
    for group in GROUPS:
        rows.append([GROUP_TITLES[group], thousands(full["cells"][group])] +
                    [mw(runs[name]["groups"][group]) for name in RUNS])
    rows.append(["Standard cells", thousands(sum(full["cells"][group] for group in GROUPS if group != "macro"))] +
                [mw(cell_power(runs[name])) for name in RUNS])
    rows.append(["Total", thousands(sum(full["cells"].values()))] +
                [mw(runs[name]["figures"]["power_mw"]) for name in RUNS])
    groups_text = paragraph(
        "The table gives the power of each group of cells in mW, by run. The clock network holds "
        "every cell with an output on a clock net (clock buffers, clock gates and the SRAM clock "
        "branches), the registers are the flops, and combinational logic is the rest. Standard "
        "cells are the total less the SRAM macros. Cell counts leave out filler and antenna "
        "cells.")
    groups_text += "\n" + table(["Group", "Cells"] + [f"{TITLES[name]} ``{name}``" for name in RUNS],
                                rows, right=(1, 2, 3, 4))
    text.append(block("groups", groups_text))

    # Clock network
    rows = []
    for part, title in (("tree", "Clock tree buffers"), ("gate", "Clock gates"), ("sram", "SRAM clock branches")):
        rows.append([title] + [mw(runs[name]["clock_parts"][part]) for name in RUNS])
    rows.append(["Clock network"] + [mw(runs[name]["groups"]["clock"]) for name in RUNS])
    clock_text = paragraph("The table splits the clock network into the tree buffers, the clock gates "
                           "(those of the RTL and those that synthesis inferred) and the buffers of the "
                           "SRAM clock branches, in mW.")
    clock_text += "\n" + table(["Part"] + [f"{TITLES[name]} ``{name}``" for name in RUNS], rows,
                               right=(1, 2, 3))
    text.append(block("clock", clock_text))

    # Macros by type
    rows = []
    for cell in sorted(full["macros"]):
        rows.append([f"``{cell}``", str(int(full["macros"][cell]["count"]))] +
                    [mw(runs[name]["macros"][cell]["mw"]) for name in RUNS])
    macros_text = paragraph("The table gives the power of the SRAM macros by type, in mW, "
                            "for all instances of a type together.")
    macros_text += "\n" + table(["Macro", "Count"] + [f"{TITLES[name]} ``{name}``" for name in RUNS], rows,
                                right=(1, 2, 3, 4))
    text.append(block("macros", macros_text))

    # Components
    rows = []
    for key, title in (("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
                       ("leakage_power_mw", "Leakage"), ("power_mw", "Total")):
        rows.append([title] + [mw(runs[name]["figures"][key]) for name in RUNS])
    parts_text = paragraph("The table splits the same totals into internal, switching and leakage "
                           "power, in mW.")
    parts_text += "\n" + table(["Component"] + [f"{TITLES[name]} ``{name}``" for name in RUNS], rows,
                               right=(1, 2, 3))
    text.append(block("components", parts_text))

    # Ratios
    full_cells = cell_power(full)
    if full_cells <= 0:
        raise PowerError(f"full-load standard-cell power is {full_cells:.3f} mW")
    rows = [[TITLES["workload"], mw(full_cells), "100.0%", "reference", "reference"]]
    for name in ("quarter", "idle"):
        ratio = cell_power(runs[name]) / full_cells
        verdict = "pass" if ratio <= LIMITS[name] else "FAIL"
        rows.append([TITLES[name], mw(cell_power(runs[name])), f"{100 * ratio:.1f}%",
                     f"{100 * LIMITS[name]:.0f}%", verdict])
    ratio_text = paragraph(
        "The table gives standard-cell power against the full-load figure, with the "
        "specification's limits.")
    ratio_text += "\n" + table(["Run", "Cells (mW)", "Ratio", "Limit", "Result"], rows, right=(1, 2, 3))
    text.append(block("ratios", ratio_text))

    # Units
    known = [unit for unit, _ in UNITS]
    present = set()
    for run in runs.values():
        present.update(run["units"])
    unknown = sorted(unit for unit in present if unit not in known and not unit.startswith("top "))
    rows = []
    for unit, title in UNITS + [(unit, unit) for unit in unknown]:
        if unit not in present:
            continue
        rows.append([f"{title} (``{unit}``)"] + [mw(sum(runs[name]["units"][unit].values())) for name in RUNS])
    for group in GROUPS:
        unit = f"top {group}"
        if unit in present:
            rows.append([f"Top level, {GROUP_TITLES[group].lower()}"] +
                        [mw(runs[name]["units"][unit][group]) for name in RUNS])
    rows.append(["Total"] + [mw(runs[name]["figures"]["power_mw"]) for name in RUNS])
    units_text = paragraph(
        "The table gives the power of each unit in mW, by the first part of the instance name. "
        "Synthesis flattens the logic, so a unit keeps its registers, its SRAMs and the clock gates "
        "of its RTL, while the clock tree, the gates that synthesis inferred and all combinational "
        "logic stand at the top level.")
    units_text += "\n" + table(["Unit"] + [f"{TITLES[name]} ``{name}``" for name in RUNS], rows,
                               right=(1, 2, 3))
    text.append(block("units", units_text))

    sources_text = "Inputs: " + ", ".join(f"``{path}``" for path in sources) + "."
    text.append(block("sources", paragraph(sources_text)))
    return "\n".join(text)


def cell_power(run):
    return run["figures"]["power_mw"] - run["figures"]["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", default="build/signoff/txe", help="sign-off results of the full-load run")
    parser.add_argument("--quarter", default="build/power/quarter")
    parser.add_argument("--idle", default="build/power/idle")
    parser.add_argument("--commit", required=True, help="commit that the runs were made on")
    parser.add_argument("--layout", default="build/txe/final.def",
                        help="routed DEF that the runs must have analysed; empty to skip")
    parser.add_argument("--out", default="doc/power_tables.rst")
    arguments = parser.parse_args()

    folders = {"workload": arguments.full, "quarter": arguments.quarter, "idle": arguments.idle}
    try:
        runs = {name: read_run(name, folder) for name, folder in folders.items()}
        sources = [os.path.join(folder, "report.json") for folder in folders.values()]
        text = build(runs, arguments.commit, sources, arguments.layout)
    except (PowerError, TableError) as error:
        print(f"FAIL  power tables: {error}")
        return 2

    with open(arguments.out, "w") as handle:
        handle.write(text)
    full = cell_power(runs["workload"])
    summary = ", ".join(f"{name} {100 * cell_power(runs[name]) / full:.1f}%" for name in ("quarter", "idle"))
    print(f"power tables: {arguments.out} written, commit {arguments.commit}, {summary} of full-load cell power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
