#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py
# Flow slack and router markers against pending rows
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(re.fullmatch(re.escape(level) + ":" + check + r"(:.*)?", key) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--level", default="txe", help="level whose rows of the pending list apply")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
        keys = pending_keys(args.pending)
    except OSError as error:
        print(f"FAIL  flow gate: {error}")
        return 2

    # Slack by mode and corner
    slacks = []
    for line in lines:
        match = re.match(r"REPORT (\w+)\s+(\w+)\s+setup_wns_ns\s+(\S+)\s+tns_ns\s+(\S+)\s+hold_wns_ns\s+(\S+)", line)
        if match:
            mode, corner, setup, _, hold = match.groups()
            slacks.append((f"setup/{mode}/{corner}", float(setup)))
            slacks.append((f"hold/{mode}/{corner}", float(hold)))
    figures = {}
    for line in lines:
        match = re.match(r"FINISH (\w+)\s+(\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))

    needed = ["router_violations", "antenna_nets", "loose_supply_pins", "unrouted_nets"]
    if len(slacks) != 8 or any(name not in figures for name in needed):
        print(f"FAIL  flow gate: {args.report} lacks slack or finish figures ({len(slacks)} slacks)")
        return 2

    failed = 0
    for item, value in slacks:
        unlisted = value < 0 and not listed(keys, args.level, "slack")
        failed += unlisted
        print(f"{'FAIL' if unlisted else 'PASS'}  {item:<20} {value:+.3f} ns{'  (listed)' if value < 0 and not unlisted else ''}")
    for name, check in (("router_violations", "routing"), ("antenna_nets", "antenna"),
                        ("loose_supply_pins", "grid"), ("unrouted_nets", "routing")):
        unlisted = figures[name] > 0 and not listed(keys, args.level, check)
        failed += unlisted
        print(f"{'FAIL' if unlisted else 'PASS'}  {name:<20} {figures[name]:.0f}")
    print(f"{'FAIL' if failed else 'PASS'}  flow gate: {failed} unlisted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
