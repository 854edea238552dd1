# ----------------------------------------------------------------------------
# compare.py
# Registers whose inputs differ between two netlists
# ----------------------------------------------------------------------------

import argparse
import sys

sys.setrecursionlimit(100000)
from netlist import Netlist, read_directions

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--lib", action="append", required=True)
args = parser.parse_args()

directions = read_directions(args.lib)
old = Netlist(args.old, directions)
new = Netlist(args.new, directions)
old_registers = old.registers()
new_registers = new.registers()

for name in sorted(set(new_registers) - set(old_registers)):
    print(f"added    {name} {new.cells[new_registers[name]][0]}")
for name in sorted(set(old_registers) - set(new_registers)):
    print(f"removed  {name} {old.cells[old_registers[name]][0]}")

changed = 0
for name in sorted(set(old_registers) & set(new_registers)):
    old_master, old_pins = old.cells[old_registers[name]]
    new_master, new_pins = new.cells[new_registers[name]]
    pins = []
    for pin in sorted(set(old_pins) | set(new_pins)):
        if (new.direction(new_master, pin) or old.direction(old_master, pin)) == "output":
            continue
        before = old.signature(old_pins[pin]) if pin in old_pins else "none"
        after = new.signature(new_pins[pin]) if pin in new_pins else "none"
        if before != after:
            pins.append(pin)
    if pins or old_master != new_master:
        changed += 1
        print(f"changed  {name} {old_master}->{new_master} {' '.join(pins)}")
print(f"summary  {len(old_registers)} old, {len(new_registers)} new, {changed} changed")
