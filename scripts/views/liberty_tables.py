# ----------------------------------------------------------------------------
# liberty_tables.py
# Pin arcs of a block model and table lookup
# ----------------------------------------------------------------------------
import re

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING = re.compile(r'^      timing\(\) \{\n(.*?)^      \}\n', re.M | re.S)
TABLE = re.compile(r'(\w+)\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);\s*\}')


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_model(path):
    """{pin: {"capacitance": pF, "arcs": {(timing_type, table): (index or None, values)}}}."""
    text = open(path).read()
    templates = {name: numbers(index) for name, index in
                 re.findall(r'lu_table_template\((\w+)\) \{[^}]*?index_1\("([^"]*)"\);', text, re.S)}
    pins = {}
    for name, body in PIN.findall(text):
        capacitance = re.search(r"^      capacitance : ([0-9.]+);", body, re.M)
        arcs = {}
        for group in TIMING.findall(body):
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            for table, template, index, values in TABLE.findall(group):
                if index:
                    axis = numbers(index)
                elif template != "scalar":
                    axis = templates[template]
                else:
                    axis = None
                arcs[(kind, table)] = (axis, numbers(values))
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def segment(index, point):
    for lower in range(len(index) - 1):
        if point <= index[lower + 1] or lower == len(index) - 2:
            return lower
    return 0


def lookup(index, values, point):
    """Linear interpolation in a one-dimensional table, as the timer reads it."""
    if index is None:
        return values[0]
    lower = segment(index, point)
    span = index[lower + 1] - index[lower]
    return values[lower] + (values[lower + 1] - values[lower]) * (point - index[lower]) / span


def interpolation_bound(index, values, point):
    """Interpolation error of a table between its points, estimated from its curvature.

    Linear interpolation between a and b misses a smooth curve by
    f''/2 (x - a)(b - x). Half the second derivative is taken as the largest
    second divided difference of the point triples that hold the segment.
    At a table point, and outside the table, the bound is zero.
    """
    if index is None or len(index) < 3 or point <= index[0] or point >= index[-1]:
        return 0.0
    lower = segment(index, point)
    low, high = index[lower], index[lower + 1]
    if min(point - low, high - point) < 1e-9:
        return 0.0
    curvature = 0.0
    for first in (lower - 1, lower):
        if first < 0 or first + 2 >= len(index):
            continue
        x0, x1, x2 = index[first:first + 3]
        y0, y1, y2 = values[first:first + 3]
        divided = ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)
        curvature = max(curvature, abs(divided))
    return curvature * (point - low) * (high - point)
