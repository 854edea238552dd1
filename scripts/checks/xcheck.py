#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py
# Four-state simulation with no unknown outputs
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

SUMMARY = re.compile(
    r"^XCHECK cycles (\d+) axil_cycles (\d+) beats (\d+)/(\d+) dma_words (\d+)/(\d+) "
    r"dct_beats (\d+)/(\d+) violations (\d+)\s*$")

# Fewer cycles than this would not cover a few blocks after reset.
MIN_CYCLES = 2000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("FAIL  four-state: no simulator command given")
        return 2

    try:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  four-state: the simulation ran past {arguments.timeout:.0f} s ({arguments.log})")
        return 2
    except OSError as error:
        print(f"FAIL  four-state: cannot run {command[0]}: {error}")
        return 2

    with open(arguments.log) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("XCHECK ") and not line.startswith(("XCHECK cycles", "XCHECK PASS", "XCHECK FAIL")):
            print(f"  {line}")
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("XCHECK cycles")]
    passed = "XCHECK PASS" in lines
    if len(summaries) != 1 or summaries[0] is None:
        print(f"FAIL  four-state: no summary line in {arguments.log} (exit status {status})")
        return 2

    (cycles, axil_cycles, beats, beat_total, words, word_total,
     dct_beats, dct_total, violations) = (int(value) for value in summaries[0].groups())
    figure = (f"{violations} unknown values in {cycles} clk and {axil_cycles} axil_clk cycles, "
              f"{beats}/{beat_total} beats in, {words}/{word_total} DMA words, {dct_beats}/{dct_total} DCT beats")
    failed = (status != 0 or not passed or violations != 0 or cycles < MIN_CYCLES
              or beats != beat_total or words != word_total or dct_beats != dct_total)
    print(f"{'FAIL' if failed else 'PASS'}  four-state: {figure} (exit status {status})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
