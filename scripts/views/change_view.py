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
from liberty_tables import table_lookup  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["arc", "load", "slew", "pin", "order", "size", "strap", "clock"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--sdc", help="SDC of the model's input slews, for the slew change")
args = parser.parse_args()
kind, source, target = args.kind, args.source, args.target
text = open(source).read()

# Delay and constraint tables of one or two indexes, the values in one
# quoted row for each point of the first
TABLE = re.compile(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*(?:index_2\("([^"]*)"\);\s*)?'
                   r'values\()([^;]*)(\);)')
CONSTRAINT = re.compile(r'(rise|fall)_constraint\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*'
                        r'(?:index_2\("([^"]*)"\);\s*)?values\(([^;]*)\);\s*\}')


def numbers(values):
    return [float(value) for value in values.split(",")]


def table(first, second, values):
    """Indexes and rows of a table from the text of its indexes and values."""
    indexes = [numbers(first)] + ([numbers(second)] if second else [])
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
    return indexes, rows


def rows_text(rows):
    return ", \\\n          ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)


def sdc_slews():
    if not args.sdc:
        sys.exit(f"change_view: {kind} needs --sdc")
    return {(edge, port): float(value) for edge, value, port in
            re.findall(r"^set_input_transition -(rise|fall) -max ([0-9.]+) \[get_ports \{([^}]+)\}\]$",
                       open(args.sdc).read(), re.M)}


def constraint_at(table_match, port, slews):
    """A constraint at the port's slew in the SDC, and at the SDC's slew of clk where it has a clock axis."""
    indexes, rows = table(table_match.group(3), table_match.group(4), table_match.group(5))
    if len(indexes) == 1:
        return table_lookup(indexes, rows, [slews[(table_match.group(1), port)]])
    return table_lookup(indexes, rows, [slews[("rise", "clk")], slews[(table_match.group(1), port)]])


def clock_slew_template(text):
    """The model with a template over the clock slew alone ahead of its first."""
    template = re.search(r"^  lu_table_template\(\w+\) \{\n", text, re.M)
    if not template:
        sys.exit(f"change_view: no table template in {source}")
    return (text[:template.start()] + '  lu_table_template(clock_slew) {\n    variable_1 : related_pin_transition;\n'
            '    index_1("0.01000, 0.30000");\n  }\n' + text[template.start():])


def pins(prefix):
    return reversed(list(re.finditer(r'    pin\("(%s[^"]*)"\) \{.*?\n    \}\n' % prefix, text, re.S)))


if kind == "arc":
    # Clock to output of every DMA stream output, 0.2 ns longer at every
    # load, so that the interface's worst slack moves by the same amount
    def longer(match):
        _, rows = table(match.group(2), match.group(3), match.group(4))
        return match.group(1) + rows_text([[value + 0.2 for value in row] for row in rows]) + match.group(5)

    changed = 0
    for pin in reversed(list(re.finditer(r'    pin\("m_dma_[^"]+"\) \{.*?\n    \}\n', text, re.S))):
        if "rising_edge" not in pin.group(0):
            continue
        arc = TABLE.sub(longer, pin.group(0))
        text = text[:pin.start()] + arc + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no clock-to-output arc of the DMA stream in {source}")
elif kind == "load":
    # Clock to output of every DCT link output, 0.5 ns/pF steeper with load
    # about the SDC's 20 fF, where it is unchanged
    def steeper(match):
        indexes, rows = table(match.group(2), match.group(3), match.group(4))
        rows = [[value + 0.5 * (load - 0.020) for value, load in zip(row, indexes[-1])] for row in rows]
        return match.group(1) + rows_text(rows) + match.group(5)

    changed = 0
    for pin in pins("dct_"):
        if "rising_edge" not in pin.group(0):
            continue
        arc = TABLE.sub(steeper, pin.group(0))
        text = text[:pin.start()] + arc + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no clock-to-output arc of the DCT link in {source}")
elif kind == "slew":
    # Setup constraints of the front-end stream at the port's slew in the
    # SDC, as scalars or over the clock slew alone, so that they no longer
    # follow the input slew
    slews = sdc_slews()
    changed = 0
    for pin in pins("s_pix_"):
        port = pin.group(1)
        body = pin.group(0)
        start = body.find("timing_type : setup_rising;")
        if start < 0:
            continue
        end = body.find("\n      }\n", start)

        def fixed_slew(match):
            indexes, rows = table(match.group(3), match.group(4), match.group(5))
            if len(indexes) == 1:
                value = table_lookup(indexes, rows, [slews[(match.group(1), port)]])
                return f'{match.group(1)}_constraint(scalar) {{\n          values("{value:.5f}");\n        }}'
            column = [table_lookup(indexes[1:], [row], [slews[(match.group(1), port)]]) for row in rows]
            return (f'{match.group(1)}_constraint(clock_slew) {{\n          index_1("{match.group(3)}");\n'
                    f'          values({rows_text([column])});\n        }}')

        body = body[:start] + CONSTRAINT.sub(fixed_slew, body[start:end]) + body[end:]
        text = text[:pin.start()] + body + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no setup constraint of the front-end stream in {source}")
    if "_constraint(clock_slew)" in text:
        text = clock_slew_template(text)
elif kind == "pin":
    # First rectangle of s_pix_tdata[0], 1 um further north
    pin = re.search(r"PIN s_pix_tdata\[0\]\n.*?RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", text, re.S)
    if not pin:
        sys.exit(f"change_view: no rectangle of s_pix_tdata[0] in {source}")
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f"RECT  {x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;"
    start = pin.start() + pin.group(0).rfind("RECT")
    text = text[:start] + moved + text[pin.end():]

elif kind == "order":
    # The first two signal pins of the abstract swapped
    blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    signal = [block for block in blocks if "USE SIGNAL" in block.group(0)][:2]
    if len(signal) < 2 or signal[0].end() != signal[1].start():
        sys.exit(f"change_view: no two adjacent signal pins in {source}")
    first, second = signal
    text = text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]
elif kind == "size":
    # Outline 0.48 um wider, one column of the placement grid
    size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;$", text, re.M)
    if not size:
        sys.exit(f"change_view: no SIZE in {source}")
    wider = f"  SIZE {float(size.group(1)) + 0.48:.2f} BY {size.group(2)} ;"
    text = text[:size.start()] + wider + text[size.end():]
elif kind == "strap":
    # First rectangle of the VDD pin, 1 um further east
    pin = re.search(r"PIN VDD\n.*?RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", text, re.S)
    if not pin:
        sys.exit(f"change_view: no rectangle of VDD in {source}")
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f"RECT  {x0 + 1:g} {y0:g} {x1 + 1:g} {y1:g} ;"
    start = pin.start() + pin.group(0).rfind("RECT")
    text = text[:start] + moved + text[pin.end():]
elif kind == "clock":
    # Setup constraints of the front-end stream indexed by the clock slew
    # alone, 0.2 ns larger at 300 ps than at 10 ps, where they keep their
    # value at the SDC's input slew. Flat timing has no such slope, so the
    # check fails at either clock slew, and a failure at the SDC's shows
    # that the clock slew reaches the model.
    slews = sdc_slews()
    changed = 0
    for pin in pins("s_pix_"):
        port = pin.group(1)
        body = pin.group(0)
        start = body.find("timing_type : setup_rising;")
        if start < 0:
            continue
        end = body.find("\n      }\n", start)

        def by_clock(match):
            value = constraint_at(match, port, slews)
            return (f'{match.group(1)}_constraint(clock_slew) {{\n          index_1("0.01000, 0.30000");\n'
                    f'          values("{value:.5f},{value + 0.2:.5f}");\n        }}')

        body = body[:start] + CONSTRAINT.sub(by_clock, body[start:end]) + body[end:]
        text = text[:pin.start()] + body + text[pin.end():]
        changed += 1
    if not changed:
        sys.exit(f"change_view: no setup constraint of the front-end stream in {source}")
    text = clock_slew_template(text)

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
print(f"change_view: {target} has {kind} changes")
