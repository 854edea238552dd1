# ----------------------------------------------------------------------------
# ndr_spacing.py
# Spacing of changed nets to nets with non-default rules
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from collections import defaultdict

import numpy

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
RULE_KEYS = {"WIDTH": "width", "SPACING": "spacing", "WIREEXT": "ext", "DIAGWIDTH": "diagonal"}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Routing layers (width, minimum spacing) and via rectangles, in um."""
    layers = {}
    vias = {}
    block = None
    name = None
    table = False
    with open(path) as lef_file:
        for number, line in enumerate(lef_file, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) > 1:
                    block, name = keyword, words[1]
                    if keyword == "LAYER":
                        layers[name] = {"type": None, "width": None, "spacing": None}
                    elif keyword == "VIA":
                        vias[name] = []
                        current = None
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block, name = keyword, keyword
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "LAYER":
                layer = layers[name]
                if table:
                    if keyword == "WIDTH":
                        values = [float(word) for word in words[2:] if word != ";"]
                        layer["spacing"] = min([layer["spacing"] or math.inf] + values)
                    table = ";" not in words
                elif keyword == "TYPE":
                    layer["type"] = words[1].upper()
                elif keyword == "WIDTH" and layer["width"] is None:
                    layer["width"] = float(words[1])
                elif keyword == "SPACINGTABLE":
                    table = True
                elif keyword == "SPACING":
                    layer["spacing"] = min(layer["spacing"] or math.inf, float(words[1]))
            elif block == "VIA":
                if keyword == "LAYER":
                    current = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if current is None or len(values) != 4:
                        raise ParseError(f"{path}:{number}: via {name} rectangle not understood")
                    vias[name].append((current, *[float(value) for value in values]))
                elif keyword == "POLYGON":
                    raise ParseError(f"{path}:{number}: via {name} has a polygon")
    if block is not None:
        raise ParseError(f"{path}: {block} {name} has no end")
    for name, layer in layers.items():
        if layer["type"] == "ROUTING" and (layer["width"] is None or layer["spacing"] is None):
            raise ParseError(f"{path}: routing layer {name} has no width or spacing")
    return layers, vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(lines):
    """Statements of a DEF section, each as a list of tokens up to its ';'."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        raise ParseError(f"statement without ';': {' '.join(tokens[:8])}")


def read_def(path, wanted):
    """Units, vias, rules, and the tokens of the wanted nets and ruled nets."""
    units = None
    vias = {}
    rules = {}
    nets = {}
    ruled = {}
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    section = words[0]
                    buffer = []
                continue
            if line.startswith("END ") and line.split()[1] == section:
                if section == "VIAS":
                    for tokens in statements(buffer):
                        vias.update(def_via(tokens))
                elif section == "NONDEFAULTRULES":
                    for tokens in statements(buffer):
                        rules.update(def_rule(tokens))
                section = None
                buffer = []
                continue
            if section != "NETS":
                buffer.append(line)
                continue
            # Nets are taken one at a time, since the section is large
            if not buffer and not line.lstrip().startswith("- "):
                raise ParseError(f"net statement starts with '{line.strip()[:40]}'")
            buffer.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(buffer)
                buffer = []
                name = text.split(None, 2)[1]
                if name in wanted or "NONDEFAULTRULE" in text:
                    tokens = text.split()
                    if tokens[-1] != ";":
                        raise ParseError(f"net {name} does not end with ';'")
                    if name in wanted:
                        nets[name] = tokens
                    if "NONDEFAULTRULE" in tokens:
                        ruled[name] = tokens
    if units is None:
        raise ParseError(f"{path}: no UNITS line")
    if section is not None:
        raise ParseError(f"{path}: section {section} has no end")
    return units, vias, rules, nets, ruled


def def_via(tokens):
    if tokens[0] != "-":
        raise ParseError(f"via statement {' '.join(tokens[:6])}")
    name = tokens[1]
    rects = []
    index = 2
    while tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            values = tokens[index + 3:index + 11]
            if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                raise ParseError(f"via {name}: rectangle not understood")
            rects.append((layer, int(values[1]), int(values[2]), int(values[5]), int(values[6])))
            index += 11
        else:
            raise ParseError(f"via {name}: '{tokens[index]} {tokens[index + 1]}' is not understood")
    return {name: rects}


def def_rule(tokens):
    if tokens[0] != "-":
        raise ParseError(f"rule statement {' '.join(tokens[:6])}")
    name = tokens[1]
    layers = {}
    index = 2
    while tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] == "LAYER":
            layer = {"spacing": None, "width": None, "ext": None}
            layers[tokens[index + 2]] = layer
            index += 3
            while tokens[index] in RULE_KEYS:
                layer[RULE_KEYS[tokens[index]]] = int(tokens[index + 1])
                index += 2
        elif tokens[index] == "+" and tokens[index + 1] == "HARDSPACING":
            index += 2
        elif tokens[index] == "+" and tokens[index + 1] in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            index += 3
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise ParseError(f"rule {name}: '{tokens[index]} {tokens[index + 1]}' is not understood")
    return {name: layers}


# ----------------------------------------------------------------------------
# Net shapes
# ----------------------------------------------------------------------------
def orient_rect(rect, orient):
    """A via rectangle turned about the via's origin."""
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (a, b), (c, d) = [turn(x, y) for x, y in points]
    return min(a, c), min(b, d), max(a, c), max(b, d)


class Net:
    """Metal shapes of one net, with the path that drew each."""

    def __init__(self, name, tokens, tech, def_vias, rules, units):
        self.name = name
        self.rule = None
        self.shapes = []
        self.paths = []
        for index, token in enumerate(tokens[:-2]):
            if token == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                self.rule = tokens[index + 2]
        if self.rule is not None and self.rule not in rules:
            raise ParseError(f"net {name}: rule {self.rule} is not in NONDEFAULTRULES")
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"net {name}: '{tokens[index]}' where '+' was expected")
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(tokens, index + 2, tech, def_vias, rules, units)
            elif keyword == "NONDEFAULTRULE":
                index += 3
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                             "ORIGINAL", "SHIELDNET", "XTALK"):
                index += 3
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise ParseError(f"net {name}: '+ {keyword}' is not understood")

    def width(self, layer, taper, layer_width, rules):
        """Width and end extension of a path: TAPER takes the layer's own."""
        rule_name = taper if taper not in (None, "TAPER") else self.rule if taper is None else None
        if rule_name is None:
            return layer_width[layer], layer_width[layer] // 2
        rule = rules[rule_name].get(layer)
        if rule is None or rule["width"] is None:
            raise ParseError(f"net {self.name}: rule {rule_name} has no width on {layer}")
        return rule["width"], rule["ext"] if rule["ext"] is not None else rule["width"] // 2

    def wiring(self, tokens, index, tech, def_vias, rules, units):
        lef_layers, lef_vias = tech
        layer_width = {name: round(layer["width"] * units) for name, layer in lef_layers.items()
                       if layer["type"] == "ROUTING"}
        while True:
            layer = tokens[index]
            if layer not in layer_width:
                raise ParseError(f"net {self.name}: '{layer}' is not a routing layer")
            start = index
            index += 1
            taper = None
            if tokens[index] == "TAPER":
                taper = "TAPER"
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper = tokens[index + 1]
                if taper not in rules:
                    raise ParseError(f"net {self.name}: taper rule {taper} is unknown")
                index += 2
            if tokens[index] == "STYLE":
                raise ParseError(f"net {self.name}: STYLE paths are not understood")
            if tokens[index] == "MASK":
                index += 2
            width, ext = self.width(layer, taper, layer_width, rules)
            tapered = taper is not None
            point = None
            point_ext = None
            while tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise ParseError(f"net {self.name}: point ( {' '.join(values)} )")
                    x = point[0] if values[0] == "*" and point else int(values[0])
                    y = point[1] if values[1] == "*" and point else int(values[1])
                    end_ext = int(values[2]) if len(values) == 3 else ext
                    if point is not None:
                        self.segment(layer, point, (x, y), width, point_ext, end_ext, tapered, start)
                    point = (x, y)
                    point_ext = end_ext
                    index = close + 1
                elif token == "RECT":
                    values = tokens[index + 1:index + 7]
                    if values[0] != "(" or values[5] != ")" or point is None:
                        raise ParseError(f"net {self.name}: RECT not understood")
                    dx1, dy1, dx2, dy2 = [int(value) for value in values[1:5]]
                    self.add(layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2,
                             "patch", tapered, start)
                    index += 7
                elif token == "VIRTUAL":
                    close = tokens.index(")", index)
                    values = tokens[index + 2:close]
                    point = (int(values[0]), int(values[1]))
                    point_ext = ext
                    index = close + 1
                elif token == "MASK":
                    index += 2
                else:
                    orient = "N"
                    if tokens[index + 1] in ORIENTS:
                        orient = tokens[index + 1]
                    if point is None:
                        raise ParseError(f"net {self.name}: via {token} without a point")
                    if token in def_vias:
                        rects = [(name, *rect) for name, *rect in def_vias[token]]
                    elif token in lef_vias:
                        rects = [(name, *[round(value * units) for value in rect])
                                 for name, *rect in lef_vias[token]]
                    else:
                        raise ParseError(f"net {self.name}: via {token} is in neither the DEF nor the LEF")
                    metals = []
                    for name, *rect in rects:
                        if name in layer_width:
                            x1, y1, x2, y2 = orient_rect(rect, orient)
                            self.add(name, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2,
                                     "via", tapered, start)
                            metals.append(name)
                    others = [name for name in metals if name != layer]
                    if len(others) == 1:
                        layer = others[0]
                        width, ext = self.width(layer, taper, layer_width, rules)
                    index += 2 if tokens[index + 1] in ORIENTS else 1
            self.paths.append((start, index))
            if tokens[index] != "NEW":
                return index
            index += 1

    def segment(self, layer, first, second, width, first_ext, second_ext, tapered, start):
        (x1, y1), (x2, y2) = first, second
        half = width // 2
        if x1 != x2 and y1 != y2:
            raise ParseError(f"net {self.name}: diagonal segment {first} {second}")
        if (x1, y1) > (x2, y2):
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
            first_ext, second_ext = second_ext, first_ext
        if y1 == y2:
            self.add(layer, x1 - first_ext, y1 - half, x2 + second_ext, y2 + half, "wire", tapered, start)
        else:
            self.add(layer, x1 - half, y1 - first_ext, x2 + half, y2 + second_ext, "wire", tapered, start)

    def add(self, layer, x1, y1, x2, y2, kind, tapered, start):
        self.shapes.append((layer, x1, y1, x2, y2, kind, tapered, start))


# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
def closest(ours, theirs):
    """Edge-to-edge distance between two lists of boxes: value and indices."""
    first = numpy.array(ours, dtype=float)
    second = numpy.array(theirs, dtype=float)
    best = (math.inf, 0, 0)
    for offset in range(0, len(second), 20000):
        chunk = second[offset:offset + 20000]
        dx = numpy.maximum(0.0, numpy.maximum(chunk[None, :, 0] - first[:, None, 2],
                                              first[:, None, 0] - chunk[None, :, 2]))
        dy = numpy.maximum(0.0, numpy.maximum(chunk[None, :, 1] - first[:, None, 3],
                                              first[:, None, 1] - chunk[None, :, 3]))
        distance = numpy.hypot(dx, dy)
        where = numpy.unravel_index(numpy.argmin(distance), distance.shape)
        if distance[where] < best[0]:
            best = (float(distance[where]), int(where[0]), int(offset + where[1]))
    return best


def measure(changed, ruled, rules, lef_layers, units):
    """Closest approach of the changed nets to each ruled net, by layer."""
    ours = defaultdict(list)
    for net in changed.values():
        for shape in net.shapes:
            ours[shape[0]].append(shape)
    rows = []
    for net in ruled.values():
        theirs = defaultdict(list)
        for shape in net.shapes:
            theirs[(shape[0], shape[6])].append(shape)
        for (layer, tapered), shapes in theirs.items():
            if layer not in ours:
                continue
            if tapered:
                spacing = round(lef_layers[layer]["spacing"] * units)
                basis = "layer"
            else:
                rule = rules[net.rule].get(layer)
                if rule is None or rule["spacing"] is None:
                    raise ParseError(f"rule {net.rule} has no spacing on {layer}")
                spacing = rule["spacing"]
                basis = "rule"
            distance, first, second = closest([shape[1:5] for shape in ours[layer]],
                                              [shape[1:5] for shape in shapes])
            rows.append({"layer": layer, "net": net.name, "rule": net.rule, "basis": basis,
                         "spacing": spacing, "distance": distance,
                         "ours": ours[layer][first], "theirs": shapes[second]})
    return rows


def owner(shape, nets):
    for net in nets.values():
        if shape in net.shapes:
            return net.name
    return "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    args = parser.parse_args()

    try:
        names = [line.strip() for line in open(args.nets) if line.strip()]
        lef_layers, lef_vias = read_lef(args.lef)
        units, def_vias, rules, net_tokens, ruled_tokens = read_def(args.def_file, set(names))
        missing = sorted(set(names) - set(net_tokens))
        if missing:
            raise ParseError(f"{args.def_file} has no net {' '.join(missing)}")
        tech = (lef_layers, lef_vias)
        changed = {name: Net(name, net_tokens[name], tech, def_vias, rules, units) for name in names}
        ruled = {name: Net(name, tokens, tech, def_vias, rules, units)
                 for name, tokens in ruled_tokens.items() if name not in changed}
        for net in changed.values():
            if not net.shapes:
                raise ParseError(f"net {net.name} has no routed shape")
        rows = measure(changed, ruled, rules, lef_layers, units)
    except (ParseError, ValueError, IndexError, KeyError, OSError) as error:
        print(f"ERROR  ndr_spacing: {error}")
        return 2

    print(f"ndr_spacing  {args.def_file}")
    print(f"changed nets {len(changed):6d}")
    print(f"ruled nets   {len(ruled):6d}  ({', '.join(sorted(rules))})")
    print()
    rows.sort(key=lambda row: (row["distance"] - row["spacing"], row["layer"], row["net"]))
    header = f"{'Layer':<10} {'Net with a rule':<28} {'Rule':<12} {'Basis':<6} {'Spacing':>8} " \
             f"{'Closest':>9} {'Margin':>9}  {'Verdict':<7} Changed net"
    print(header)
    print("-" * len(header))
    shortfalls = 0
    for row in rows:
        short = row["distance"] < row["spacing"]
        shortfalls += short
        print(f"{row['layer']:<10} {row['net']:<28} {row['rule']:<12} {row['basis']:<6} "
              f"{row['spacing'] / units:8.3f} {row['distance'] / units:9.3f} "
              f"{(row['distance'] - row['spacing']) / units:+9.3f}  {'FAIL' if short else 'PASS':<7} "
              f"{owner(row['ours'], changed)}")
    print()
    if shortfalls:
        print(f"FAIL  spacing to rule: {shortfalls} of {len(rows)} pairs of net and layer closer than "
              f"their spacing")
        return 1
    print(f"PASS  spacing to rule: {len(rows)} pairs of net and layer at or beyond their spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
