#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_view.py
# Copy of a view with one arc or pin changed
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_tables import lookup  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["arc", "load", "slew", "pin"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--sdc", help="SDC of the model's input slews, for the slew change")
args = parser.parse_args()
kind, source, target = args.kind, args.source, args.target
text = open(source).read()

TABLE = r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\))'


def pins(prefix):
    return reversed(list(re.finditer(r'    pin\("(%s[^"]*)"\) \{.*?\n    \}\n' % prefix, text, re.S)))


if kind == "arc":
    # Clock to output of every DMA stream output, 0.2 ns longer at every
    # load, so that the interface's worst slack moves by the same amount
    def longer(table):
        values = [float(value) + 0.2 for value in table.group(2).split(",")]
        return table.group(1) + ",".join(f"{value:.5f}" for value in values) + table.group(3)

    changed = 0
    for pin in reversed(list(re.finditer(r'    pin\("m_dma_[^"]+"\) \{.*?\n    \}\n', text, re.S))):
        if "rising_edge" not in pin.group(0):
            continue
        arc = re.sub(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                     longer, pin.group(0))
        text = text[:pin.start()] + arc + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no clock-to-output arc of the DMA stream in {source}")
elif kind == "load":
    # Clock to output of every DCT link output, 0.5 ns/pF steeper with load
    # about the SDC's 20 fF, where it is unchanged
    def steeper(table):
        index = [float(value) for value in table.group(2).split(",")]
        values = [float(value) + 0.5 * (load - 0.020) for value, load in zip(table.group(3).split(","), index)]
        return table.group(1) + ",".join(f"{value:.5f}" for value in values) + table.group(4)

    changed = 0
    for pin in pins("dct_"):
        if "rising_edge" not in pin.group(0):
            continue
        arc = re.sub(TABLE, steeper, pin.group(0))
        text = text[:pin.start()] + arc + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no clock-to-output arc of the DCT link in {source}")
elif kind == "slew":
    # Setup constraints of the front-end stream as scalars, each at the
    # port's slew in the SDC, so that they no longer follow the input slew
    if not args.sdc:
        sys.exit("change_view: slew needs --sdc")
    slews = {(edge, port): float(value) for edge, value, port in
             re.findall(r"^set_input_transition -(rise|fall) -max ([0-9.]+) \[get_ports \{([^}]+)\}\]$",
                        open(args.sdc).read(), re.M)}
    constraint = re.compile(r'(rise|fall)_constraint\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}')
    changed = 0
    for pin in pins("s_pix_"):
        port = pin.group(1)
        body = pin.group(0)
        start = body.find("timing_type : setup_rising;")
        if start < 0:
            continue
        end = body.find("\n      }\n", start)

        def scalar(table):
            index = [float(value) for value in table.group(3).split(",")]
            values = [float(value) for value in table.group(4).split(",")]
            value = lookup(index, values, slews[(table.group(1), port)])
            return f'{table.group(1)}_constraint(scalar) {{\n          values("{value:.5f}");\n        }}'

        body = body[:start] + constraint.sub(scalar, body[start:end]) + body[end:]
        text = text[:pin.start()] + body + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no setup constraint of the front-end stream in {source}")
elif kind == "pin":
    # First rectangle of s_pix_tdata[0], 1 um further north
    pin = re.search(r"PIN s_pix_tdata\[0\]\n.*?RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", text, re.S)
    if not pin:
        sys.exit(f"change_view: no rectangle of s_pix_tdata[0] in {source}")
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f"RECT  {x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;"
    start = pin.start() + pin.group(0).rfind("RECT")
    text = text[:start] + moved + text[pin.end():]

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
print(f"change_view: {target} has {kind} changes")
