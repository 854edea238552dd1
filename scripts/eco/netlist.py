# ----------------------------------------------------------------------------
# netlist.py
# Flat gate netlist reader and cone signatures
# ----------------------------------------------------------------------------

import hashlib
import re
import sys

# Registers and gates end a cone, like the macros
SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_slgcp|sg13g2_lgcp|RM_)")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def register_name(instance):
    return SUFFIX.sub("", instance)


def read_directions(liberty_files, functions=None):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and functions is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports = set()
        self.directions = directions
        with open(path) as channel:
            text = channel.read()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                for name in statement.split(None, 1)[1].split(","):
                    name = name.strip()
                    self.ports.add(name.split()[-1])
                continue
            if keyword in ("wire", "assign"):
                if keyword == "assign":
                    sys.exit(f"netlist: assign statements are not read: {statement[:80]}")
                continue
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"netlist: cannot read '{statement[:80]}'")
            pins = {}
            for pin, value in PIN.findall(match.group(3)):
                value = value.strip()
                if value.startswith("{"):
                    nets = [clean(part) for part in value.strip("{}").split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = clean(value)
            self.cells[clean(match.group(2))] = (match.group(1), pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                direction = directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit(f"netlist: no direction for {master}/{pin}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))

    def leaf_key(self, net):
        # None for a net that a gate drives
        constant = CONSTANT.match(net)
        if constant:
            return "const" + constant.group(1)
        if net not in self.drivers:
            return "port:" + net if re.sub(r"\[\d+\]$", "", net) in self.ports else "free:" + net
        name, pin = self.drivers[net]
        if self.sequential(name):
            return "reg:" + register_name(name) + "/" + pin
        return None

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def signature(self, net):
        # Leaves are named by register and pin, ports and constants; gates by function
        if net in self.memo:
            return self.memo[net]
        constant = CONSTANT.match(net)
        if constant:
            result = "const" + constant.group(1)
        elif net not in self.drivers:
            base = re.sub(r"\[\d+\]$", "", net)
            result = "port:" + net if base in self.ports or net in self.ports else "free:" + net
        else:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if self.sequential(name):
                result = "reg:" + register_name(name) + "/" + pin
            else:
                self.memo[net] = "loop:" + net
                parts = [master]
                for input_pin in sorted(pins):
                    if self.direction(master, input_pin) == "output":
                        continue
                    parts.append(input_pin + "=" + self.signature(pins[input_pin]))
                result = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = result
        return result

    def cone(self, net, cells=None):
        # Combinational cells between a net and its leaves
        cells = set() if cells is None else cells
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.drivers:
                continue
            name, _ = self.drivers[current]
            if self.sequential(name) or name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "output":
                    stack.append(input_net)
        return cells

    def registers(self):
        return {register_name(name): name for name in self.cells if self.sequential(name)}


# ----------------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------------
class Simulator:
    def __init__(self, netlist, functions, width, fixed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.fixed = fixed
        self.values = {}
        self.compiled = {}
        for cell, pins in functions.items():
            for pin, text in pins.items():
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                if expression.strip() == "1":
                    expression = "MASK"
                self.compiled[(cell, pin)] = compile(expression, cell + "/" + pin, "eval")

    def leaf(self, key):
        if key in self.fixed:
            return self.fixed[key] & self.mask
        seed = int(hashlib.sha256(key.encode()).hexdigest(), 16)
        return random_bits(seed, self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.netlist.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if self.netlist.direction(master, input_pin) != "output"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            scope["MASK"] = self.mask
            code = self.compiled.get((master, pin))
            if code is None:
                sys.exit(f"simulate: no function for {master}/{pin}")
            self.values[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def random_bits(seed, width):
    import random
    return random.Random(seed).getrandbits(width)
