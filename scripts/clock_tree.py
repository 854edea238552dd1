#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree.py
# Clock tree structure and power by level
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import re
import sys

OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise ValueError(f"{path}: no cells read")
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads[net].append((name, pin))
    return cells, loads


def read_power(path):
    power = {}
    if path.endswith(".json"):
        # Instance report of the layout's power estimate, whose names keep their escapes
        for row in json.loads(open(path).read().replace("\\", "")):
            power[row["name"]] = float(row["internal"]) + float(row["switching"])
        if not power:
            raise ValueError(f"{path}: no instances read")
        return power
    for row in csv.DictReader(open(path), delimiter="\t"):
        power[row["instance"].lstrip("\\")] = float(row["internal_w"]) + float(row["switching_w"])
    if not power:
        raise ValueError(f"{path}: no instances read")
    return power


def kind(master):
    if master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
        return "buffer"
    if master.startswith("sg13g2_slgcp"):
        return "gate"
    return "sink"


def walk(cells, loads, port):
    """Every clock cell below a port: (name, master, level, gates above, sinks, flops, gates driven)."""
    found = []
    stack = [(port, 0, 0)]
    while stack:
        net, level, gates = stack.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if kind(master) == "sink" or (kind(master) == "gate" and pin != "CLK"):
                continue
            output = pins.get("X") or pins.get("Y") or pins.get("GCLK")
            driven = loads[output]
            flops = sum(1 for load, load_pin in driven if load_pin == "CLK" and "dfr" in cells[load][0])
            gates_driven = sum(1 for load, load_pin in driven if kind(cells[load][0]) == "gate" and load_pin == "CLK")
            found.append((name, master, level + 1, gates, len(driven), flops, gates_driven))
            stack.append((output, level + 1, gates + (kind(master) == "gate")))
    return found


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances", help="instance power table of a sign-off power run, or the JSON of the layout estimate")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        cells, loads = read_netlist(args.netlist)
        power = read_power(args.instances)
    except (OSError, ValueError, KeyError) as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        return 2

    tree = walk(cells, loads, "clk") + walk(cells, loads, "axil_clk")
    missing = [name for name, *_ in tree if name not in power]
    if missing:
        print(f"clock_tree: {len(missing)} clock cells have no power, e.g. {missing[0]}", file=sys.stderr)
        return 2

    places = {0: "Above every gate", 1: "Behind one gate", 2: "Behind two gates"}
    groups = collections.defaultdict(lambda: collections.Counter())
    for name, master, level, gates, driven, flops, gates_driven in tree:
        group = groups[(gates, kind(master))]
        group[master] += 1
        group["power"] += power[name]
        group["driven"] += driven
        group["flops"] += flops
        group["gates"] += gates_driven
        group["low"] += kind(master) == "buffer" and driven <= 2
    rows = []
    for (gates, cell_kind), group in sorted(groups.items()):
        count = sum(value for key, value in group.items() if key.startswith("sg13g2"))
        sizes = ", ".join(f"{value} {key.replace('sg13g2_', '')}" for key, value in sorted(group.items())
                          if key.startswith("sg13g2"))
        rows.append([places.get(gates, f"Behind {gates} gates"), cell_kind, sizes, count,
                     f"{group['driven'] / count:.2f}", group["flops"], group["gates"],
                     group["low"] if cell_kind == "buffer" else "", f"{1e3 * group['power']:.2f}"])
    label = f" ({args.label})" if args.label else ""
    print(table(f"Clock cells by place{label}:",
                ["Place", "Cell", "Sizes", "Count", "Fanout", "Flops", "Gates", "Fanout <= 2", "Power (mW)"], rows))

    leaves = collections.Counter(flops for name, master, level, gates, driven, flops, gates_driven in tree
                                 if flops > 0)
    print(table(f"Sinks per leaf driver, buffers and gates that drive flops{label}:",
                ["Flops driven"] + [str(key) for key in sorted(leaves)],
                [["Drivers"] + [leaves[key] for key in sorted(leaves)]]))

    levels = collections.defaultdict(collections.Counter)
    for name, master, level, gates, driven, flops, gates_driven in tree:
        if kind(master) == "buffer":
            levels[gates][level] += 1
    top = max(level for counter in levels.values() for level in counter)
    print(table(f"Buffers by level from the clock pin{label}:",
                ["Place"] + [str(level) for level in range(1, top + 1)],
                [[places.get(gates, str(gates))] + [levels[gates][level] for level in range(1, top + 1)]
                 for gates in sorted(levels)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
