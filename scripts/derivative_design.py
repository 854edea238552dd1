#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derivative_design.py
# Design file of the six-lane derivative
# ----------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--bench", required=True, help="testbench copy with the derivative's cell")
    parser.add_argument("--cases", required=True, help="vector folder of the derivative")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    if bench.get("files") != ["tb/txe_tb.sv"] or bench.get("data") != ["tests/cases"]:
        print(f"derivative_design: {args.design} no longer names the testbench and vectors this script replaces")
        return 1

    # The same sources, built with the derivative's defines, and the same runs,
    # each reading the derivative's own vectors
    design["top"] = args.top
    design["defines"] = sorted(set(design.get("defines") or []) | set(args.define))
    bench["files"] = [args.bench]
    bench["data"] = [args.cases]
    bench["plusargs"] = [f"{entry} +cases={args.cases}" for entry in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
