# ----------------------------------------------------------------------------
# slack_table.py
# Endpoint slack tables grouped by clock and port group
# ----------------------------------------------------------------------------
import re

# Port groups of constraints/txe.sdc, by name prefix
PORT_GROUPS = [
    ("front-end stream", re.compile(r"^s_pix_")),
    ("DCT link", re.compile(r"^dct_")),
    ("DMA stream", re.compile(r"^m_dma_")),
    ("AXI4-Lite", re.compile(r"^s_axil_")),
    ("scan", re.compile(r"^scan_(in|out)\[")),
    ("reset", re.compile(r"^(rst_n|axil_rst_n)$")),
]


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return None


def read_slacks(path):
    """Endpoint slacks as {(side, role, pin): (slack, startpoint, is_port, clock)}, worst kept."""
    table = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: short slack line: {line.strip()}")
            side, role, is_port, slack, pin, start = fields[1:7]
            clock = fields[7] if len(fields) > 7 else ""
            key = (side, role, pin)
            value = (float(slack), start, is_port == "1", clock)
            if key not in table or value[0] < table[key][0]:
                table[key] = value
    if not table:
        raise ValueError(f"{path}: no slack lines")
    return table


def endpoint_group(pin, start, is_port):
    """Port group of a path, from its start port or its end port; None inside the block."""
    if is_port:
        return port_group(pin)
    return port_group(start)


def summary(values):
    """Worst slack and total negative slack of a list of slacks."""
    if not values:
        return None
    return min(values), sum(value for value in values if value < 0.0)
