#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratio.py
# Cell power at full load, idle and quarter rate
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}

# Release 1.2's full-load target, 15% below release 1.1's 66.60 mW
CEILING_MW = 56.6


def cell_power(path, run):
    report = json.load(open(path))
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power")
    if power is None or "power_mw" not in figures or "macro_power_mw" not in figures:
        raise ValueError(f"{path}: no power check or power figures")
    if power.get("status") != "pass":
        raise ValueError(f"{path}: power check status {power.get('status')}")

    # The total names the bench run that gave the activity
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    found = re.findall(r"on the run test=(\w+)", " ".join(totals))
    if found != [run]:
        raise ValueError(f"{path}: activity of bench run {found or 'not stated'}, not test={run}")
    return figures["power_mw"] - figures["macro_power_mw"], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--ceiling", type=float, default=CEILING_MW, help="mW, full-load power")
    parser.add_argument("--ceiling-of", choices=["cells", "block", "none"], default="cells",
                        help="the ceiling holds the cell power or the whole block's, SRAMs included, or nothing")
    args = parser.parse_args()

    try:
        full, full_figures = cell_power(args.full, "workload")
        runs = {"idle": cell_power(args.idle, "idle"), "quarter": cell_power(args.quarter, "quarter")}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  power ratio: {error}")
        return 2
    if full <= 0:
        print(f"FAIL  power ratio: full-load cell power {full:.3f} mW")
        return 2

    if args.ceiling_of == "cells":
        failed = full > args.ceiling
        print(f"{'FAIL' if failed else 'PASS'}  full     cell power {full:8.3f} mW  limit {args.ceiling:.3f} mW "
              f"(total {full_figures['power_mw']:.3f}, macros {full_figures['macro_power_mw']:.3f}; "
              f"bench run test=workload)")
    elif args.ceiling_of == "none":
        failed = False
        print(f"INFO  full     cell power {full:8.3f} mW  no ceiling (total {full_figures['power_mw']:.3f}, "
              f"macros {full_figures['macro_power_mw']:.3f}; bench run test=workload)")
    else:
        failed = full_figures["power_mw"] > args.ceiling
        print(f"{'FAIL' if failed else 'PASS'}  full     block power {full_figures['power_mw']:8.3f} mW  "
              f"limit {args.ceiling:.3f} mW (cells {full:.3f}, macros {full_figures['macro_power_mw']:.3f}; "
              f"bench run test=workload)")
    for name, (power, figures) in runs.items():
        ratio = power / full
        bad = ratio > LIMITS[name]
        failed += bad
        print(f"{'FAIL' if bad else 'PASS'}  {name:<8} cell power {power:8.3f} mW  ratio {100 * ratio:5.1f}% "
              f"(limit {100 * LIMITS[name]:.0f}%; bench run test={name})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
