#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py
# Pin edges and order against another abstract
# ----------------------------------------------------------------------------

import argparse
import sys


def read_lef(path):
    size = None
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "layer": None, "rect": None}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER" and pins[name]["rect"] is None:
                pins[name]["layer"] = words[1]
            elif name and words[0] == "RECT" and pins[name]["rect"] is None:
                pins[name]["rect"] = tuple(float(value) for value in words[1:5])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if y2 > height - 0.01:
        return "north"
    if y1 < 0.01:
        return "south"
    if x1 < 0.01:
        return "west"
    if x2 > width - 0.01:
        return "east"
    return None


def order(pins, size):
    edges = {}
    for name, pin in pins.items():
        edge = edge_of(pin["rect"], size)
        x1, y1, x2, y2 = pin["rect"]
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help="abstract whose pin edges and order it keeps")
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef)
        reference_size, reference = read_lef(args.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  pin order: {error}")
        return 2

    failures = []
    if sorted(pins) != sorted(reference):
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference))
        failures.append(f"signal pins differ: missing {missing[:5]}, extra {extra[:5]}")
    for name in sorted(set(pins) & set(reference)):
        pin, other = pins[name], reference[name]
        for field in ("direction", "layer"):
            if pin[field] != other[field]:
                failures.append(f"pin {name} {field} {pin[field]}, reference {other[field]}")
        if pin["rect"] is None or edge_of(pin["rect"], size) is None:
            failures.append(f"pin {name} is on no edge")
            continue
        width = round(pin["rect"][2] - pin["rect"][0], 3), round(pin["rect"][3] - pin["rect"][1], 3)
        reference_width = (round(other["rect"][2] - other["rect"][0], 3),
                           round(other["rect"][3] - other["rect"][1], 3))
        if width != reference_width:
            failures.append(f"pin {name} shape {width}, reference {reference_width}")

    if not failures:
        edges, reference_edges = order(pins, size), order(reference, reference_size)
        for edge in ("north", "east", "south", "west"):
            mine, theirs = edges.get(edge, []), reference_edges.get(edge, [])
            if mine != theirs:
                first = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b),
                             min(len(mine), len(theirs)))
                failures.append(f"{edge} edge: {len(mine)} pins against {len(theirs)}, order differs "
                                f"from position {first}")
            else:
                print(f"PASS  pin order {edge:<5} {len(mine):4d} pins in the reference's order")

    for failure in failures:
        print(f"FAIL  pin order: {failure}")
    if failures:
        return 1
    print(f"PASS  pin order: {len(pins)} signal pins on the reference's edges, in its order, "
          f"with its layers and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
