# ----------------------------------------------------------------------------
# netlist.py
# Flat gate-level netlist and Liberty cell readers
# ----------------------------------------------------------------------------

import os
import re

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = [
    os.path.join(KIT_REF, "sg13g2_sram", "lib", f"RM_IHPSG13_1P_256x{width}_c2_bm_bist_typ_1p20V_25C.lib")
    for width in (32, 48, 64)
]


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pin = None
        self.has_ff = False
        self.has_latch = False
        self.is_clock_gate = False
        self.gate_output = None

    @property
    def kind(self):
        if self.is_clock_gate:
            return "gate"
        if self.has_ff:
            return "flop"
        if self.has_latch:
            return "latch"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(self.outputs[0], ""))
            source = self.inputs[0]
            if function == source:
                return "buffer"
            if function in (f"!{source}", f"{source}'"):
                return "inverter"
        return "logic"


LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attr>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;",
    re.S,
)


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read().replace("\\\n", " ")
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error}")
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("open")
                argument = match.group("open_args").strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                    pin = argument
                elif cell is not None and group == "ff":
                    cell.has_ff = True
                elif cell is not None and group == "latch":
                    cell.has_latch = True
            elif match.group("close"):
                if not stack:
                    raise NetlistError(f"unbalanced braces in {path}")
                group = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
                elif group in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif match.group("attr") and cell is not None:
                name = match.group("attr")
                value = match.group("value").strip().strip('"')
                if name == "clock_gating_integrated_cell":
                    cell.is_clock_gate = True
                elif pin is not None and len(stack) == 3:
                    if name == "direction" and value == "input":
                        cell.inputs.append(pin)
                    elif name == "direction" and value == "output":
                        cell.outputs.append(pin)
                    elif name in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif name == "clock_gate_out_pin" and value == "true":
                        cell.gate_output = pin
                elif name == "clocked_on" and stack and stack[-1] == "ff":
                    cell.clock_pin = value.strip("()")
        if stack:
            raise NetlistError(f"unterminated group in {path}")
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<range>\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\])"
    r"|(?P<punct>[(),;.{}=#])"
    r"|(?P<other>\S)",
    re.S,
)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"unexpected character {match.group()!r} on line {line}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "range":
            value = value.replace(" ", "")
        tokens.append((kind, value))
    return tokens


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        self._parse(tokenize(text), top)

    def _parse(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "name" and value == "module":
                name = tokens[position + 1][1]
                end = self._module_end(tokens, position)
                if top is None or name == top:
                    if found:
                        raise NetlistError(f"{self.path} holds more than one module; name the top")
                    self.top = name
                    self._module(tokens[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise NetlistError(f"{self.path}: no module {top or ''}".rstrip())

    @staticmethod
    def _module_end(tokens, start):
        for index in range(start, len(tokens)):
            if tokens[index] == ("name", "endmodule"):
                return index
        raise NetlistError("module without endmodule")

    def _module(self, tokens):
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ("punct", ";"):
                statements.append(current)
                current = []
        for statement in statements[1:]:
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration(statement)
            elif head == "assign":
                self._assign(statement)
            elif statement[0][0] == "name" and len(statement) > 3:
                self._instance(statement)
            else:
                raise NetlistError(f"unparsed statement: {' '.join(value for _, value in statement[:8])}")

    def _declaration(self, statement):
        head = statement[0][1]
        width = None
        for kind, value in statement[1:-1]:
            if kind == "range":
                msb, lsb = (int(number) for number in value[1:-1].split(":"))
                width = (msb, lsb)
            elif kind == "name" and value not in ("wire", "reg", "logic", "signed"):
                self.widths[value] = width
                if head in ("input", "output", "inout"):
                    self.ports[value] = head

    def _assign(self, statement):
        values = [value for _, value in statement[1:-1]]
        if "=" not in values:
            raise NetlistError(f"unparsed assign: {' '.join(values)}")
        split = values.index("=")
        target = self._bits(statement[1:1 + split])
        source = self._bits(statement[2 + split:-1])
        if len(target) != len(source):
            raise NetlistError(f"assign of unequal widths: {' '.join(values)}")
        for left, right in zip(target, source):
            self.aliases[left] = right

    def _instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position] == ("punct", "#"):
            depth = 0
            while True:
                position += 1
                if statement[position] == ("punct", "("):
                    depth += 1
                elif statement[position] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = statement[position][1]
        position += 1
        if statement[position] == ("punct", "(") and statement[position + 1] != ("punct", "."):
            if statement[position + 1] != ("punct", ")"):
                raise NetlistError(f"instance {name} connects by position")
        instance = Instance(name, cell)
        body = statement[position + 1:-2]
        index = 0
        while index < len(body):
            if body[index] == ("punct", ","):
                index += 1
                continue
            if body[index] != ("punct", ".") or body[index + 2] != ("punct", "("):
                raise NetlistError(f"instance {name}: unparsed connection")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                if body[end] == ("punct", "("):
                    depth += 1
                elif body[end] == ("punct", ")"):
                    depth -= 1
                end += 1
            instance.pins[pin] = self._bits(body[index + 3:end - 1])
            index = end
        self.instances.append(instance)

    def _bits(self, tokens):
        bits = []
        index = 0
        if tokens and tokens[0] == ("punct", "{"):
            if tokens[-1] != ("punct", "}"):
                raise NetlistError("unparsed concatenation")
            tokens = [token for token in tokens[1:-1] if token != ("punct", ",")]
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "constant":
                bits.append(f"'{value}")
                index += 1
                continue
            if kind != "name":
                raise NetlistError(f"unparsed net expression near {value!r}")
            if index + 1 < len(tokens) and tokens[index + 1][0] == "range":
                selection = tokens[index + 1][1][1:-1].split(":")
                index += 2
                if len(selection) == 1:
                    bits.append(f"{value}[{selection[0]}]")
                    continue
                msb, lsb = int(selection[0]), int(selection[1])
            else:
                index += 1
                width = self.widths.get(value)
                if width is None:
                    bits.append(value)
                    continue
                msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
        return bits

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------
    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, cells):
        """Drivers and loads of every net bit. A cell without a Liberty view fails."""
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            width = self.widths.get(name)
            bits = [name] if width is None else [
                f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.drivers[self.resolve(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        unknown = set()
        for instance in self.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if any(bit[0] != "'" for bits in instance.pins.values() for bit in bits):
                    unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    net = self.resolve(bit)
                    if pin in cell.outputs:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append((instance, pin))
                    else:
                        raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
        if unknown:
            raise NetlistError(f"cells without a Liberty view: {', '.join(sorted(unknown))}")


def clock_root(netlist, cells, net, through_gates=False):
    """Follows a clock net back through buffers and inverters to what drives it."""
    seen = set()
    while True:
        if net in seen:
            return ("loop", net)
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        cell = cells[instance.cell]
        if cell.kind in ("buffer", "inverter"):
            net = netlist.resolve(instance.pins[cell.inputs[0]][0])
        elif cell.kind == "gate" and pin == cell.gate_output and through_gates:
            net = netlist.resolve(instance.pins["CLK"][0])
        elif cell.kind == "gate" and pin == cell.gate_output:
            return ("gate", instance)
        else:
            return (instance.cell, instance.name)


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+?)(?:[./]|$)", name)
    return match.group(1) if match else "(top)"


def group_of(name):
    """Register name without bit indices and the synthesis suffix."""
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name.replace("\\", ""))
