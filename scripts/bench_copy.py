#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_copy.py
# Testbench copy with another cell as dut
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def fail(message):
    print(f"bench_copy: {message}")
    return 1


def dut_pattern(cell):
    # The cell name starts the line and the instance name follows it, so a
    # comment, a string or another instance of the cell never matches.
    return re.compile(rb"^(\s*)" + re.escape(cell.encode()) + rb"(\s+dut\s*(\(|$))")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("out")
    parser.add_argument("old_cell")
    parser.add_argument("new_cell")
    args = parser.parse_args()

    for name in (args.old_cell, args.new_cell):
        if not IDENTIFIER.match(name):
            return fail(f"'{name}' is not a module name")
    if args.old_cell == args.new_cell:
        return fail("the old and new cell names are equal")
    try:
        with open(args.bench, "rb") as handle:
            original = handle.read().splitlines(keepends=True)
    except OSError as error:
        return fail(f"cannot read {args.bench}: {error.strerror}")

    # Exactly one dut line of the old cell
    old_dut = dut_pattern(args.old_cell)
    found = [number for number, line in enumerate(original) if old_dut.match(line)]
    if len(found) != 1:
        lines = ", ".join(str(number + 1) for number in found) or "none"
        return fail(f"{args.bench} has {len(found)} lines that instantiate {args.old_cell} "
                    f"as dut (lines: {lines}), exactly one is needed")
    index = found[0]
    copy = list(original)
    copy[index] = old_dut.sub(rb"\g<1>" + args.new_cell.encode() + rb"\g<2>", original[index],
                              count=1)

    # Write and read back
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    descriptor, temporary = tempfile.mkstemp(dir=folder, prefix=".bench_copy.")
    with os.fdopen(descriptor, "wb") as handle:
        handle.write(b"".join(copy))
    with open(temporary, "rb") as handle:
        written = handle.read().splitlines(keepends=True)

    differing = [number for number, (first, second) in enumerate(zip(original, written))
                 if first != second]
    new_dut = dut_pattern(args.new_cell)
    if (len(written) != len(original) or differing != [index]
            or not new_dut.match(written[index])
            or written[index].replace(args.new_cell.encode(), args.old_cell.encode(), 1)
            != original[index]):
        os.unlink(temporary)
        return fail(f"the copy of {args.bench} does not differ from it in line {index + 1} alone")

    os.chmod(temporary, 0o644)
    os.replace(temporary, args.out)
    print(f"bench_copy: {args.out} from {args.bench}, line {index + 1}: "
          f"{args.old_cell} dut -> {args.new_cell} dut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
