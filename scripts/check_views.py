#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Hand-off views against the routed layout and flat timing
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "views"))
from slack_table import PORT_GROUPS, port_group, read_slacks  # noqa: E402
from liberty_tables import read_model, table_bound  # noqa: E402


# ----------------------------------------------------------------------------
# Abstract against the routed DEF
# ----------------------------------------------------------------------------

def read_def_pins(path):
    """Die size and {pin: sorted [(layer, x0, y0, x1, y1)]} in database units."""
    units = die = None
    pins = {}
    name = layers = None
    with open(path) as lines:
        section = False
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1]
                    pins[name] = []
                    layers = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split(None, 3)[3])]
                    layers.append((words[2], *numbers))
                elif words[:1] == ["+"] and words[1] in ("FIXED", "PLACED"):
                    x, y = int(words[3]), int(words[4])
                    if words[6] != "N":
                        raise ValueError(f"{path}: pin {name} has orientation {words[6]}")
                    for layer, x0, y0, x1, y1 in layers:
                        pins[name].append((layer, x + x0, y + y0, x + x1, y + y1))
                    layers = []
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die area or pins")
    return units, die, {pin: sorted(rects) for pin, rects in pins.items()}


def read_lef(path, units):
    """Size, {pin: sorted rects} and the set of obstruction layers, in database units."""
    size = None
    pins = {}
    obstructions = set()
    drawn = set()
    pin = layer = None
    in_obs = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER" and words[-1] == ";" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT":
                values = [round(float(value) * units) for value in words[1:5]]
                drawn.add(layer)
                if in_obs:
                    obstructions.add(layer)
                elif pin:
                    pins[pin].append((layer, *values))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no pins")
    return size, {name: sorted(rects) for name, rects in pins.items()}, obstructions, drawn


def check_lef(lef_path, def_path, block_layers, free_layers):
    units, die, def_pins = read_def_pins(def_path)
    size, lef_pins, obstructions, drawn = read_lef(lef_path, units)
    faults = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        faults.append(f"size {size} against the DEF's {die_size} (database units)")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF only")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name] != lef_pins[name]:
            only_def = sorted(set(def_pins[name]) - set(lef_pins[name]))[:2]
            only_lef = sorted(set(lef_pins[name]) - set(def_pins[name]))[:2]
            faults.append(f"pin {name}: DEF {only_def} against LEF {only_lef}")
    for layer in block_layers:
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}")
    for layer in free_layers:
        if layer in drawn:
            faults.append(f"geometry on {layer}, which must stay free")
    print(f"LEF {lef_path}: size {size[0] / units:.2f} x {size[1] / units:.2f} um, {len(lef_pins)} pins, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    for fault in faults[:20]:
        print(f"FAIL LEF {fault}")
    if len(faults) > 20:
        print(f"FAIL LEF and {len(faults) - 20} more")
    return not faults


# ----------------------------------------------------------------------------
# Model against flat timing
# ----------------------------------------------------------------------------

FIGURES = [
    ("input setup", "max", "input"),
    ("input hold", "min", "input"),
    ("output setup", "max", "output"),
    ("output hold", "min", "output"),
]


def read_input_worst(path):
    """{(side, input): (slack, endpoint)} from the input lines of a flat endpoint table."""
    worst = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "input":
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            worst[(fields[1], fields[2])] = (float(fields[3]), fields[4])
    if not worst:
        raise ValueError(f"{path}: no input lines")
    return worst


def port_figures(table, inputs=None):
    """Worst slack per (group, figure) from an endpoint table of either run.

    An endpoint line keeps only its worst path, so its startpoint names
    the input only where no path from inside the block is worse. Inputs
    are taken from their own worst paths where these are given.
    """
    worst = {}
    rows = [(side, pin, slack, start, is_port) for (side, _, pin), (slack, start, is_port, _) in table.items()]
    if inputs is not None:
        rows = [row for row in rows if row[4]]
        rows += [(side, endpoint, slack, port, False) for (side, port), (slack, endpoint) in inputs.items()]
    for side, pin, slack, start, is_port in rows:
        if is_port:
            direction, port = "output", pin.split("/")[-1]
        else:
            direction, port = "input", start.split("/")[-1]
        group = port_group(port)
        if group is None or group == "reset":
            continue
        for figure, figure_side, figure_direction in FIGURES:
            if side == figure_side and direction == figure_direction:
                key = (group, figure)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def model_table(path):
    """The wrapper's endpoints, with the instance prefix taken off."""
    table = {}
    for (side, role, pin), (slack, start, is_port, clock) in read_slacks(path).items():
        start = start[len("u_txe/"):] if start.startswith("u_txe/") else start
        table[(side, role, pin)] = (slack, start, is_port, clock)
    return table


def masked_input(group, figure, inputs, signoff):
    """The group's worst input path where sign-off's table lists its endpoint under another start."""
    side = "max" if figure.endswith("setup") else "min"
    found = [(slack, port, endpoint) for (input_side, port), (slack, endpoint) in inputs.items()
             if input_side == side and port_group(port) == group]
    if not found:
        return None
    slack, port, endpoint = min(found)
    listed = [value for (table_side, _, pin), value in signoff.items() if table_side == side and pin == endpoint]
    if not listed:
        return None
    listed_slack, start, _, _ = min(listed)
    if start.split("/")[-1] == port:
        return None
    return f"{port} to {endpoint} {slack:.4f} ns, listed under {start} {listed_slack:.4f} ns"


def check_model(runs, relative, absolute, tolerance):
    ok = True
    failures = []
    notes = []
    print(f"{'corner':<16} {'port group':<18} {'figure':<13} {'model':>10} {'flat':>10} {'difference':>11} "
          f"{'sign-off':>10}")
    for corner, model_path, signoff_path, flat_path in runs:
        signoff = read_slacks(signoff_path)
        session = read_slacks(flat_path)

        # The flat session must repeat sign-off's table endpoint by endpoint
        missing = sorted(set(signoff) - set(session))
        extra = sorted(set(session) - set(signoff))
        common = set(signoff) & set(session)
        largest = max((abs(session[key][0] - signoff[key][0]), key) for key in common) if common else (0.0, None)
        if missing or extra or largest[0] > tolerance:
            ok = False
            failures.append(f"FAIL {corner} flat timing against sign-off's table: {len(missing)} endpoints only in "
                            f"sign-off, {len(extra)} only in the flat run, largest difference {largest[0]:.6f} ns "
                            f"at {largest[1]}")
        notes.append(f"{corner}: the flat timing repeats sign-off's table at {len(common)} endpoints, largest "
                     f"difference {largest[0]:.6f} ns")

        inputs = read_input_worst(flat_path)
        model = port_figures(model_table(model_path))
        flat = port_figures(session, inputs)
        listed = port_figures(signoff)
        for group, _ in PORT_GROUPS:
            if group == "reset":
                continue
            for figure, _, _ in FIGURES:
                key = (group, figure)
                if key not in flat and key not in model:
                    continue
                if key not in flat or key not in model:
                    ok = False
                    print(f"FAIL {corner} {group} {figure}: only in the "
                          f"{'model' if key in model else 'flat'} timing")
                    continue
                difference = model[key] - flat[key]
                limit = max(absolute, relative * abs(flat[key]))
                verdict = "" if abs(difference) <= limit else f"  over {limit:.4f}"
                table = f"{listed[key]:10.4f}" if key in listed else f"{'none':>10}"
                print(f"{corner:<16} {group:<18} {figure:<13} {model[key]:10.4f} {flat[key]:10.4f} "
                      f"{difference:11.4f} {table}{verdict}")
                if verdict:
                    ok = False
                    failures.append(f"FAIL {corner} {group} {figure}: model {model[key]:.4f} ns, "
                                    f"flat {flat[key]:.4f} ns, limit {limit:.4f} ns")
                if key not in listed or abs(listed[key] - flat[key]) > tolerance:
                    note = masked_input(group, figure, inputs, signoff) if figure.startswith("input") else None
                    if note is None:
                        ok = False
                        failures.append(f"FAIL {corner} {group} {figure}: flat {flat[key]:.4f} ns, sign-off's "
                                        f"table {listed[key]:.4f} ns" if key in listed else
                                        f"FAIL {corner} {group} {figure}: not in sign-off's table")
                    else:
                        notes.append(f"{corner} {group} {figure}: masked in sign-off's table, {note}")
    for note in notes:
        print(note)
    for failure in failures:
        print(failure)
    return ok


# ----------------------------------------------------------------------------
# Model against flat timing at other loads and slews
# ----------------------------------------------------------------------------
# Figures of the port sweep: name, side, table kind and the Liberty side
# whose tables the timer reads for it
SWEEP_FIGURES = [
    ("input setup", "input", "max", "setup_rising", "late"),
    ("input hold", "input", "min", "hold_rising", "early"),
    ("output setup", "output", "max", "rising_edge", "late"),
    ("output hold", "output", "min", "rising_edge", "early"),
    ("output slew max", "output", "max", "rising_edge", "late"),
    ("output slew min", "output", "min", "rising_edge", "early"),
]


def read_sweep(path, clock=None):
    """{(direction, port, side, edge, condition): {"slack", "slew", "arrival"}}.

    A run at a set clock slew has it as a third field of each condition.
    """
    table = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if clock is not None and len(fields) > 4:
                fields[4] = f"{fields[4]}/{clock}"
            if fields[0] == "input" and len(fields) == 7:
                table[tuple(fields[:5])] = {"slack": float(fields[5]), "slew": float(fields[6])}
            elif fields[0] == "output" and len(fields) == 8:
                table[tuple(fields[:5])] = {"arrival": float(fields[5]), "slew": float(fields[6]),
                                            "slack": float(fields[7])}
            elif line.strip():
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    if not table:
        raise ValueError(f"{path}: no port timing")
    return table


def condition_label(direction, condition):
    slew, load, *clock = condition.split("/")
    if clock:
        return "clock SDC" if clock[0] == "sdc" else f"clock {float(clock[0]) * 1000:.0f} ps"
    if direction == "input":
        return "driver slew" if slew == "sdc" else f"slew {float(slew) * 1000:.0f} ps"
    return f"load {float(load) * 1000:.0f} fF"


def shown(direction, condition, port_load):
    """Inputs are judged by slew at the SDC's port load, outputs by load at the SDC's slews."""
    slew, load = condition.split("/")[:2]
    if direction == "input":
        return abs(float(load) - port_load) < 1e-9
    return slew == "sdc"


def interpolation_allowance(figure, direction, edge, port, record, condition, models):
    """Tolerance of one port figure: the exact limit plus the table's interpolation bound."""
    _, _, side, kind, model_side = figure
    pin = models[model_side].get(port)
    if pin is None:
        return None
    if direction == "input":
        table = f"{edge}_constraint"
    else:
        table = f"{edge}_transition" if figure[0].startswith("output slew") else f"cell_{edge}"
    arc = pin["arcs"].get((kind, table))
    if arc is None:
        return None

    # The point on each of the table's own axes. The SDC's clock slew is a
    # point of every clock axis.
    clock = condition.split("/")[2:]
    points = []
    for variable in pin["variables"][(kind, table)]:
        if variable == "constrained_pin_transition":
            points.append(record["slew"])
        elif variable == "total_output_net_capacitance":
            points.append(float(condition.split("/")[1]) + pin["capacitance"])
        elif variable in CLOCK_SLEW_VARIABLES.values():
            points.append(None if not clock or clock[0] == "sdc" else float(clock[0]))
        else:
            return None
    return table_bound(arc[0], arc[1], points)


def unconstrained_input(key, models):
    """An input without a constraint arc in the model. The timer gives such a port, unconnected in the
    netlist, its input delay as slack."""
    if key[0] != "input":
        return False
    pin = models["late"].get(key[1])
    wanted = "setup_rising" if key[2] == "max" else "hold_rising"
    return pin is None or not any(kind == wanted for kind, _ in pin["arcs"])


def check_sweep(runs, relative, absolute, port_load):
    ok = True
    failures = []
    print(f"{'corner':<7} {'port group':<17} {'figure':<16} {'condition':<13} {'model':>9} {'flat':>9} "
          f"{'largest':>9} {'limit':>9} {'interp.':>9}")
    for corner, model_path, flat_path, late_path, early_path, *clock in runs:
        model = read_sweep(model_path, *clock)
        flat = read_sweep(flat_path, *clock)
        models = {"late": read_model(late_path), "early": read_model(early_path)}
        conditions = sorted({key[4] for key in flat}, key=lambda c: (c.split("/")[0] != "sdc", c))
        skipped = set()
        for key in sorted(set(flat) ^ set(model)):
            if unconstrained_input(key, models):
                skipped.add(key[1])
            if port_group(key[1]) in (None, "reset") or unconstrained_input(key, models):
                continue
            ok = False
            failures.append(f"FAIL {corner} {key[1]} {key[2]} {key[3]} {key[4]}: only in the "
                            f"{'model' if key in model else 'flat'} sweep")
        rows = {}
        for key in sorted(set(flat) & set(model)):
            direction, port, side, edge, condition = key
            group = port_group(port)
            if group is None or group == "reset" or not shown(direction, condition, port_load):
                continue
            if unconstrained_input(key, models):
                skipped.add(port)
                continue
            for figure in SWEEP_FIGURES:
                name, figure_direction, figure_side, _, _ = figure
                if figure_direction != direction or figure_side != side:
                    continue
                quantity = "slew" if name.startswith("output slew") else "slack"
                ours, theirs = model[key][quantity], flat[key][quantity]
                bound = interpolation_allowance(figure, direction, edge, port, model[key], condition, models)
                if bound is None:
                    ok = False
                    failures.append(f"FAIL {corner} {group} {name} {condition_label(direction, condition)}: "
                                    f"no {figure[3]} table for {port}")
                    continue
                limit = max(absolute, relative * abs(theirs)) + bound
                difference = ours - theirs
                row = rows.setdefault((group, name, condition), {"model": [], "flat": [], "worst": (0.0, None),
                                                                 "limit": None, "bound": 0.0, "over": []})
                row["model"].append(ours)
                row["flat"].append(theirs)
                if abs(difference) >= abs(row["worst"][0]):
                    row["worst"] = (difference, port)
                    row["limit"] = limit
                row["bound"] = max(row["bound"], bound)
                if abs(difference) > limit:
                    row["over"].append((abs(difference) - limit, port, edge, ours, theirs, limit))
        for group, _ in PORT_GROUPS:
            for figure in SWEEP_FIGURES:
                name, direction = figure[0], figure[1]
                for condition in conditions:
                    row = rows.get((group, name, condition))
                    if row is None:
                        continue
                    pick = max if name.startswith("output slew") else min
                    label = condition_label(direction, condition)
                    if row["over"]:
                        ok = False
                        excess, port, edge, ours, theirs, limit = max(row["over"])
                        failures.append(f"FAIL {corner} {group} {name} at {label}: {len(row['over'])} ports over, "
                                        f"worst {port} {edge}, model {ours:.4f} ns, flat {theirs:.4f} ns, "
                                        f"limit {limit:.4f} ns")
                    print(f"{corner:<7} {group:<17} {name:<16} {label:<13} {pick(row['model']):9.4f} "
                          f"{pick(row['flat']):9.4f} {row['worst'][0]:9.4f} {row['limit']:9.4f} "
                          f"{row['bound']:9.4f}{'  over' if row['over'] else ''}")
        if skipped:
            label = f" at clock slew {clock[0]}" if clock else ""
            print(f"{corner}{label}: inputs without constraint arcs, not compared: {' '.join(sorted(skipped))}")
    for failure in failures:
        print(failure)
    return ok


# ----------------------------------------------------------------------------
# Clock slew axis of the models
# ----------------------------------------------------------------------------
# Liberty names the related clock's slew related_pin_transition in a
# constraint table and input_net_transition in a delay or slew table.
CLOCK_SLEW_VARIABLES = {"setup_rising": "related_pin_transition", "hold_rising": "related_pin_transition",
                        "rising_edge": "input_net_transition"}


def check_clock_axis(runs):
    """Every constraint and clock-to-output table must follow the clock slew."""
    ok = True
    for corner, slew, _, _, late_path, early_path in runs:
        if slew == "sdc":
            continue
        for path in (late_path, early_path):
            tables = with_axis = 0
            for pin in read_model(path).values():
                for (kind, table), variables in pin["variables"].items():
                    if kind in CLOCK_SLEW_VARIABLES:
                        tables += 1
                        with_axis += CLOCK_SLEW_VARIABLES[kind] in variables
            verdict = "PASS" if tables and with_axis == tables else "FAIL"
            ok = ok and verdict == "PASS"
            print(f"{verdict} {corner} clock slew axis: {with_axis} of {tables} constraint and clock-to-output "
                  f"tables of {Path(path).name} are indexed by the clock slew")
    return ok


# ----------------------------------------------------------------------------
# Inputs without constraint arcs
# ----------------------------------------------------------------------------
ARC_WORDS = {"none": (False, False), "hold only": (False, True), "setup only": (True, False)}
ARC_TEXT = {(False, False): "no setup or hold arc", (False, True): "a hold arc only",
            (True, False): "a setup arc only", (True, True): "setup and hold arcs"}


def expand_names(text):
    names = []
    for name in re.findall(r"``([^`]+)``", text):
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(max(high, low), min(high, low) - 1, -1)]
        else:
            names.append(name)
    return names


def read_untimed_list(path):
    """{input: (setup, hold)} from the table after '.. untimed inputs' in a document."""
    lines = open(path).read().splitlines()
    try:
        start = lines.index(".. untimed inputs")
    except ValueError:
        raise ValueError(f"{path}: no line '.. untimed inputs' before the table")
    borders = [number for number in range(start + 1, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[number])][:3]
    if len(borders) < 3:
        raise ValueError(f"{path}: no table after '.. untimed inputs'")
    columns = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[columns[index]:columns[index + 1] if index + 1 < len(columns) else None].strip()
                 for index in range(len(columns))]
        if cells[1]:
            rows.append(cells)
        elif rows:
            rows[-1][0] += " " + cells[0]
    listed = {}
    for inputs, arcs, _ in rows:
        if arcs not in ARC_WORDS:
            raise ValueError(f"{path}: arcs '{arcs}' of {inputs} are not one of {', '.join(ARC_WORDS)}")
        for name in expand_names(inputs):
            listed[name] = ARC_WORDS[arcs]
    if not listed:
        raise ValueError(f"{path}: the table after '.. untimed inputs' lists no input")
    return listed


def check_untimed(list_path, models):
    try:
        listed = read_untimed_list(list_path)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs without constraint arcs: {error}")
        return False
    ok = True
    for corner, path in models:
        text = open(path).read()
        directions = dict(re.findall(r'^    pin\("([^"]+)"\) \{\n\s*direction : (\w+);', text, re.M))
        model = read_model(path)
        faults = []
        counts = {}
        for name in sorted(port for port, direction in directions.items() if direction == "input"):
            kinds = {kind for kind, _ in model[name]["arcs"]}
            found = ("setup_rising" in kinds, "hold_rising" in kinds)
            expected = listed.get(name, (True, True))
            if found != expected:
                faults.append(f"{name} has {ARC_TEXT[found]}, " +
                              (f"listed with {ARC_TEXT[expected]}" if name in listed else "and is not listed"))
            elif name in listed:
                counts[found] = counts.get(found, 0) + 1
        for name in sorted(set(listed) - set(directions)):
            faults.append(f"{name} is listed but is no input of the model")
        summary = ", ".join(f"{counts.get(arcs, 0)} {word}" for word, arcs in ARC_WORDS.items())
        print(f"{'FAIL' if faults else 'PASS'} {corner} inputs without constraint arcs, as listed in {list_path}: "
              f"{summary} ({Path(path).name})")
        for fault in faults:
            print(f"FAIL {corner} input {fault}")
        ok = ok and not faults
    return ok


parser = argparse.ArgumentParser()
parser.add_argument("--lef")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--block-layers", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1")
parser.add_argument("--free-layers", default="TopMetal2")
parser.add_argument("--model", nargs=4, action="append", default=[],
                    metavar=("CORNER", "MODEL_TSV", "SIGNOFF_TSV", "FLAT_TSV"),
                    help="the wrapper's endpoint slacks, sign-off's sta.tsv of one corner and the flat "
                         "endpoint slacks under the hand-off SDC, with each input's worst path")
parser.add_argument("--sweep", nargs=5, action="append", default=[],
                    metavar=("CORNER", "MODEL_TSV", "FLAT_TSV", "LATE_LIB", "EARLY_LIB"),
                    help="port timing of the wrapper and of the flat netlist at several loads and slews")
parser.add_argument("--clock", nargs=6, action="append", default=[],
                    metavar=("CORNER", "CLOCK_SLEW", "MODEL_TSV", "FLAT_TSV", "LATE_LIB", "EARLY_LIB"),
                    help="port timing with both clock ports at one slew in ns, or sdc for the SDC's")
parser.add_argument("--untimed-list", help="document whose table after '.. untimed inputs' lists the inputs "
                                           "without setup or hold arcs, with their reasons")
parser.add_argument("--port-load", type=float, default=0.020, help="pF, the hand-off SDC's output load")
parser.add_argument("--relative", type=float, default=0.01)
parser.add_argument("--absolute", type=float, default=0.0005, help="ns")
parser.add_argument("--tolerance", type=float, default=1e-6,
                    help="ns, between the flat timing and sign-off's table")
args = parser.parse_args()

if not args.lef and not args.model and not args.sweep and not args.clock:
    sys.exit("check_views: nothing to check")
passed = True
if args.lef:
    if not args.def_file:
        sys.exit("check_views: --lef needs --def")
    passed = check_lef(args.lef, args.def_file, args.block_layers.split(), args.free_layers.split()) and passed
if args.model:
    passed = check_model(args.model, args.relative, args.absolute, args.tolerance) and passed
if args.sweep:
    passed = check_sweep(args.sweep, args.relative, args.absolute, args.port_load) and passed
if args.clock:
    runs = [(corner, model, flat, late, early, slew) for corner, slew, model, flat, late, early in args.clock]
    passed = check_sweep(runs, args.relative, args.absolute, args.port_load) and passed
    passed = check_clock_axis(args.clock) and passed
if args.untimed_list:
    models = sorted({(run[0], path) for run in args.sweep for path in run[3:5]} |
                    {(run[0], path) for run in args.clock for path in run[4:6]})
    passed = check_untimed(args.untimed_list, models) and passed
print("check_views: " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
