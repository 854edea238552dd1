# ----------------------------------------------------------------------------
# metal_compare.py
# Metal-only change: routed DEF against its start
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

FROZEN_DEFAULT = ["Metal5", "TopMetal1", "Via4", "TopVia1"]
CUT_BELOW = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4", "TopVia1": "Metal5",
             "TopVia2": "TopMetal1"}


def read_def(path):
    """Sections of a DEF: nets by name, components and every other line."""
    nets = {}
    vias = {}
    components = []
    other = []
    section = None
    name = None
    with open(path) as def_file:
        for line in def_file:
            text = line.rstrip("\n")
            head = text.split(" ", 1)[0]
            if head in ("NETS", "COMPONENTS", "VIAS") and section is None:
                section = head
                other.append(text)
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                other.append(text)
                continue
            if section == "NETS":
                stripped = text.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                nets[name].append(stripped)
            elif section == "COMPONENTS":
                components.append(text)
            else:
                if section == "VIAS":
                    match = re.match(r"\s*-\s+(\S+)", text)
                    if match:
                        vias[match.group(1)] = text
                if not text.startswith("#"):
                    other.append(text)
    return nets, vias, components, other


def via_cut(name, vias):
    """Cut layer of a via, from its name or its definition."""
    for cut in CUT_BELOW:
        if name.startswith(cut + "_") or name == cut:
            return cut
    text = vias.get(name, "")
    for cut in CUT_BELOW:
        if re.search(rf"\b{cut}\b", text):
            return cut
    raise ValueError(f"via {name} has no known cut layer")


def net_shapes(lines, vias):
    """Connections and the routed shapes of one net, each as (layer, text)."""
    text = " ".join(lines)
    head, _, routing = text.partition("+ ROUTED")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    shapes = []
    if routing:
        for path in re.split(r"\bNEW\b", routing):
            tokens = path.replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    points.append(" ".join(tokens[index + 1:close]))
                    index = close + 1
                elif token in ("RECT", "TAPER", "TAPERRULE", "MASK", "STYLE", "VIRTUAL"):
                    if token == "RECT":
                        close = tokens.index(")", index)
                        shapes.append((layer, f"RECT {' '.join(tokens[index + 2:close])} at {points[-1:]}"))
                        index = close + 1
                    else:
                        index += 2
                elif token.startswith("+"):
                    break
                else:
                    cut = via_cut(token, vias)
                    shapes.append((cut, f"VIA {token} at {points[-1] if points else '?'}"))
                    shapes.append((CUT_BELOW[cut], f"VIA {token} at {points[-1] if points else '?'}"))
                    index += 1
            if len(points) >= 2:
                for first, second in zip(points, points[1:]):
                    shapes.append((layer, f"SEG {first} {second}"))
            elif len(points) == 1 and not any(s[1].endswith(points[0]) for s in shapes):
                shapes.append((layer, f"POINT {points[0]}"))
    return connections, shapes


def length_by_layer(shapes):
    lengths = defaultdict(float)
    for layer, text in shapes:
        if not text.startswith("SEG "):
            continue
        values = text.split()[1:]
        x1, y1 = values[0], values[1]
        x2, y2 = values[-2], values[-1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        lengths[layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only change's routed DEF with its start.")
    parser.add_argument("start", help="routed DEF of the base layers' release")
    parser.add_argument("final", help="routed DEF of the change")
    parser.add_argument("--nets", required=True, help="the plan's nets, one a line")
    parser.add_argument("--frozen", nargs="+", default=FROZEN_DEFAULT, help="layers whose shapes must not change")
    parser.add_argument("--dbu", type=float, default=1000.0)
    arguments = parser.parse_args()

    failures = 0

    def check(passed, label, detail):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {label:<26} {detail}")

    try:
        planned = {line.strip() for line in open(arguments.nets) if line.strip()}
        start_nets, start_vias, start_components, start_other = read_def(arguments.start)
        final_nets, final_vias, final_components, final_other = read_def(arguments.final)
        start_vias.update(final_vias)
        changed = []
        frozen_moved = []
        low_layers = defaultdict(float)
        for name in sorted(set(start_nets) | set(final_nets)):
            old = start_nets.get(name)
            new = final_nets.get(name)
            if old == new:
                continue
            changed.append(name)
            _, old_shapes = net_shapes(old or [], start_vias)
            _, new_shapes = net_shapes(new or [], start_vias)
            old_frozen = sorted(shape for shape in old_shapes if shape[0] in arguments.frozen)
            new_frozen = sorted(shape for shape in new_shapes if shape[0] in arguments.frozen)
            if old_frozen != new_frozen:
                frozen_moved.append(f"{name} ({len(old_frozen)} -> {len(new_frozen)} shapes)")
            if name in planned:
                for layer, length in length_by_layer(new_shapes).items():
                    low_layers[layer] += length
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  check did not complete: {type(error).__name__} {error}")
        return 1

    check(start_components == final_components, "cells and fill",
          f"{len(final_components)} COMPONENTS lines " + ("equal" if start_components == final_components else "differ"))
    # The NETS count grows by the plan's new nets, which the net check covers
    other_equal = [line for line in start_other if not line.startswith(("VIAS", "NETS"))] == \
                  [line for line in final_other if not line.startswith(("VIAS", "NETS"))]
    check(other_equal, "other sections", "equal" if other_equal else "differ (outline, rows, tracks, pins or grid)")
    unplanned = sorted(set(changed) - planned)
    unchanged = sorted(planned - set(changed))
    check(not unplanned and not unchanged, "rerouted nets",
          f"{len(changed)} changed, {len(planned)} planned"
          + (f"; not planned: {' '.join(unplanned[:8])}" if unplanned else "")
          + (f"; planned but unchanged: {' '.join(unchanged)}" if unchanged else ""))
    check(not frozen_moved, "frozen layers",
          f"{' '.join(arguments.frozen)} unchanged on every net" if not frozen_moved
          else f"changed on {' '.join(frozen_moved[:8])}")
    print("wire of the planned nets by layer: " + ", ".join(
        f"{layer} {length / arguments.dbu:.1f} um" for layer, length in sorted(low_layers.items())))
    print(f"{'PASS' if failures == 0 else 'FAIL'}  {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
