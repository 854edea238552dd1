#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gating.py
# Share of flops behind clock gates
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import (CELL_LIBERTY, MACRO_LIBERTY, Netlist, NetlistError, clock_root, group_of, read_liberty,
                     unit_of)

GATE_CELL = "sg13g2_slgcp_1"
LANE = re.compile(r"^u_lane_\d+(\.u_lane_\d+)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="txe_top")
    parser.add_argument("--min-share", type=float, default=92.0, help="percent")
    arguments = parser.parse_args()

    try:
        cells = read_liberty([CELL_LIBERTY] + MACRO_LIBERTY)
        if GATE_CELL not in cells or cells[GATE_CELL].kind != "gate":
            raise NetlistError(f"{GATE_CELL} is not a clock gate in the Liberty read")
        netlist = Netlist(arguments.netlist, arguments.top)
        netlist.connect(cells)
    except NetlistError as error:
        print(f"FAIL  clock gating: {error}")
        return 2

    # Trace every flop
    gated = Counter()
    total = Counter()
    ungated = defaultdict(Counter)
    roots = Counter()
    problems = []
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None or cell.kind != "flop":
            continue
        unit = unit_of(instance.name)
        total[unit] += 1
        if cell.clock_pin not in instance.pins or not instance.pins[cell.clock_pin]:
            problems.append(f"{instance.name}: clock pin {cell.clock_pin} unconnected")
            continue
        net = netlist.resolve(instance.pins[cell.clock_pin][0])
        kind, source = clock_root(netlist, cells, net)
        if kind == "gate" and source.cell != GATE_CELL:
            kind, source = source.cell, source.name
        if kind == "gate":
            gated[unit] += 1
        elif kind == "port":
            ungated[LANE.sub("u_lane_*", unit)][LANE.sub("u_lane_*", group_of(instance.name))] += 1
            roots[source] += 1
        else:
            problems.append(f"{instance.name}: clock from {kind} {source}")

    flops = sum(total.values())
    if flops == 0:
        print(f"FAIL  clock gating: no flop found in {arguments.netlist}")
        return 2
    if problems:
        for line in problems[:20]:
            print(f"  clock not traced: {line}")
        print(f"FAIL  clock gating: {len(problems)} flop clocks trace to neither a port nor a gate")
        return 1

    # Report by unit
    print(f"{'unit':<18} {'flops':>7} {'gated':>7} {'share':>8}")
    for unit in sorted(total):
        share = 100.0 * gated[unit] / total[unit]
        print(f"{unit:<18} {total[unit]:>7} {gated[unit]:>7} {share:>7.1f}%")
    print()
    print("ungated flops by register, clock port " + ", ".join(f"{port} {count}" for port, count in sorted(roots.items())))
    for unit in sorted(ungated):
        for group, count in sorted(ungated[unit].items()):
            print(f"  {count:>5}  {group}")
    print()

    share = 100.0 * sum(gated.values()) / flops
    verdict = "PASS" if share >= arguments.min_share else "FAIL"
    print(f"{verdict}  clock gating: {share:.2f}% of {flops} flops behind {GATE_CELL} "
          f"({flops - sum(gated.values())} ungated, limit {arguments.min_share:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
