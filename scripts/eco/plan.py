# ----------------------------------------------------------------------------
# plan.py
# Functional patch from a new netlist onto a layout netlist
# ----------------------------------------------------------------------------

import argparse
import sys

from netlist import Netlist, Simulator, read_directions, register_name

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="netlist of the routed database")
parser.add_argument("new", help="synthesized netlist of the changed RTL")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--prefix", default="eco")
parser.add_argument("--width", type=int, default=16384)
parser.add_argument("--exact", action="append", default=[],
                    help="register prefix whose next state is compared over every input pattern")
parser.add_argument("--exact-inputs", type=int, default=22)
parser.add_argument("--max-fanout", type=int, default=8)
parser.add_argument("--out", required=True)
args = parser.parse_args()

functions = {}
directions = read_directions(args.lib, functions)
layout = Netlist(args.layout, directions)
new = Netlist(args.new, directions)

# Functional mode: scan and test inputs held low
fixed = {"const0": 0, "const1": -1, "port:scan_en": 0, "port:test_mode": 0}
layout_sim = Simulator(layout, functions, args.width, fixed)
new_sim = Simulator(new, functions, args.width, fixed)
mask = layout_sim.mask

GATE = "sg13g2_slgcp"
lines = []


def emit(*words):
    lines.append(" ".join(str(word) for word in words))


# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
def clock_gates(netlist, name):
    # Gates between a register's clock pin and the clock port, nearest first
    gates = []
    net = netlist.cells[name][1].get("CLK")
    while net is not None and net in netlist.drivers:
        driver, _ = netlist.drivers[net]
        master, pins = netlist.cells[driver]
        if master.startswith(GATE):
            gates.append(driver)
            net = pins.get("CLK")
            continue
        inputs = [pin for pin in pins if netlist.direction(master, pin) == "input"]
        if len(inputs) != 1:
            sys.exit(f"plan: clock of {name} passes {driver} ({master})")
        net = pins[inputs[0]]
    return gates


def enable(netlist, simulator, name):
    value = simulator.mask
    for gate in clock_gates(netlist, name):
        pins = netlist.cells[gate][1]
        value &= simulator.value(pins["GATE"]) | simulator.value(pins["SCE"])
    return value


def next_state(netlist, simulator, name):
    master, pins = netlist.cells[name]
    data = simulator.value(pins["D"])
    held = simulator.leaf("reg:" + register_name(name) + "/Q")
    open_gate = enable(netlist, simulator, name)
    return (open_gate & data) | (~open_gate & held & simulator.mask)


def sinks(netlist, gate):
    # Registers clocked through a gate, by register name
    found = set()
    stack = [netlist.cells[gate][1]["GCLK"]]
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            master = netlist.cells[name][0]
            if master.startswith(GATE):
                continue
            if netlist.sequential(name):
                if pin == "CLK":
                    found.add(register_name(name))
                continue
            for out_pin, out_net in netlist.cells[name][1].items():
                if netlist.direction(master, out_pin) == "output":
                    stack.append(out_net)
    return found


# ----------------------------------------------------------------------------
# Registers to patch
# ----------------------------------------------------------------------------
layout_registers = {register_name(name): name for name in layout.cells
                    if layout.sequential(name) and not layout.cells[name][0].startswith(("RM_", GATE))}
new_registers = {register_name(name): name for name in new.cells
                 if new.sequential(name) and not new.cells[name][0].startswith(("RM_", GATE))}
added = sorted(set(new_registers) - set(layout_registers))
removed = sorted(set(layout_registers) - set(new_registers))
if removed:
    sys.exit(f"plan: registers removed by the change are not handled: {removed[:5]}")

def support(netlist, name):
    # Leaves of a register's data, reset and clock enables, its own output included
    pins = netlist.cells[name][1]
    nets = [pins["D"], pins["RESET_B"]]
    for gate in clock_gates(netlist, name):
        nets += [netlist.cells[gate][1]["GATE"], netlist.cells[gate][1]["SCE"]]
    leaves = {"reg:" + register_name(name) + "/Q"}
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        key = netlist.leaf_key(net)
        if key is not None:
            leaves.add(key)
            continue
        driver, _ = netlist.drivers[net]
        master, driver_pins = netlist.cells[driver]
        nets += [n for p, n in driver_pins.items() if netlist.direction(master, p) != "output"]
    return leaves


def pattern(index, inputs):
    # Bit k of input i is bit i of k
    if index < 3:
        unit = bytes([(0xAA, 0xCC, 0xF0)[index]])
    else:
        unit = b"\x00" * (1 << (index - 3)) + b"\xff" * (1 << (index - 3))
    return int.from_bytes(unit * ((1 << inputs) // (8 * len(unit))), "little")


def exact_compare(name):
    leaves = sorted((support(layout, layout_registers[name]) | support(new, new_registers[name]))
                    - {"const0", "const1", "port:scan_en", "port:test_mode"})
    if len(leaves) > args.exact_inputs:
        return None
    inputs = max(len(leaves), 3)
    patterns = dict(fixed)
    for index, key in enumerate(leaves):
        patterns[key] = pattern(index, inputs)
    width = 1 << inputs
    results = []
    for netlist in (layout, new):
        simulator = Simulator(netlist, functions, width, patterns)
        flop = (layout_registers if netlist is layout else new_registers)[name]
        results.append((next_state(netlist, simulator, flop),
                        simulator.value(netlist.cells[flop][1]["RESET_B"])))
    return results[0] != results[1]


changed = []
exact_count = 0
random_count = 0
for name in sorted(set(layout_registers) & set(new_registers)):
    differs = None
    if any(name.startswith(prefix) for prefix in args.exact):
        differs = exact_compare(name)
    if differs is None:
        random_count += 1
        before = next_state(layout, layout_sim, layout_registers[name])
        after = next_state(new, new_sim, new_registers[name])
        reset_before = layout_sim.value(layout.cells[layout_registers[name]][1]["RESET_B"])
        reset_after = new_sim.value(new.cells[new_registers[name]][1]["RESET_B"])
        differs = before != after or reset_before != reset_after
    else:
        exact_count += 1
    if differs:
        changed.append(name)
print(f"PLAN compared {exact_count} registers over every input pattern, {random_count} over "
      f"{args.width} random patterns")

# Gates are matched by name, or else by the registers that they clock
layout_gates = {name: sinks(layout, name) for name in layout.cells if layout.cells[name][0].startswith(GATE)}
new_gates = {name: sinks(new, name) for name in new.cells if new.cells[name][0].startswith(GATE)}


def matching_gate(gate):
    if gate in layout_gates:
        return gate
    wanted = new_gates[gate] - set(added)
    for name, clocked in layout_gates.items():
        if clocked == wanted:
            return name
    return None


gate_targets = {}
data_targets = []
for name in changed:
    layout_enable = enable(layout, layout_sim, layout_registers[name])
    new_enable = enable(new, new_sim, new_registers[name])
    if layout_enable != new_enable:
        for gate in clock_gates(new, new_registers[name]):
            target = matching_gate(gate)
            if target is None:
                sys.exit(f"plan: no gate in the layout for {gate} of {name}")
            layout_pins = layout.cells[target][1]
            new_pins = new.cells[gate][1]
            if layout_sim.value(layout_pins["GATE"]) != new_sim.value(new_pins["GATE"]):
                gate_targets[target] = gate
    data_targets.append(name)

# With the new enables in place, the layout's registers behind the changed
# gates must match the new netlist, those whose data does not change included
def patched_enable(name):
    value = mask
    for gate in clock_gates(layout, name):
        pins = layout.cells[gate][1]
        if gate in gate_targets:
            value &= new_sim.value(new.cells[gate_targets[gate]][1]["GATE"]) | layout_sim.value(pins["SCE"])
        else:
            value &= layout_sim.value(pins["GATE"]) | layout_sim.value(pins["SCE"])
    return value


for target in gate_targets:
    for name in sorted(layout_gates[target]):
        if name in data_targets:
            continue
        flop = layout_registers[name]
        open_gate = patched_enable(flop)
        data = layout_sim.value(layout.cells[flop][1]["D"])
        held = layout_sim.leaf("reg:" + name + "/Q")
        if (open_gate & data) | (~open_gate & held & mask) != next_state(new, new_sim, new_registers[name]):
            sys.exit(f"plan: the new enable of {target} changes {name}")

# ----------------------------------------------------------------------------
# Nets of the layout by value
# ----------------------------------------------------------------------------
clock_nets = set()
for name, (master, pins) in layout.cells.items():
    if layout.sequential(name) and "CLK" in pins:
        net = pins["CLK"]
        while net is not None and net not in clock_nets:
            clock_nets.add(net)
            if net not in layout.drivers:
                break
            driver, _ = layout.drivers[net]
            driver_pins = layout.cells[driver][1]
            net = driver_pins.get("CLK") if layout.cells[driver][0].startswith(GATE) else \
                next((n for p, n in driver_pins.items() if layout.direction(layout.cells[driver][0], p) == "input"), None)

by_value = {}
for net in list(layout.drivers) + sorted(layout.loads):
    if net in clock_nets:
        continue
    value = layout_sim.value(net)
    by_value.setdefault(value, net)

# ----------------------------------------------------------------------------
# Cones copied from the new netlist
# ----------------------------------------------------------------------------
count = {"cell": 0, "net": 0}
mapped = {}


def new_name(kind):
    count[kind] += 1
    return f"{args.prefix}_{'' if kind == 'cell' else 'net_'}{count[kind]}"


def layout_net(net):
    # The layout net that carries a net of the new netlist, copying gates as needed
    if net in mapped:
        return mapped[net]
    key = new.leaf_key(net)
    if key is not None and key.startswith("reg:"):
        register, pin = key[4:].rsplit("/", 1)
        if register in added:
            mapped[net] = ("flopnet", register, pin)
            return mapped[net]
    value = new_sim.value(net)
    if value in by_value and (key is not None or same_function(net, by_value[value])):
        # A gate already at its fanout limit is copied rather than loaded further
        if key is not None or fanout(by_value[value]) < args.max_fanout - 1:
            mapped[net] = by_value[value]
            return mapped[net]
    if key is not None:
        sys.exit(f"plan: leaf {key} of the new netlist has no net in the layout")
    driver, pin = new.drivers[net]
    master, pins = new.cells[driver]
    cell = new_name("cell")
    output = new_name("net")
    mapped[net] = output
    emit("net", output)
    emit("cell", cell, master, driver)
    for input_pin, input_net in sorted(pins.items()):
        if new.direction(master, input_pin) == "output":
            continue
        emit("connect", cell, input_pin, net_word(layout_net(input_net)))
    emit("connect", cell, pin, output)
    return output


added_loads = {}


def fanout(net):
    return len(layout.loads.get(net, [])) + added_loads.get(net, 0)


def net_support(netlist, net):
    leaves = set()
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.leaf_key(current)
        if key is not None:
            leaves.add(key)
            continue
        driver, _ = netlist.drivers[current]
        master, pins = netlist.cells[driver]
        nets += [n for p, n in pins.items() if netlist.direction(master, p) != "output"]
        if len(leaves) > args.exact_inputs:
            break
    return leaves


def same_function(new_net, layout_net_name):
    # A layout net stands in for a new one only when they agree on every input pattern
    leaves = sorted((net_support(new, new_net) | net_support(layout, layout_net_name))
                    - {"const0", "const1", "port:scan_en", "port:test_mode"})
    if len(leaves) > args.exact_inputs:
        return False
    inputs = max(len(leaves), 3)
    patterns = dict(fixed)
    for index, key in enumerate(leaves):
        patterns[key] = pattern(index, inputs)
    width = 1 << inputs
    return Simulator(new, functions, width, patterns).value(new_net) == \
        Simulator(layout, functions, width, patterns).value(layout_net_name)


def net_word(net):
    if isinstance(net, tuple):
        return new.cells[new_registers[net[1]]][1][net[2]]
    if net in layout.drivers or net in layout.loads:
        added_loads[net] = added_loads.get(net, 0) + 1
    return net


# Added registers first, so that cones can reach their outputs. Each takes
# its clock from a layout register of the same gate, or of the same clock
# port where synthesis left it ungated, and the layout picks the nearest.
def clock_root(netlist, name):
    net = netlist.cells[name][1].get("CLK")
    while net in netlist.drivers:
        driver, _ = netlist.drivers[net]
        master, pins = netlist.cells[driver]
        if master.startswith(GATE):
            return None
        net = next(n for p, n in pins.items() if netlist.direction(master, p) == "input")
    return net


for name in added:
    master, pins = new.cells[new_registers[name]]
    gates = clock_gates(new, new_registers[name])
    if gates:
        target = matching_gate(gates[0])
        if target is None:
            sys.exit(f"plan: no gate in the layout for {gates[0]} of {name}")
        siblings = sorted(layout_gates[target])
    else:
        root = clock_root(new, new_registers[name])
        siblings = sorted(other for other, flop in layout_registers.items()
                          if clock_root(layout, flop) == root)
    if not siblings:
        sys.exit(f"plan: no register in the layout shares the clock of {name}")
    emit("flop", new_registers[name], master, pins["Q"], *[layout_registers[other] for other in siblings])

for name in added:
    flop = new_registers[name]
    pins = new.cells[flop][1]
    emit("connect", flop, "D", net_word(layout_net(pins["D"])))
    emit("connect", flop, "RESET_B", net_word(layout_net(pins["RESET_B"])))

for name in data_targets:
    flop = layout_registers[name]
    emit("target", flop, "D", net_word(layout_net(new.cells[new_registers[name]][1]["D"])))
for target, gate in sorted(gate_targets.items()):
    emit("target", target, "GATE", net_word(layout_net(new.cells[gate][1]["GATE"])))

# ----------------------------------------------------------------------------
# Cells that the change leaves without loads
# ----------------------------------------------------------------------------
kept = set(net for net in mapped.values() if not isinstance(net, tuple))
replaced = [(layout_registers[name], "D") for name in data_targets] + [(name, "GATE") for name in gate_targets]
loads = {net: list(items) for net, items in layout.loads.items()}
for name, pin in replaced:
    net = layout.cells[name][1][pin]
    loads[net] = [item for item in loads[net] if item != (name, pin)]
dead = []
stack = [layout.cells[name][1][pin] for name, pin in replaced]
while stack:
    net = stack.pop()
    if loads.get(net) or net in kept or net not in layout.drivers or net in layout.ports:
        continue
    driver, _ = layout.drivers[net]
    if layout.sequential(driver) or driver in dead:
        continue
    master, pins = layout.cells[driver]
    outputs = [n for p, n in pins.items() if layout.direction(master, p) == "output"]
    if any(loads.get(n) for n in outputs):
        continue
    dead.append(driver)
    for pin, input_net in pins.items():
        if layout.direction(master, pin) != "output":
            loads[input_net] = [item for item in loads.get(input_net, []) if item[0] != driver]
            stack.append(input_net)
for name in dead:
    emit("removed", name, layout.cells[name][0])

# Loads that the patch adds to nets of the layout, less those of removed gates
for net, extra in sorted(added_loads.items()):
    removed_loads = sum(1 for name, _ in layout.loads.get(net, []) if name in dead)
    removed_loads += sum(1 for name, pin in replaced if layout.cells[name][1][pin] == net)
    total = len(layout.loads.get(net, [])) + extra - removed_loads
    if total > args.max_fanout:
        sys.exit(f"plan: net {net} would drive {total} pins, over the limit of {args.max_fanout}")

summary = (f"PLAN registers_added {len(added)} registers_changed {len(data_targets)} "
           f"gates_changed {len(gate_targets)} cells_added {count['cell'] + len(added)} "
           f"cells_removed {len(dead)} nets_added {count['net']}")
with open(args.out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
for name in added:
    print(f"PLAN added    {name}")
for name in data_targets:
    print(f"PLAN changed  {name}")
for name in gate_targets:
    print(f"PLAN gate     {name}")
print(summary)
