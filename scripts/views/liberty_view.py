#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_view.py
# Derated early and late Liberty models from the timer's model
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="model written without derates")
parser.add_argument("--timing", required=True, help="flat port timing with and without derates")
parser.add_argument("--sdc", required=True, help="SDC that the model was written with")
parser.add_argument("--corner", required=True)
parser.add_argument("--late", required=True, help="output model for late (max) analysis")
parser.add_argument("--early", required=True, help="output model for early (min) analysis")
parser.add_argument("--cell", default="txe_top")
args = parser.parse_args()

text = open(args.raw).read()

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

inputs = {}
outputs = {}
references = {}
leakage = None
for line in open(args.timing):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "input":
        port, side, edge, label, slack, slew = fields[1:7]
        inputs[(port, side, edge, label)] = (float(slack), float(slew))
    elif fields[0] == "output":
        port, side, edge, label, arrival, slew = fields[1:7]
        outputs[(port, side, edge, label)] = (float(arrival), float(slew))
    elif fields[0] == "reference":
        clock, pin, label, early, late = fields[1:6]
        references.setdefault(clock, {"pin": pin})[label] = (float(early), float(late))
    elif fields[0] == "leakage_w":
        leakage = float(fields[1])
if not inputs or not outputs or not references or leakage is None:
    sys.exit(f"liberty_view: {args.timing} lacks port timing, reference arrivals or leakage")
for clock, reference in references.items():
    if "nominal" not in reference or "derated" not in reference:
        sys.exit(f"liberty_view: {args.timing} lacks a nominal or derated arrival of {clock}")

# Table axes: the clock slews, input slews and outside loads that the flat
# timing was swept over. A condition reads slew=S/clock=C or load=L/clock=C,
# where C is a slew at both clock ports or sdc for the SDC's own.
def condition_values(labels, name):
    return sorted({label.split("/")[0][len(name) + 1:] for label in labels
                   if label.startswith(name + "=") and label.endswith("/clock=sdc")}, key=float)


clock_labels = sorted({label[len("clock="):] for label in (key[3] for key in inputs)
                       if label.startswith("clock=") and label != "clock=sdc"}, key=float)
input_slews = [float(value) for value in condition_values({key[3] for key in inputs}, "slew")]
output_loads = [float(value) for value in condition_values({key[3] for key in outputs}, "load")]
if len(input_slews) < 2 or len(output_loads) < 2 or len(clock_labels) < 2:
    sys.exit(f"liberty_view: {args.timing} lacks the clock slew, input slew or load sweep")
for clock, reference in references.items():
    for label in ["sdc"] + clock_labels:
        if f"clock={label}" not in reference:
            sys.exit(f"liberty_view: {args.timing} lacks the arrival of {clock} at clock slew {label}")


# Inputs whose budget counts from a reference register. The others (the
# resets) are bounded by a path delay alone.
sdc_text = open(args.sdc).read()
referenced = set(re.findall(r"^set_input_delay .*-reference_pin .*\[get_ports \{([^}]+)\}\]$", sdc_text, re.M))
if not referenced:
    sys.exit(f"liberty_view: {args.sdc} has no input delay with a reference pin")

# Rising slew of each clock at its port in the SDC, which every arc sees
# from its related clock and which is a point of every clock slew axis
clock_ports = dict(re.findall(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$", sdc_text, re.M))
sdc_clock_slew = {}
for clock, port in clock_ports.items():
    slew = re.search(r"^set_input_transition -rise -max ([0-9.]+) \[get_ports \{%s\}\]$" % re.escape(port),
                     sdc_text, re.M)
    if not slew:
        sys.exit(f"liberty_view: {args.sdc} sets no rising slew at the clock port {port}")
    sdc_clock_slew[clock] = float(slew.group(1))
if set(sdc_clock_slew) != set(references):
    sys.exit(f"liberty_view: clocks {sorted(sdc_clock_slew)} in {args.sdc}, reference arrivals of {sorted(references)}")


def reference_shift(clock, side):
    """How far the derates move the reference arrival of a clock, early or late."""
    index = 0 if side == "early" else 1
    return references[clock]["derated"][index] - references[clock]["nominal"][index]


# ----------------------------------------------------------------------------
# Arc corrections
# ----------------------------------------------------------------------------
# At the SDC's clock and input slews, a constraint moves by the change of
# the port's flat slack, less the move of the reference arrival that its
# input delay counts from, since the model counts from the clock pin. At
# every other point of the sweep it moves further by the change of the
# derated flat slack from that at the SDC's slews. A clock slew also moves
# the reference arrival, which the flat slack then follows. That move is
# taken back out, because the model's budget is fixed at the clock pin.
#
# The writer's clock-to-output tables put the output buffer's lumped delay at
# the port's wire capacitance plus the load, which lay up to 0.1 ns above the
# flat arrival with the extracted wire. Each table is therefore replaced by
# the flat derated arrival and slew at each clock slew and outside load of
# the sweep. The port's wire lies inside these tables, so the output pins
# carry no capacitance of their own.

def format_axis(values):
    return ", ".join(f"{value:.5f}" for value in values)


def constraint_shift(port, kind, edge, clock):
    side = "max" if kind == "setup" else "min"
    nominal = inputs.get((port, side, edge, "nominal"))
    derated = inputs.get((port, side, edge, "derated"))
    if nominal is None or derated is None:
        return None
    shift = nominal[0] - derated[0]
    if port not in referenced:
        return shift
    if kind == "setup":
        return shift - reference_shift(clock, "late")
    return shift + reference_shift(clock, "early")


def clock_axis(clock):
    """Clock slew points of a clock's arcs and their condition labels, the SDC's slew among them."""
    points = {round(sdc_clock_slew[clock], 6): "sdc"}
    for label in clock_labels:
        points.setdefault(round(float(label), 6), label)
    index = sorted(points)
    return index, [points[point] for point in index]


def reference_move(clock, label, side):
    """How far a clock slew moves the derated reference arrival, early or late."""
    index = 0 if side == "early" else 1
    return references[clock][f"clock={label}"][index] - references[clock]["clock=sdc"][index]


def constraint_table(port, kind, edge, clock, value):
    """Clock slew index, input slew index and rows of a constraint, from its value at the SDC's slews."""
    side = "max" if kind == "setup" else "min"
    slack, slew = inputs[(port, side, edge, "derated")]
    clock_index, clock_conditions = clock_axis(clock)
    slew_index = sorted({round(slew, 6)} | {round(point, 6) for point in input_slews})
    rows = []
    for label in clock_conditions:
        # Flat slack with the budget fixed at the clock port
        move = 0.0
        if port in referenced:
            move = reference_move(clock, label, "late") if kind == "setup" else -reference_move(clock, label, "early")
        points = {}
        at_sdc = inputs.get((port, side, edge, f"clock={label}"))
        if at_sdc is None:
            return None
        points[round(slew, 6)] = value - (at_sdc[0] + move - slack)
        for point in input_slews:
            swept = inputs.get((port, side, edge, f"slew={point:.3f}/clock={label}"))
            if swept is None:
                return None
            points.setdefault(round(point, 6), value - (swept[0] + move - slack))
        rows.append([points[point] for point in slew_index])
    return clock_index, slew_index, rows


def output_table(port, edge, side, quantity, clock):
    clock_index, clock_conditions = clock_axis(clock)
    rows = []
    for label in clock_conditions:
        row = []
        for load in output_loads:
            flat = outputs.get((port, side, edge, f"load={load:.3f}/clock={label}"))
            if flat is None:
                return None
            row.append(flat[0] if quantity == "delay" else flat[1])
        rows.append(row)
    return clock_index, output_loads, rows


def clock_tree_table(clock, kind, value):
    """A clock tree arc over the clock slew, moved as the derated reference arrival moves."""
    clock_index, clock_conditions = clock_axis(clock)
    side = "late" if kind == "max_clock_tree_path" else "early"
    return clock_index, [value + reference_move(clock, label, side) for label in clock_conditions]


def tree_ratio(clock, side):
    index = 0 if side == "early" else 1
    return references[clock]["derated"][index] / references[clock]["nominal"][index]


pin_pattern = re.compile(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', re.M | re.S)
timing_pattern = re.compile(r'^      timing\(\) \{\n.*?^      \}\n', re.M | re.S)
table_pattern = re.compile(r'(?P<indent>[ ]*)(?P<name>cell_rise|cell_fall|rise_transition|fall_transition|'
                           r'rise_constraint|fall_constraint)\((?P<template>\w+)\) \{\s*'
                           r'(?:index_1\("(?P<index>[^"]*)"\);\s*)?values\("(?P<values>[^"]*)"\);\s*\}')


def table_text(indent, name, template, first, values, second=None):
    """A table over one index, or over two with one row of values for each point of the first."""
    lines = [f'{indent}{name}({template}) {{', f'{indent}  index_1("{format_axis(first)}");']
    if second is None:
        lines.append(f'{indent}  values("{",".join(f"{value:.5f}" for value in values)}");')
    else:
        lines.append(f'{indent}  index_2("{format_axis(second)}");')
        rows = [f'"{",".join(f"{value:.5f}" for value in row)}"' for row in values]
        separator = ", \\\n" + indent + "         "
        lines.append(f'{indent}  values({separator.join(rows)});')
    lines.append(f'{indent}}}')
    return "\n".join(lines)


def correct_timing(port, group, side, counts, missing):
    related = re.search(r'related_pin : "(\w+)";', group)
    kind = re.search(r"timing_type : (\w+);", group).group(1)
    clock = related.group(1) if related else port
    if clock not in references:
        sys.exit(f"liberty_view: no reference arrival for clock {clock} of {port}")

    def table(match):
        name, values = match.group("name"), match.group("values")
        edge = "rise" if "rise" in name else "fall"
        if match.group("template") != ("template_1" if kind == "rising_edge" else "scalar"):
            sys.exit(f"liberty_view: {name} of {kind} of {port} uses the template {match.group('template')}")
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            shift = constraint_shift(port, check, edge, clock)
            swept = None if shift is None else constraint_table(port, check, edge, clock, float(values) + shift)
            if swept is None:
                missing.append(f"{port} {kind} {edge}")
                return match.group(0)
            counts[kind] += 1
            clock_index, slew_index, rows = swept
            return table_text(match.group("indent"), name, "clock_and_input_slew", clock_index, rows, slew_index)
        if kind == "rising_edge":
            quantity = "slew" if name.endswith("_transition") else "delay"
            swept = output_table(port, edge, "max" if side == "late" else "min", quantity, clock)
            if swept is None:
                missing.append(f"{port} {kind} {name}")
                return match.group(0)
            counts[kind] += 1
            clock_index, loads, rows = swept
            return table_text(match.group("indent"), name, "clock_slew_and_load", clock_index, rows, loads)
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            counts[kind] += 1
            factor = tree_ratio(port, "early" if kind.startswith("min") else "late")
            return table_text(match.group("indent"), name, "clock_tree",
                              *clock_tree_table(port, kind, float(values) * factor))
        sys.exit(f"liberty_view: arc {kind} of {port} has no correction")

    return table_pattern.sub(table, group)


def corrected(side):
    counts = {kind: 0 for kind in ("setup_rising", "hold_rising", "rising_edge",
                                   "min_clock_tree_path", "max_clock_tree_path")}
    missing = []

    def pin(match):
        port = match.group(1)
        body = timing_pattern.sub(lambda group: correct_timing(port, group.group(0), side, counts, missing),
                                  match.group(0))
        if re.search(r"^      direction : output;", body, re.M):
            body = re.sub(r"^(      capacitance : )[0-9.]+;", r"\g<1>0.0000;", body, count=1, flags=re.M)
        return body

    model = pin_pattern.sub(pin, text)
    if missing:
        sys.exit(f"liberty_view: no flat timing for {len(missing)} arc tables, first {missing[:3]}")

    # Templates of the new tables in place of the writer's load template
    template = re.compile(r"^  lu_table_template\((\w+)\) \{\n.*?^  \}\n", re.M | re.S)
    found = template.findall(model)
    if found != ["template_1"]:
        sys.exit(f"liberty_view: {args.raw} has the templates {found}, not one load template")
    clock_points = [float(label) for label in clock_labels]
    templates = (f'  lu_table_template(clock_and_input_slew) {{\n    variable_1 : related_pin_transition;\n'
                 f'    variable_2 : constrained_pin_transition;\n'
                 f'    index_1("{format_axis(clock_points)}");\n    index_2("{format_axis(input_slews)}");\n  }}\n'
                 f'  lu_table_template(clock_slew_and_load) {{\n    variable_1 : input_net_transition;\n'
                 f'    variable_2 : total_output_net_capacitance;\n'
                 f'    index_1("{format_axis(clock_points)}");\n    index_2("{format_axis(output_loads)}");\n  }}\n'
                 f'  lu_table_template(clock_tree) {{\n    variable_1 : input_net_transition;\n'
                 f'    index_1("{format_axis(clock_points)}");\n  }}\n')
    model = template.sub(lambda match: templates, model)
    if "template_1" in model:
        sys.exit(f"liberty_view: a table of {args.raw} still uses the writer's template")
    return model, counts


# ----------------------------------------------------------------------------
# Supply pins, leakage and header
# ----------------------------------------------------------------------------

def finish(model, side, name):
    match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", model, re.M)
    if not match:
        sys.exit(f"liberty_view: {args.raw} has no nom_voltage")
    voltage = match.group(1)

    # The timer writes the supplies as plain inputs. They become pg_pins, so
    # that a top does not see two unconnected signal inputs.
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        group = re.compile(r'( *)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}\n' % supply)
        if not group.search(model):
            sys.exit(f"liberty_view: no supply pin {supply} in {args.raw}")
        model = group.sub(lambda m: f'{m.group(1)}pg_pin("{supply}") {{\n{m.group(1)}  voltage_name : {supply};\n'
                                    f'{m.group(1)}  pg_type : {kind};\n{m.group(1)}}}\n', model, count=1)
    model = re.sub(r"(^\s*nom_voltage\s*:.*\n)",
                   lambda m: m.group(1) + f"  voltage_map (VDD, {voltage});\n  voltage_map (VSS, 0.0);\n",
                   model, count=1, flags=re.M)

    # Leakage, in the model's unit of 1 pW
    if not re.search(r"leakage_power_unit\s*:\s*1pW", model):
        sys.exit(f"liberty_view: {args.raw} does not use 1pW for leakage")
    cell = re.search(r'^( *)cell \("%s"\) \{\n' % re.escape(args.cell), model, re.M)
    if not cell:
        sys.exit(f"liberty_view: no cell {args.cell} in {args.raw}")
    model = model[:cell.end()] + f"{cell.group(1)}  cell_leakage_power : {leakage * 1e12:.1f};\n" + model[cell.end():]

    library = re.search(r"^library \((\w+)\)", model, re.M)
    if not library:
        sys.exit(f"liberty_view: no library name in {args.raw}")
    model = model[:library.start(1)] + f"{library.group(1)}_{side}" + model[library.end(1):]

    use = "late (max) analysis, which takes setup" if side == "late" else "early (min) analysis, which takes hold"
    other = "early" if side == "late" else "late"
    header = [
        "/* " + "-" * 74,
        f"   {name}",
        f"   Timing model of {args.cell}, func mode, {args.corner}, {side}",
        "   " + "-" * 74,
        "",
        "   Generated by make views from the routed layout, the sign-off parasitics",
        "   and the func hand-off SDC of this corner. Do not edit: rebuild with make views.",
        "",
        "   The arcs include the 5% OCV derate of sign-off (early 0.95, late 1.05 on",
        "   cells and nets). The timer writes the model without derates, so every arc",
        "   is corrected from the flat timing of the routed netlist with and without",
        "   the derates: setup and hold constraints by the change of each port's",
        "   slack, and the clock tree arcs by the ratio of the arrivals at the",
        "   reference registers. Constraint tables follow the derated flat slack",
        "   across the clock slew (related_pin_transition) and the input slew, with",
        "   the budget fixed at the clock pin. Clock-to-output delay and slew tables",
        "   are the flat derated arrival and slew at each clock slew",
        "   (input_net_transition) and outside load, with the port's wire inside",
        "   them, so output pins have no capacitance. The clock tree arcs move with",
        "   the clock slew as the arrival at the reference registers does. Every",
        "   clock slew axis holds the SDC's own rising slew at the clock pin. Do not",
        "   derate this cell again at the top.",
        "",
        f"   This model is for {use}.",
        f"   Its {other} twin holds the same constraints and clock tree arcs, and the",
        f"   clock-to-output delays of the {other} side. Port budgets count from the",
        "   derated clock arrival at these registers, at the SDC's clock slews:",
    ]
    for clock, reference in references.items():
        early, late = reference["derated"]
        header.append(f"     {clock:<9} {reference['pin']}  early {early:.4f} ns, late {late:.4f} ns")
    header.append("*/")
    return "\n".join(header) + "\n" + model


for side, path in (("late", args.late), ("early", args.early)):
    model, counts = corrected(side)
    name = path.rsplit("/", 1)[-1]
    with open(path, "w") as out:
        out.write(finish(model, side, name))
    print(f"liberty_view: {path}, tables corrected: "
          + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
print(f"liberty_view: leakage {leakage * 1e6:.1f} uW")
