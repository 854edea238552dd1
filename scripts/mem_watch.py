#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mem_watch.py
# Peak memory of a command's process tree
# ----------------------------------------------------------------------------
"""Runs a command and samples the resident memory of its whole process tree.

    mem_watch.py --label NAME --log FILE [--interval S] -- COMMAND ...

The summed RSS of the tree and the machine's used memory (MemTotal less
MemAvailable) are sampled every interval. One line goes to the log and to
standard error when the command ends. The exit status is the command's, and a
command ended by a signal (the kernel's out-of-memory killer among them)
exits with 128 plus the signal number and prints a FAIL line. The command
runs in a session of its own, so that whatever it leaves running after an
abnormal end (the children of a killed parent) is stopped with it.
"""

import argparse
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_rss(root):
    parents = children_map()
    total = 0
    largest = (0, "")
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/statm") as handle:
                rss = int(handle.read().split()[1]) * PAGE
            with open(f"/proc/{pid}/comm") as handle:
                name = handle.read().strip()
        except OSError:
            continue
        total += rss
        if rss > largest[0]:
            largest = (rss, name)
    return total, largest


def machine_used():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command, start_new_session=True)

    def forward(number, frame):
        try:
            os.killpg(process.pid, number)
        except ProcessLookupError:
            pass

    signal.signal(signal.SIGINT, forward)
    signal.signal(signal.SIGTERM, forward)
    peak = 0
    peak_largest = (0, "")
    peak_machine = machine_used()
    while process.poll() is None:
        total, largest = tree_rss(process.pid)
        if total > peak:
            peak = total
        if largest[0] > peak_largest[0]:
            peak_largest = largest
        peak_machine = max(peak_machine, machine_used())
        try:
            process.wait(timeout=args.interval)
        except subprocess.TimeoutExpired:
            pass

    status = process.returncode
    if status != 0:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    minutes = (time.time() - start) / 60.0
    gib = 1024.0 ** 3
    line = (f"MEMORY {args.label}: tree peak {peak / gib:.1f} GB, largest process "
            f"{peak_largest[1] or '-'} {peak_largest[0] / gib:.1f} GB, machine peak "
            f"{peak_machine / gib:.1f} GB, {minutes:.1f} min, exit {status}")
    if status < 0:
        name = signal.Signals(-status).name
        line += f"\nFAIL  {args.label}: ended by {name}"
        status = 128 - status
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "a") as handle:
        handle.write(line + "\n")
    print(line, file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
