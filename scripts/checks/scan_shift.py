#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced in the netlist and shifted
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

from netlist import CELL_LIBERTY, MACRO_LIBERTY, Netlist, NetlistError, clock_root, read_liberty

SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) observed (-?\d+) errors (\d+) unknown (\d+)\s*$")


class ChainError(Exception):
    pass


def scan_flop(cell):
    return cell is not None and cell.kind == "flop" and "SCD" in cell.inputs and "SCE" in cell.inputs


def forward(netlist, cells, net, inverted=False, seen=None):
    """Loads of a net, seen through buffers and inverters, with their polarity."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if instance == "port":
            found.append(("port", pin, inverted))
            continue
        cell = cells[instance.cell]
        if cell.kind in ("buffer", "inverter"):
            output = instance.pins.get(cell.outputs[0], [])
            if output:
                found.extend(forward(netlist, cells, netlist.resolve(output[0]),
                                     inverted ^ (cell.kind == "inverter"), seen))
        else:
            found.append((instance, pin, inverted))
    return found


def trace(netlist, cells, index):
    """Flops of one chain in shift order, from scan_in[index] to scan_out[index]."""
    net = netlist.resolve(f"scan_in[{index}]")
    flops = []
    visited = set()
    while True:
        loads = forward(netlist, cells, net)
        steps = [(item, inverted) for item, pin, inverted in loads
                 if item != "port" and pin == "SCD" and scan_flop(cells[item.cell])]
        ends = [(pin, inverted) for item, pin, inverted in loads
                if item == "port" and pin.startswith("scan_out[")]
        where = flops[-1].name if flops else f"scan_in[{index}]"
        if len(steps) > 1:
            raise ChainError(f"chain {index} forks after {where} into {len(steps)} scan inputs")
        if steps:
            if ends:
                raise ChainError(f"chain {index} reaches {ends[0][0]} and a scan input after {where}")
            flop, inverted = steps[0]
            if inverted:
                raise ChainError(f"chain {index} is inverted ahead of {flop.name}")
            if flop.name in visited:
                raise ChainError(f"chain {index} loops at {flop.name}")
            visited.add(flop.name)
            flops.append(flop)
            cell = cells[flop.cell]
            outputs = [pin for pin in cell.outputs if flop.pins.get(pin)]
            if outputs != ["Q"]:
                raise ChainError(f"{flop.name}: chain leaves by {', '.join(outputs) or 'no output'}, not Q alone")
            net = netlist.resolve(flop.pins["Q"][0])
            continue
        if len(ends) != 1:
            raise ChainError(f"chain {index} ends after {where} at {len(ends)} scan outputs")
        port, inverted = ends[0]
        if port != f"scan_out[{index}]":
            raise ChainError(f"chain {index} ends at {port}")
        if inverted:
            raise ChainError(f"chain {index} is inverted ahead of {port}")
        return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="txe_top")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("FAIL  scan shift: no simulator command given")
        return 2

    # Chains by tracing
    try:
        cells = read_liberty([CELL_LIBERTY] + MACRO_LIBERTY)
        netlist = Netlist(arguments.netlist, arguments.top)
        netlist.connect(cells)
    except NetlistError as error:
        print(f"FAIL  scan shift: {error}")
        return 2
    try:
        chains = [trace(netlist, cells, index) for index in range(arguments.chains)]
    except ChainError as error:
        print(f"FAIL  scan shift: {error}")
        return 1

    flops = [instance for instance in netlist.instances
             if instance.cell in cells and cells[instance.cell].kind == "flop"]
    stitched = {flop.name for chain in chains for flop in chain}
    # Spare flops are added after stitching and stay off the chains.
    spares = sorted(flop.name for flop in flops if SPARE_FLOP.match(flop.name))
    outside = [flop.name for flop in flops if flop.name not in stitched and not SPARE_FLOP.match(flop.name)]
    chained_spares = [name for name in spares if name in stitched]
    lengths = [len(chain) for chain in chains]

    # A chain stays in one clock domain
    domains = []
    for chain in chains:
        roots = set()
        for flop in chain:
            kind, source = clock_root(netlist, cells, netlist.resolve(flop.pins[cells[flop.cell].clock_pin][0]),
                                      through_gates=True)
            roots.add(source if kind == "port" else f"{kind}:{source}")
        domains.append(roots)

    # Shift through the netlist
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    try:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command + [arguments.netlist] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  scan shift: the simulation ran past {arguments.timeout:.0f} s ({arguments.log})")
        return 2
    except OSError as error:
        print(f"FAIL  scan shift: cannot run {command[0]}: {error}")
        return 2

    with open(arguments.log) as log:
        lines = log.read().splitlines()
    results = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if sorted(results) != list(range(arguments.chains)):
        print(f"FAIL  scan shift: {len(results)} of {arguments.chains} chains reported in "
              f"{arguments.log} (exit status {status})")
        return 2

    print(f"{'chain':>5} {'clock':<9} {'traced':>7} {'observed':>9} {'errors':>7} {'unknown':>8}  first flop")
    failed = []
    for index, chain in enumerate(chains):
        length, observed, errors, unknown = results[index]
        clock = "+".join(sorted(domains[index]))
        print(f"{index:>5} {clock[:9]:<9} {lengths[index]:>7} {observed:>9} {errors:>7} {unknown:>8}  "
              f"{chain[0].name if chain else '-'}")
        if (length != lengths[index] or observed != lengths[index] or errors or unknown or not chain
                or len(domains[index]) != 1):
            failed.append(index)
    for name in outside[:10]:
        print(f"  flop in no chain: {name}")
    for first in range(0, len(spares), 6):
        print(f"  spare flops: {' '.join(spares[first:first + 6])}")
    for name in chained_spares[:10]:
        print(f"  spare flop on a chain: {name}")

    figure = (f"{arguments.chains - len(failed)} of {arguments.chains} chains flushed at their traced length "
              f"({min(lengths)} to {max(lengths)} flops), {len(stitched)} of {len(flops)} flops on chains, "
              f"{len(spares) - len(chained_spares)} of {len(spares)} spare flops off them")
    passed = status == 0 and "SCAN PASS" in lines and not failed and not outside and not chained_spares
    if failed:
        figure += ", failing chains " + " ".join(str(index) for index in failed)
    print(f"{'PASS' if passed else 'FAIL'}  scan shift: {figure} (exit status {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
