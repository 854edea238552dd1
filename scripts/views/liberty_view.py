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
        port, side, edge, label, slack = fields[1:6]
        inputs[(port, side, edge, label)] = float(slack)
    elif fields[0] == "output":
        port, side, edge, label, arrival = fields[1:6]
        outputs[(port, side, edge, label)] = float(arrival)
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


# Inputs whose budget counts from a reference register. The others (the
# resets) are bounded by a path delay alone.
referenced = set(re.findall(r"^set_input_delay .*-reference_pin .*\[get_ports \{([^}]+)\}\]$",
                            open(args.sdc).read(), re.M))
if not referenced:
    sys.exit(f"liberty_view: {args.sdc} has no input delay with a reference pin")


def reference_shift(clock, side):
    """How far the derates move the reference arrival of a clock, early or late."""
    index = 0 if side == "early" else 1
    return references[clock]["derated"][index] - references[clock]["nominal"][index]


# ----------------------------------------------------------------------------
# Arc corrections
# ----------------------------------------------------------------------------
# A constraint moves by the change of the port's flat slack, less the move of
# the reference arrival that its input delay counts from, since the model
# counts from the clock pin.
#
# The writer's clock-to-output tables put the output buffer's lumped delay at
# the port's wire capacitance plus the load, which lay up to 0.1 ns above the
# flat arrival with the extracted wire, and above it for min analysis too.
# Each table is therefore set to the flat derated arrival at the port load of
# the SDC, and keeps the writer's change with load, scaled by the derate.

def constraint_shift(port, kind, edge, clock):
    side = "max" if kind == "setup" else "min"
    nominal = inputs.get((port, side, edge, "nominal"))
    derated = inputs.get((port, side, edge, "derated"))
    if nominal is None or derated is None:
        return None
    if port not in referenced:
        return nominal - derated
    if kind == "setup":
        return (nominal - derated) - reference_shift(clock, "late")
    return (nominal - derated) + reference_shift(clock, "early")


port_loads = {port: float(load) for load, port in
              re.findall(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]$", open(args.sdc).read(), re.M)}


def interpolate(index, values, point):
    """Linear interpolation in a one-dimensional table, as the timer reads it."""
    for lower in range(len(index) - 1):
        if point <= index[lower + 1] or lower == len(index) - 2:
            break
    span = index[lower + 1] - index[lower]
    return values[lower] + (values[lower + 1] - values[lower]) * (point - index[lower]) / span


def output_table(port, edge, side, pin_capacitance, index, values):
    nominal = outputs.get((port, "max", edge, "nominal"))
    derated = outputs.get((port, side, edge, "derated"))
    if nominal is None or derated is None:
        return None
    if port not in port_loads:
        sys.exit(f"liberty_view: {args.sdc} sets no load on {port}")
    load = pin_capacitance + port_loads[port]
    anchor = interpolate(index, values, load)
    ratio = derated / nominal
    return [derated + (value - anchor) * ratio for value in values]


def tree_ratio(clock, side):
    index = 0 if side == "early" else 1
    return references[clock]["derated"][index] / references[clock]["nominal"][index]


def scaled(values, factor, offset=0.0):
    return ",".join(f"{float(value) * factor + offset:.5f}" for value in values.split(","))


pin_pattern = re.compile(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', re.M | re.S)
timing_pattern = re.compile(r'^      timing\(\) \{\n.*?^      \}\n', re.M | re.S)
table_pattern = re.compile(r'((cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*'
                           r'(?:index_1\("([^"]*)"\);\s*)?values\(")([^"]*)("\))')


def correct_timing(port, group, side, counts, missing, pin_capacitance):
    related = re.search(r'related_pin : "(\w+)";', group)
    kind = re.search(r"timing_type : (\w+);", group).group(1)

    def table(match):
        name, index, values, tail = match.group(2), match.group(4), match.group(5), match.group(6)
        edge = "rise" if name.endswith("_rise") or name.startswith("rise") else "fall"
        if kind in ("setup_rising", "hold_rising"):
            clock = related.group(1)
            if clock not in references:
                sys.exit(f"liberty_view: no reference arrival for clock {clock} of {port}")
            shift = constraint_shift(port, kind.split("_")[0], edge, clock)
            if shift is None:
                missing.append(f"{port} {kind} {edge}")
                return match.group(0)
            counts[kind] += 1
            return match.group(1) + scaled(values, 1.0, shift) + tail
        if kind == "rising_edge":
            if index is None:
                sys.exit(f"liberty_view: clock-to-output table of {port} has no index")
            table = output_table(port, edge, "max" if side == "late" else "min", pin_capacitance,
                                 [float(value) for value in index.split(",")],
                                 [float(value) for value in values.split(",")])
            if table is None:
                missing.append(f"{port} {kind} {edge}")
                return match.group(0)
            counts[kind] += 1
            return match.group(1) + ",".join(f"{value:.5f}" for value in table) + tail
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            counts[kind] += 1
            return match.group(1) + scaled(values, tree_ratio(port, "early" if kind.startswith("min") else "late")) \
                + tail
        sys.exit(f"liberty_view: arc {kind} of {port} has no correction")

    return table_pattern.sub(table, group)


def corrected(side):
    counts = {kind: 0 for kind in ("setup_rising", "hold_rising", "rising_edge",
                                   "min_clock_tree_path", "max_clock_tree_path")}
    missing = []

    def pin(match):
        port = match.group(1)
        capacitance = re.search(r"^      capacitance : ([0-9.]+);", match.group(0), re.M)
        pin_capacitance = float(capacitance.group(1)) if capacitance else 0.0
        return timing_pattern.sub(lambda group: correct_timing(port, group.group(0), side, counts, missing,
                                                               pin_capacitance),
                                  match.group(0))

    result = pin_pattern.sub(pin, text)
    if missing:
        sys.exit(f"liberty_view: no flat timing for {len(missing)} arc tables, first {missing[:3]}")
    return result, counts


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
    cell = re.search(r'^( *)cell \("txe_top"\) \{\n', model, re.M)
    if not cell:
        sys.exit(f"liberty_view: no cell txe_top in {args.raw}")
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
        f"   Timing model of txe_top, func mode, {args.corner}, {side}",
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
        "   reference registers. Clock-to-output tables equal the flat derated",
        "   arrival at the SDC's port load (20 fF), and keep the writer's change with",
        "   load, scaled by the derate. Do not derate this cell again at the top.",
        "",
        f"   This model is for {use}.",
        f"   Its {other} twin holds the same constraints and clock tree arcs, and the",
        f"   clock-to-output delays of the {other} side. Port budgets count from the",
        "   derated clock arrival at these registers:",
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
