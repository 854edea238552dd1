#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratio.py
# Idle and quarter-rate power against full load
# ----------------------------------------------------------------------------

import argparse
import json
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}


def cell_power(path):
    report = json.load(open(path))
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power")
    if power is None or "power_mw" not in figures or "macro_power_mw" not in figures:
        raise ValueError(f"{path}: no power check or power figures")
    if power.get("status") != "pass":
        raise ValueError(f"{path}: power check status {power.get('status')}")
    return figures["power_mw"] - figures["macro_power_mw"], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--quarter", required=True)
    args = parser.parse_args()

    try:
        full, full_figures = cell_power(args.full)
        runs = {"idle": cell_power(args.idle), "quarter": cell_power(args.quarter)}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  power ratio: {error}")
        return 2
    if full <= 0:
        print(f"FAIL  power ratio: full-load cell power {full:.3f} mW")
        return 2

    print(f"full     cell power {full:8.3f} mW  (total {full_figures['power_mw']:.3f}, "
          f"macros {full_figures['macro_power_mw']:.3f}; bench run test=workload)")
    failed = 0
    for name, (power, figures) in runs.items():
        ratio = power / full
        bad = ratio > LIMITS[name]
        failed += bad
        print(f"{'FAIL' if bad else 'PASS'}  {name:<8} cell power {power:8.3f} mW  ratio {100 * ratio:5.1f}% "
              f"(limit {100 * LIMITS[name]:.0f}%; bench run test={name})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
