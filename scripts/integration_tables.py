#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py
# Integration tables from the layout and its checks
# ----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from rst_tables import TableError, block, header, paragraph, table, thousands

EDGES = ("north", "east", "south", "west")
EDGE_TOLERANCE_UM = 0.01
CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CORNER_CONDITIONS = {"slow": "1.08 V, 125 C", "typ": "1.20 V, 25 C", "fast": "1.32 V, -40 C"}
CHIP_LAYER = "TopMetal2"

# Hand-off views: kind, file pattern in the views folder, whether a copy is committed, use
VIEWS = [
    ("GDS", "*.gds", False, "Layout of the block with the SRAMs merged in, for the chip's GDS merge"),
    ("LEF", "*.lef", True, "Outline, pins, supply straps and obstructions, for placement and routing"),
    ("Liberty, slow", "*slow*.lib", True, "Chip timing at the slow corner, late and early models"),
    ("Liberty, fast", "*fast*.lib", True, "Chip timing at the fast corner, late and early models"),
    ("Netlist", "*.v", False, "Gate-level simulation and equivalence"),
    ("Netlist, supply pins", "*pg*.v", False, "LVS at the chip level and power-aware tools"),
    ("SPEF, slow", "*slow*.spef", False, "Flat timing of the block inside the chip, slow corner"),
    ("SPEF, typical", "*typ*.spef", False, "Power analysis at the typical corner"),
    ("SPEF, fast", "*fast*.spef", False, "Flat timing of the block inside the chip, fast corner"),
    ("SDC, func", "*func*.sdc", True, "Constraints of the functional mode, one for each corner"),
    ("SDC, shift", "*shift*.sdc", True, "Constraints of scan shift, one for each corner"),
]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract readers
# ----------------------------------------------------------------------------
def read_lef(path, macro_name):
    pins = {}
    obstructions = Counter()
    size = None
    inside = False
    section = None
    pin = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro_name
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                values = [float(value) for value in values if value != ";"]
                if len(values) != 4:
                    raise InputError(f"{path}:{number}: cannot read RECT")
                if section == "pin":
                    pin["shapes"].append((layer, *values))
                elif section == "obs":
                    obstructions[layer] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                break
    if size is None:
        raise InputError(f"{path}: no MACRO {macro_name} with a SIZE")
    return {"size": size, "pins": pins, "layers": obstructions, "source": path, "kind": "LEF"}


def read_def(path):
    pins = {}
    size = None
    units = None
    layers = Counter()
    chip_layer_tokens = 0
    section = None
    pin = None
    pending = []
    shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    wire = re.compile(rb"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+)")
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for raw in handle:
            if section in ("NETS", "SPECIALNETS"):
                if raw.startswith(b"END "):
                    section = None
                    continue
                for match in wire.finditer(raw):
                    layers[match.group(1).decode()] += 1
                chip_layer_tokens += raw.count(CHIP_LAYER.encode()) + raw.count(b"TopVia2")
                continue
            line = raw.decode()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                size = (x1 - x0, y1 - y0)
            if re.match(r"(PINS|NETS|SPECIALNETS|VIAS) ", line):
                section = line.split()[0]
                continue
            if section == "VIAS" or section == "PINS":
                if line.startswith("END "):
                    section = None
                    continue
                chip_layer_tokens += line.count(CHIP_LAYER) + line.count("TopVia2")
            if section != "PINS":
                continue
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                pin = {"name": match.group(1), "direction": "", "use": "SIGNAL", "shapes": []}
                pins[pin["name"]] = pin
                pending = []
            if pin is None:
                continue
            match = re.search(r"\+ DIRECTION (\w+)", line)
            if match:
                pin["direction"] = match.group(1)
            match = re.search(r"\+ USE (\w+)", line)
            if match:
                pin["use"] = match.group(1)
            for match in shape.finditer(line):
                pending.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            match = place.search(line)
            if match:
                x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                if orientation != "N":
                    raise InputError(f"{path}: pin {pin['name']} has orientation {orientation}, only N is read")
                for layer, x0, y0, x1, y1 in pending:
                    pin["shapes"].append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units,
                                          (y + y1) / units))
                pending = []
    if units is None or size is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise InputError(f"{path}: no PINS section")
    for pin in pins.values():
        if not pin["shapes"]:
            raise InputError(f"{path}: pin {pin['name']} has no placed shape")
    return {"size": (size[0] / units, size[1] / units), "pins": pins, "layers": layers,
            "chip_layer_tokens": chip_layer_tokens, "source": path, "kind": "DEF"}


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touches = []
    if abs(y1 - height) < EDGE_TOLERANCE_UM:
        touches.append("north")
    if abs(x1 - width) < EDGE_TOLERANCE_UM:
        touches.append("east")
    if abs(y0) < EDGE_TOLERANCE_UM:
        touches.append("south")
    if abs(x0) < EDGE_TOLERANCE_UM:
        touches.append("west")
    return touches


def pin_sort_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def outline_text(abstract):
    width, height = abstract["size"]
    rows = [["Width", f"{width:.2f} um"], ["Height", f"{height:.2f} um"],
            ["Area", f"{width * height / 1e6:.3f} mm2"], ["Aspect", f"{width / height:.3f}"]]
    text = paragraph(f"The table gives the outline of the block as read from ``{abstract['source']}``. "
                     "The origin is the south-west corner.")
    return text + "\n" + table(["Quantity", "Value"], rows)


def signal_pins(abstract):
    placed = defaultdict(list)
    for pin in abstract["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        # Keep the shape on the die edge, where an abstract adds others inside
        on_edge = [shape for shape in pin["shapes"] if edge_of(shape, abstract["size"])]
        if len(on_edge) != 1:
            raise InputError(f"pin {pin['name']} has {len(on_edge)} shapes on the die edge, one is expected")
        touches = edge_of(on_edge[0], abstract["size"])
        if len(touches) != 1:
            raise InputError(f"pin {pin['name']} touches the edges {touches}")
        pin["shapes"] = on_edge
        placed[touches[0]].append(pin)
    return placed


def edge_summary_text(placed):
    rows = []
    for edge in EDGES:
        pins = placed.get(edge, [])
        if not pins:
            continue
        along = [position(pin, edge) for pin in pins]
        layers = Counter(pin["shapes"][0][0] for pin in pins)
        rows.append([edge.capitalize(), str(len(pins)), f"{min(along):.2f} to {max(along):.2f}",
                     ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))])
    rows.append(["All", str(sum(len(pins) for pins in placed.values())), "", ""])
    text = paragraph("The table gives the signal pins on each edge, with the span that they take along "
                     "the edge (x on the north and south edges, y on the east and west edges) and "
                     "their count on each layer.")
    return text + "\n" + table(["Edge", "Pins", "Span (um)", "Layers"], rows, right=(1,))


def position(pin, edge):
    _, x0, y0, x1, y1 = pin["shapes"][0]
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


def pin_table_text(placed):
    text = []
    for edge in EDGES:
        pins = placed.get(edge, [])
        if not pins:
            continue
        pins = sorted(pins, key=lambda pin: (position(pin, edge), pin_sort_key(pin["name"])))
        axis = "x" if edge in ("north", "south") else "y"
        rows = []
        for pin in pins:
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            rows.append([f"``{pin['name']}``", pin["direction"].lower(), layer, f"{position(pin, edge):.3f}",
                         f"{x1 - x0:.2f} x {y1 - y0:.2f}"])
        text.append(paragraph(f"The table lists the {len(pins)} pins of the {edge} edge in order of "
                              f"{axis}, the distance of the pin's centre from the south-west corner."))
        text.append(table(["Pin", "Direction", "Layer", f"{axis} (um)", "Size (um)"], rows, right=(3,)))
    return "\n".join(text)


def clock_pins_text(abstract):
    rows = []
    for name in ("clk", "rst_n", "axil_clk", "axil_rst_n", "scan_en", "test_mode"):
        pin = abstract["pins"].get(name)
        if pin is None:
            raise InputError(f"no pin {name}")
        touches = edge_of(pin["shapes"][0], abstract["size"])
        if len(touches) != 1:
            raise InputError(f"pin {name} touches the edges {touches}")
        edge = touches[0]
        rows.append([f"``{name}``", edge, pin["shapes"][0][0], f"{position(pin, edge):.3f}"])
    text = paragraph("The table gives the clock, reset and test pins, with the position of each along "
                     "its edge.")
    return text + "\n" + table(["Pin", "Edge", "Layer", "Position (um)"], rows, right=(3,))


def latency_text(checks_dir, report):
    rows = []
    verdicts = []
    for corner in CORNERS:
        path = os.path.join(checks_dir, f"clock_latency_{corner}.log")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error}")
        figures = {}
        verdict = None
        for line in lines:
            words = line.split()
            if len(words) == 6 and words[0] == corner and words[1] in ("flops", "macros"):
                figures[words[1]] = (int(words[2]), *(float(value) for value in words[3:]))
            if line.startswith("PASS  clock latency") or line.startswith("FAIL  clock latency"):
                verdict = words[0]
        if "flops" not in figures or "macros" not in figures or verdict is None:
            raise InputError(f"{path}: no flop or macro row, or no verdict")
        verdicts.append(verdict)
        mean = port_register_mean(report, corner)
        flops, macros = figures["flops"], figures["macros"]
        rows.append([f"{corner} ({CORNER_CONDITIONS[corner]})", f"{flops[1]:.3f}", f"{flops[2]:.3f}",
                     f"{flops[3]:.3f}", f"{macros[1]:.3f} to {macros[3]:.3f}", mean["clk"], mean["axil_clk"]])
    text = paragraph(
        "The table gives the insertion delay of ``clk`` from its pin to the clock pins of the flops "
        "(minimum, mean and maximum) and of the SRAMs, with the late derate of the constraints and the "
        "sign-off extraction of each corner, from ``make check-clock-latency``. The last two columns "
        "give the mean arrival at the registers on port paths from the sign-off clock check, which "
        "is the reference of the port budgets.")
    text += "\n" + table(["Corner", "Min (ns)", "Mean (ns)", "Max (ns)", "SRAMs (ns)", "Ports clk (ns)",
                          "Ports axil_clk (ns)"], rows, right=(1, 2, 3, 5, 6))
    if any(verdict != "PASS" for verdict in verdicts):
        text += "\n" + paragraph("The insertion check failed at one corner or more.")
    return text


def port_register_mean(report, corner):
    means = {}
    for item in report.get("checks", {}).get("clocks", {}).get("items", []):
        match = re.match(rf"port_skew/func/{CORNER_NAMES[corner]}/(\w+)$", item.get("name", ""))
        if match:
            found = re.search(r"mean ([\d.]+)", item.get("text", ""))
            if found:
                means[match.group(1)] = f"{float(found.group(1)):.3f}"
    if set(means) != {"clk", "axil_clk"}:
        raise InputError(f"the sign-off report has no port register mean of both clocks at {corner}")
    return means


def scan_text(stitch_log, shift_log):
    chains = {}
    try:
        for line in open(stitch_log):
            match = re.match(r"SCAN_CHAIN\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
            if match:
                chains[int(match.group(1))] = {"clock": match.group(2), "length": int(match.group(3))}
    except OSError as error:
        raise InputError(f"{stitch_log}: {error}")
    if not chains:
        raise InputError(f"{stitch_log}: no SCAN_CHAIN lines")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{stitch_log}: chains {sorted(chains)} are not numbered from 0")

    shifted = {}
    verdict = "not run"
    try:
        for line in open(shift_log):
            match = re.match(r"SCAN chain (\d+) length (\d+) observed (\d+) errors (\d+) unknown (\d+)", line)
            if match:
                number, length, observed, errors, unknown = (int(value) for value in match.groups())
                shifted[number] = "pass" if observed == length and not errors and not unknown else "FAIL"
            if line.startswith("SCAN PASS"):
                verdict = "pass"
            elif line.startswith("SCAN FAIL"):
                verdict = "FAIL"
    except OSError:
        verdict = "not run"

    rows = []
    for number in sorted(chains):
        chain = chains[number]
        rows.append([str(number), f"``{chain['clock']}``", f"``scan_in[{number}]``", f"``scan_out[{number}]``",
                     thousands(chain["length"]), shifted.get(number, "not run")])
    total = sum(chain["length"] for chain in chains.values())
    text = paragraph(f"The table gives the {len(chains)} scan chains as stitched by the flow, "
                     f"{thousands(total)} flops in all, with the result of the shift simulation of each "
                     f"chain on the routed netlist (``make check-scan``, {verdict}).")
    return text + "\n" + table(["Chain", "Clock", "Input", "Output", "Flops", "Shift"], rows, right=(4,))


def supply_text(abstract, sources_path, report):
    rows = []
    for name in ("VDD", "VSS"):
        pin = abstract["pins"].get(name)
        if pin is None:
            raise InputError(f"no supply pin {name} in {abstract['source']}")
        layers = {shape[0] for shape in pin["shapes"]}
        widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        pitches = {round(second - first, 3) for first, second in zip(centres, centres[1:])}
        bottom = min(shape[2] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        rows.append([name, ", ".join(sorted(layers)), str(len(centres)), ", ".join(f"{w:g}" for w in sorted(widths)),
                     ", ".join(f"{p:g}" for p in sorted(pitches)), f"{centres[0]:.2f} to {centres[-1]:.2f}",
                     f"{bottom:.2f} to {top:.2f}"])
    text = paragraph("The table gives the supply straps, which are the block's supply pins. They run "
                     "north to south, and x is the centre of a strap.")
    text += "\n" + table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)", "y (um)"], rows,
                         right=(2,))

    try:
        content = open(sources_path).read()
    except OSError as error:
        raise InputError(f"{sources_path}: {error}")
    rows = []
    for name in ("VDD", "VSS"):
        match = re.search(rf"^{name} = \[(.*?)^\]", content, re.M | re.S)
        if not match:
            raise InputError(f"{sources_path}: no {name} list")
        points = [(layer, float(x), float(y)) for layer, x, y in
                  re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', match.group(1))]
        if not points:
            raise InputError(f"{sources_path}: the {name} list is empty")
        heights = sorted({y for _, _, y in points})
        pitches = {round(second - first, 3) for first, second in zip(heights, heights[1:])}
        drop = ir_drop(report, name)
        rows.append([name, ", ".join(sorted({layer for layer, _, _ in points})), str(len(points)),
                     str(len({x for _, x, _ in points})), f"{heights[0]:g} to {heights[-1]:g}",
                     ", ".join(f"{p:g}" for p in sorted(pitches)) or "one row", drop])
    text += "\n" + paragraph(
        f"The table gives the feed points of the static drop analysis (``{sources_path}``), where the "
        "chip's straps are assumed to cross the block's straps, and the drop that sign-off found from "
        "them. The rows of feed points are the assumed chip straps, y measured from the south edge.")
    text += "\n" + table(["Net", "Layer", "Points", "Straps fed", "Rows y (um)", "Row pitch (um)",
                          "Static drop"], rows, right=(2, 3))
    return text


def ir_drop(report, net):
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+ mV)", item.get("text", ""))
            if match:
                return f"{float(match.group(1)):.3f}% ({match.group(3)}), limit {match.group(2)}%"
    raise InputError(f"the sign-off report has no drop figure of {net}")


def layers_text(abstract, report):
    rows = []
    if abstract["kind"] == "LEF":
        used = abstract["layers"]
        heading = ["Layer", "Obstruction shapes", "Chip may route over the block"]
        for layer in sorted(used):
            rows.append([layer, thousands(used[layer]), "no"])
        free = CHIP_LAYER not in used
        rows.append([CHIP_LAYER, thousands(used.get(CHIP_LAYER, 0)), "yes" if free else "no"])
        source = f"the obstructions of ``{abstract['source']}``"
    else:
        used = abstract["layers"]
        heading = ["Layer", "Wire segments", "Chip may route over the block"]
        for layer in sorted(used):
            rows.append([layer, thousands(used[layer]), "no"])
        free = CHIP_LAYER not in used and abstract["chip_layer_tokens"] == 0
        rows.append([CHIP_LAYER, thousands(abstract["chip_layer_tokens"]), "yes" if free else "no"])
        source = f"the routed wires of ``{abstract['source']}``"
    text = paragraph(f"The table gives the layers that the block uses, from {source}.")
    text += "\n" + table(heading, rows, right=(1,))
    if not free:
        text += "\n" + paragraph(f"The block draws on {CHIP_LAYER}, which belongs to the chip.")

    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    deck = ""
    for item in report.get("checks", {}).get("drc", {}).get("items", []):
        if item.get("name") == "deck":
            deck = item.get("text", "").split(";")[0]
    rows = [["DRC deck", report.get("checks", {}).get("drc", {}).get("status", "not run"), deck or "no deck line"]]
    for note in notes:
        rows.append(["DRC note", "", note])
    text += "\n" + paragraph("The table gives what the block-level DRC of the sign-off run covered, as "
                             "that run reported it.")
    text += "\n" + table(["Check", "Result", "Report"], rows)
    return text


def views_text(built_dir, committed_dir):
    rows = []
    missing = []
    for kind, pattern, committed, use in VIEWS:
        found = sorted(glob.glob(os.path.join(built_dir, pattern)))
        if pattern == "*.v":
            found = [path for path in found if "pg" not in os.path.basename(path)]
        built = ", ".join(f"``{os.path.basename(path)}``" for path in found) or "not built"
        if not found:
            missing.append(kind)
        if committed:
            copies = sorted(glob.glob(os.path.join(committed_dir, pattern)))
            copy = ", ".join(f"``{committed_dir}/{os.path.basename(path)}``" for path in copies) or "not committed"
            if not copies:
                missing.append(f"{kind} (committed copy)")
        else:
            copy = "built only"
        rows.append([kind, built, copy, use])
    text = paragraph(f"The table gives the hand-off views in ``{built_dir}``, where ``make views`` "
                     f"writes them, the committed copies of the text views in ``{committed_dir}/`` and "
                     "what each view is read for.")
    text += "\n" + table(["View", "File", "Committed", "Read for"], rows)
    return text, missing


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="abstract of the block; the routed DEF is read when none is given")
    parser.add_argument("--def", dest="def_file", default="build/txe/final.def",
                        help="routed DEF, read for the pins when no LEF is given and checked against the report")
    parser.add_argument("--macro", default=os.environ.get("TXE_TOP") or "txe_top", help="cell of the abstract")
    parser.add_argument("--report", default="build/signoff/txe/report.json")
    parser.add_argument("--checks", default="build/txe/checks")
    parser.add_argument("--stitch-log", default="build/txe/5_scan_stitch.log")
    parser.add_argument("--sources", default="signoff/txe.sources.toml")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--committed-views", default="views")
    parser.add_argument("--commit", required=True, help="commit of the layout and its checks")
    parser.add_argument("--draft", action="store_true", help="write the tables although views are missing")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    arguments = parser.parse_args()

    try:
        abstract = read_lef(arguments.lef, arguments.macro) if arguments.lef else read_def(arguments.def_file)
        try:
            report = json.load(open(arguments.report))
        except (OSError, ValueError) as error:
            raise InputError(f"{arguments.report}: {error}")
        # The pins and straps must come from the layout that was signed off.
        signed = report.get("inputs", {}).get("build/txe/final.def")
        digest = file_digest(arguments.def_file)
        if signed != digest:
            raise InputError(f"{arguments.def_file} is not the layout of {arguments.report} "
                             f"(SHA-256 {digest[:12]} against {str(signed)[:12]})")
        placed = signal_pins(abstract)
        views, missing = views_text(arguments.views, arguments.committed_views)
        origin = paragraph(
            f"The figures below come from the layout of commit ``{arguments.commit}`` and its checks: "
            f"the block's abstract ``{abstract['source']}``, the sign-off report ``{arguments.report}`` "
            f"(verdict {report.get('verdict', 'none')}), the clock checks in ``{arguments.checks}``, the scan "
            f"stitch log ``{arguments.stitch_log}`` and the feed points ``{arguments.sources}``.")
        text = [header("integration_tables.rst", "scripts/integration_tables.py",
                       "Generated tables of the integration notes"),
                block("origin", origin),
                block("views", views),
                block("outline", outline_text(abstract)),
                block("clock-pins", clock_pins_text(abstract)),
                block("insertion", latency_text(arguments.checks, report)),
                block("scan", scan_text(arguments.stitch_log, os.path.join(arguments.checks, "scan_shift.log"))),
                block("supply", supply_text(abstract, arguments.sources, report)),
                block("layers", layers_text(abstract, report)),
                block("edges", edge_summary_text(placed)),
                block("pins", pin_table_text(placed))]
    except (InputError, TableError) as error:
        print(f"FAIL  integration tables: {error}")
        return 2

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"integration tables: {arguments.out} written from {abstract['kind']} {abstract['source']}, "
          f"{sum(len(pins) for pins in placed.values())} signal pins")
    if missing:
        print(f"{'WARN' if arguments.draft else 'FAIL'}  integration tables: missing views: {', '.join(missing)}")
        return 0 if arguments.draft else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
