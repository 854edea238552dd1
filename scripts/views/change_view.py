#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_view.py
# Copy of a view with one arc or pin changed
# ----------------------------------------------------------------------------
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()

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
elif kind == "pin":
    # First rectangle of s_pix_tdata[0], 1 um further north
    pin = re.search(r"PIN s_pix_tdata\[0\]\n.*?RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", text, re.S)
    if not pin:
        sys.exit(f"change_view: no rectangle of s_pix_tdata[0] in {source}")
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f"RECT  {x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;"
    start = pin.start() + pin.group(0).rfind("RECT")
    text = text[:start] + moved + text[pin.end():]
else:
    sys.exit(f"change_view: unknown kind {kind}")

open(target, "w").write(text)
print(f"change_view: {target} has {kind} changes")
