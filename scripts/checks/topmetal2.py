#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal2.py
# No shape on TopMetal2 in the block's GDS
# ----------------------------------------------------------------------------

import argparse
import os
import sys

LAYER_NAME = "TopMetal2"
LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                         "tech", "sg13g2.map")


def layer_numbers(path):
    """GDS layer numbers that the kit's map gives TopMetal2, under any purpose."""
    numbers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            name = fields[0].split("/")[0]
            if name == LAYER_NAME and len(fields) >= 4:
                numbers.add(int(fields[-2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="txe_top")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"FAIL  TopMetal2: KLayout's Python module is missing ({error})")
        return 2
    try:
        numbers = layer_numbers(LAYER_MAP)
    except OSError as error:
        print(f"FAIL  TopMetal2: cannot read the layer map: {error}")
        return 2
    if not numbers:
        print(f"FAIL  TopMetal2: the layer map {LAYER_MAP} names no {LAYER_NAME} layer")
        return 2
    if not os.path.isfile(arguments.gds):
        print(f"FAIL  TopMetal2: no GDS at {arguments.gds}")
        return 2

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL  TopMetal2: cannot read {arguments.gds}: {error}")
        return 2
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL  TopMetal2: {arguments.gds} has no cell {arguments.top}")
        return 2

    # Count through the whole hierarchy, macros included
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = 0
        labels = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                labels += 1
            else:
                shapes += 1
            iterator.next()
        if shapes or labels:
            box = top.dbbox_per_layer(index)
            found.append((info.layer, info.datatype, shapes, labels, box))

    for layer, datatype, shapes, labels, box in found:
        print(f"  {LAYER_NAME} {layer}/{datatype}: {shapes} shapes, {labels} labels, within {box}")
    shapes = sum(entry[2] for entry in found)
    labels = sum(entry[3] for entry in found)
    layers = ", ".join(str(number) for number in sorted(numbers))
    verdict = "FAIL" if shapes or labels else "PASS"
    print(f"{verdict}  TopMetal2: {shapes} shapes and {labels} labels on GDS layer {layers} "
          f"in {arguments.top} (limit 0)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
