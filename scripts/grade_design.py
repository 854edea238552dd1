#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py
# Design file of a speed grade from the 150 MHz one
# ----------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        print(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}")
        return 1

    # The testbench takes the first clock's period from sign-off, and the
    # same file lists the sources, so only the period and target change.
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
