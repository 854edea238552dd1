#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py
# Spare cell groups, their ties and reach
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import LEFS, read_def, read_overlaid_settings, read_sizes  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
TIE_OUTPUT = {"low": "L_LO", "high": "L_HI"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<28} {detail}")
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Settings and cells
# ----------------------------------------------------------------------------
def read_braced(paths, name):
    # The last file that sets the list wins, as the flow sources them
    found = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^set\s+{name}\s+\{{([^}}]*)\}}", text, re.M)
        if match:
            found = match.group(1).split()
    if found is None:
        raise ValueError(f"no setting {name} in {' '.join(paths)}")
    return found


def read_inputs(paths, masters):
    """Signal input pins of each master, from the LEF."""
    inputs = defaultdict(list)
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro in masters:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT" and use == "SIGNAL":
                        inputs[macro].append(pin)
                    pin = None
    return inputs


def expected_group(settings, configs):
    """Roles of a group with their master, and the level of each tied pin."""
    fields = read_braced(configs, "spare_cells")
    if len(fields) % 4:
        raise ValueError("spare_cells does not hold name, cell, count and level for each entry")
    flop = settings["spare_flop"]
    flop_pins = read_braced(configs, "spare_flop_pins")
    masters = {flop, settings["spare_tie_low"], settings["spare_tie_high"]}
    masters.update(fields[1::4])
    inputs = read_inputs(LEFS[:1], masters)

    roles = {"flop": flop}
    levels = {}
    pins = {"low": 0, "high": 0}
    for index in range(0, len(fields), 4):
        name, master, count, level = fields[index:index + 4]
        if not inputs.get(master):
            raise ValueError(f"{master} has no signal inputs in the LEF")
        for number in range(int(count)):
            roles[f"{name}_{number}"] = master
            levels[f"{name}_{number}"] = {pin: level for pin in inputs[master]}
            pins[level] += len(inputs[master])
    levels["flop"] = dict(zip(flop_pins[0::2], flop_pins[1::2]))
    for level in levels["flop"].values():
        pins[level] += 1
    fanout = int(settings["spare_tie_fanout"])
    for level in ("low", "high"):
        for number in range(math.ceil(pins[level] / fanout)):
            roles[f"tie_{level}_{number}"] = settings[f"spare_tie_{level}"]
    return roles, levels, fanout


def grid_groups(settings):
    # The same grid as the flow: the largest square pitch within the reach less the margin
    pitch = (float(settings["spare_reach"]) - float(settings["spare_margin"])) * math.sqrt(2.0)
    columns = math.ceil(float(settings["core_width"]) / pitch)
    rows = math.ceil(float(settings["core_height"]) / pitch)
    return columns, rows


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
def clock_source(design, pins_of, drivers, net):
    """Clock gate reached from a net through buffers and inverters."""
    for _ in range(32):
        if net is None:
            return None, "no net"
        driver = drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        instance, pin = driver
        if instance == "PIN":
            return None, f"port {pin}"
        master = design["components"][instance][0]
        if pin == "GCLK" and master.startswith("sg13g2_slgcp"):
            return instance, None
        if not re.match(r"sg13g2_(buf|inv)", master):
            return None, f"{master} {instance}"
        net = pins_of[instance].get("A")
    return None, "too deep"


def check_groups(design, roles, levels, fanout, used=frozenset()):
    pins_of = defaultdict(dict)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (instance, pin)
            elif not drivers.get(net):
                drivers[net] = (instance, pin)

    groups = defaultdict(dict)
    for name, (master, place) in design["components"].items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, place)

    problems = defaultdict(list)
    clocks = {}
    for group, members in sorted(groups.items()):
        for role, master in roles.items():
            if role not in members:
                problems[group].append(f"{role} missing")
            elif members[role][0] != master:
                problems[group].append(f"{role} is {members[role][0]}, not {master}")
        for role in sorted(set(members) - set(roles)):
            problems[group].append(f"unexpected {role}")
        if any(place is None for _, place in members.values()):
            problems[group].append("unplaced cells")

        # Tied inputs
        for role, pins in levels.items():
            if role not in members:
                continue
            instance = f"{group}_{role}"
            if instance in used:
                continue
            for pin, level in pins.items():
                net = pins_of[instance].get(pin)
                driver = drivers.get(net) if net else None
                tie = driver[0] if driver else None
                good = (driver is not None and tie.startswith(f"{group}_tie_{level}_")
                        and driver[1] == TIE_OUTPUT[level])
                if not good:
                    problems[group].append(f"{role}/{pin} not tied {level} in its group ({net})")

        # Tie nets stay inside the group and within the fanout limit
        for role in members:
            if not role.startswith("tie_"):
                continue
            level = role.split("_")[1]
            net = pins_of[f"{group}_{role}"].get(TIE_OUTPUT[level])
            loads = [item for item in design["nets"].get(net, []) if item[1] != TIE_OUTPUT[level]]
            outside = [item for item in loads if not item[0].startswith(f"{group}_")]
            if net is None or not loads or outside or len(loads) > fanout:
                problems[group].append(f"{role} drives {len(loads)} pins, {len(outside)} outside the group")

        # Open outputs
        for role in members:
            if role.startswith("tie_"):
                continue
            instance = f"{group}_{role}"
            if instance in used:
                continue
            for pin, net in pins_of[instance].items():
                if pin in OUTPUT_PINS and len(design["nets"].get(net, [])) > 1:
                    problems[group].append(f"{role}/{pin} drives net {net}")

        # Flop clock from a clock gate
        if "flop" in members:
            gate, problem = clock_source(design, pins_of, drivers, pins_of[f"{group}_flop"].get("CLK"))
            clocks[group] = gate
            if gate is None:
                problems[group].append(f"flop clock not from a clock gate: {problem}")
    return groups, problems, clocks


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def group_centres(design, sizes, groups):
    dbu = design["dbu"]
    centres = {}
    for group, members in groups.items():
        boxes = []
        for master, place in members.values():
            if place is None or master not in sizes:
                continue
            width, height = sizes[master]
            boxes.append((place[0] / dbu, place[1] / dbu, place[0] / dbu + width, place[1] / dbu + height))
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)
    return centres


def worst_distance(design, row_height, centres, step, reach):
    """Largest distance from a point of the rows to the nearest group centre."""
    dbu = design["dbu"]
    buckets = defaultdict(list)
    for x, y in centres.values():
        buckets[(int(x // reach), int(y // reach))].append((x, y))
    everything = list(centres.values())
    worst, worst_at, samples = 0.0, None, 0
    for site, row_x, row_y, count, site_step in design["rows"]:
        x1, x2 = row_x / dbu, (row_x + count * site_step) / dbu
        points = [x1 + index * step for index in range(int((x2 - x1) / step) + 1)] + [x2]
        for y in (row_y / dbu, row_y / dbu + row_height):
            for x in points:
                column, row = int(x // reach), int(y // reach)
                near = [centre for i in (column - 1, column, column + 1) for j in (row - 1, row, row + 1)
                        for centre in buckets.get((i, j), ())]
                distance = min((math.hypot(x - cx, y - cy) for cx, cy in near), default=math.inf)
                # A centre outside the next buckets lies beyond the reach, so the whole list is searched.
                if distance > reach:
                    distance = min(math.hypot(x - cx, y - cy) for cx, cy in everything)
                samples += 1
                if distance > worst:
                    worst, worst_at = distance, (x, y)
    return worst, worst_at, samples


# ----------------------------------------------------------------------------
# Flags from the layout database
# ----------------------------------------------------------------------------
def read_flags(path):
    flags = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "DONT_TOUCH":
                flags[words[1]] = words[2] == "1"
    return flags


def read_used(path):
    """Spare cells that a metal-only change's plan connects."""
    used = set()
    with open(path) as plan:
        for line in plan:
            words = line.split()
            if words and words[0] == "connect" and SPARE.match(words[1]):
                used.add(words[1])
    return used


def main():
    parser = argparse.ArgumentParser(description="Count and check the spare cell groups of a routed DEF.")
    parser.add_argument("def_file", nargs="?", default="build/txe/final.def", help="routed DEF")
    parser.add_argument("--settings", action="append",
                        help="flow settings, repeated for a file that goes over the ones before it "
                             "(default flow/config.tcl)")
    parser.add_argument("--flags", help="dont_touch flags of the spare cells, one 'DONT_TOUCH name 0|1' a line")
    parser.add_argument("--step", type=float, default=5.0, help="sample step along the rows, um")
    parser.add_argument("--used", help="plan of a metal-only change, whose spare cells are in use")
    arguments = parser.parse_args()

    report = Report()
    try:
        configs = arguments.settings or ["flow/config.tcl"]
        settings = read_overlaid_settings(configs)
        roles, levels, fanout = expected_group(settings, configs)
        columns, rows = grid_groups(settings)
        reach = float(settings["spare_reach"])
        sizes = read_sizes(LEFS)
        design = read_def(arguments.def_file)
        used = read_used(arguments.used) if arguments.used else set()
        groups, problems, clocks = check_groups(design, roles, levels, fanout, used)
        centres = group_centres(design, sizes, groups)
    except (OSError, KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
        print(f"FAIL  check did not complete: {type(error).__name__} {error}")
        return 1

    # Group list
    print(f"{'group':<10} {'cells':>5} {'x um':>8} {'y um':>8}  {'flop clock gate':<56} status")
    for group in sorted(groups):
        x, y = centres.get(group, (float("nan"), float("nan")))
        status = "; ".join(problems[group]) if problems[group] else "complete"
        print(f"{group:<10} {len(groups[group]):>5} {x:>8.1f} {y:>8.1f}  {str(clocks.get(group)):<56} {status}")
    print()

    # Counts by cell
    per_group = Counter(roles.values())
    found = Counter(master for members in groups.values() for master, _ in members.values())
    expected_groups = columns * rows
    print(f"{'cell':<20} {'per group':>9} {'expected':>9} {'found':>7}")
    for master in sorted(set(per_group) | set(found)):
        print(f"{master:<20} {per_group[master]:>9} {per_group[master] * expected_groups:>9} {found[master]:>7}")
    print(f"{'all':<20} {sum(per_group.values()):>9} {sum(per_group.values()) * expected_groups:>9} "
          f"{sum(found.values()):>7}")
    print()

    report.check(len(groups) == expected_groups, "group count",
                 f"{len(groups)} (grid {columns} x {rows} = {expected_groups})")
    report.check(all(found[master] == count * expected_groups for master, count in per_group.items())
                 and set(found) <= set(per_group), "cells by type", f"{sum(found.values())} spare cells")
    broken = [group for group in groups if problems[group]]
    detail = f"{len(groups) - len(broken)} of {len(groups)}"
    if broken:
        detail += f", broken {' '.join(sorted(broken)[:4])}"
    report.check(not broken, "groups complete and tied", detail)
    if arguments.used:
        present = {f"{group}_{role}" for group, members in groups.items() for role in members}
        in_use = sorted(name for name in used if name in present)
        report.check(used <= present and bool(used), "spares in use",
                     f"{len(in_use)} by the plan: {' '.join(in_use)}"
                     + (f"; not found {' '.join(sorted(used - present))}" if used - present else ""))
    gates = Counter(clocks.values())
    report.check(None not in gates, "flop clocks behind gates",
                 f"{sum(count for gate, count in gates.items() if gate)} flops on {len([g for g in gates if g])} gates")

    # Reach over the rows
    if centres:
        worst, point, samples = worst_distance(design, float(settings["row_height"]), centres, arguments.step,
                                               reach)
        report.check(worst <= reach, "reach over the rows",
                     f"worst {worst:.1f} um at {point[0]:.1f} {point[1]:.1f} over {samples} points "
                     f"every {arguments.step:g} um (limit {reach:g})")
    else:
        report.check(False, "reach over the rows", "no placed group")

    # dont_touch, from the database
    if arguments.flags:
        try:
            flags = read_flags(arguments.flags)
        except OSError as error:
            flags = None
            report.check(False, "dont_touch", f"cannot read {arguments.flags}: {error}")
        if flags is not None:
            names = [f"{group}_{role}" for group, members in groups.items() for role in members]
            unknown = [name for name in names if name not in flags]
            wrong = [name for name in names if name in flags and flags[name] == name.endswith("_flop")]
            report.check(not unknown and not wrong, "dont_touch",
                         f"{len(names) - len(unknown) - len(wrong)} of {len(names)} as set (gates and ties kept, "
                         f"flops free), {len(unknown)} not listed" + (f", {' '.join((unknown + wrong)[:3])}"
                                                                      if unknown or wrong else ""))
    else:
        report.check(False, "dont_touch", "not checked: no --flags listing")

    print(f"{'PASS' if report.failures == 0 else 'FAIL'}  {report.failures} failed")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
