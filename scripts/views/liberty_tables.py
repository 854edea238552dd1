# ----------------------------------------------------------------------------
# liberty_tables.py
# Pin arcs of a block model and table lookup
# ----------------------------------------------------------------------------
import re

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING = re.compile(r'^      timing\(\) \{\n(.*?)^      \}\n', re.M | re.S)
TABLE = re.compile(r'(\w+)\((\w+)\) \{\s*((?:index_\d\("[^"]*"\);\s*)*)values\(([^;]*)\);\s*\}')
INDEX = re.compile(r'index_(\d)\("([^"]*)"\);')


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_model(path):
    """{pin: {"capacitance": pF, "arcs": {(timing_type, table): (indexes, rows)},
    "variables": {(timing_type, table): variables}}}.

    A table of one variable has one index and one row, a table of two has a
    row for each point of the first index, and a scalar has no index.
    """
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\) \{([^}]*)\}', text, re.S):
        variables = tuple(re.findall(r"variable_\d : (\w+);", body))
        indexes = [numbers(index) for _, index in sorted(INDEX.findall(body))]
        if len(variables) not in (1, 2):
            raise ValueError(f"{path}: template {name} has the variables {variables}")
        templates[name] = (variables, indexes)
    pins = {}
    for name, body in PIN.findall(text):
        capacitance = re.search(r"^      capacitance : ([0-9.]+);", body, re.M)
        arcs = {}
        variables = {}
        for group in TIMING.findall(body):
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            for table, template, index_text, values in TABLE.findall(group):
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                if template == "scalar":
                    arcs[(kind, table)] = ([], rows)
                    variables[(kind, table)] = ()
                    continue
                if template not in templates:
                    raise ValueError(f"{path}: pin {name} uses the unknown template {template}")
                names, indexes = templates[template]
                indexes = list(indexes)
                for number, index in INDEX.findall(index_text):
                    while len(indexes) < int(number):
                        indexes.append(None)
                    indexes[int(number) - 1] = numbers(index)
                if len(indexes) != len(names) or None in indexes:
                    raise ValueError(f"{path}: pin {name}, {kind} {table} has not one index for each variable")
                width = len(indexes[-1])
                if len(rows) != (len(indexes[0]) if len(names) == 2 else 1) or any(len(row) != width for row in rows):
                    raise ValueError(f"{path}: pin {name}, {kind} {table} has values that do not fit its indexes")
                arcs[(kind, table)] = (indexes, rows)
                variables[(kind, table)] = names
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs,
                      "variables": variables}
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


def table_lookup(indexes, rows, points):
    """Value of a scalar, or linear or bilinear interpolation in a table of one or two variables."""
    if not indexes:
        return rows[0][0]
    if len(indexes) == 1:
        return lookup(indexes[0], rows[0], points[0])
    column = [lookup(indexes[1], row, points[1]) for row in rows]
    return lookup(indexes[0], column, points[0])


def table_bound(indexes, rows, points):
    """Interpolation error of a table at a point, the bounds along each index added.

    Along each index the bound is taken at both neighbouring points of the
    other index, and the larger is kept. A point given as None lies on one
    of its index's points, not known which, so it adds nothing and the bound
    along the other index is the largest over all of them.
    """
    if not indexes:
        return 0.0
    if len(indexes) == 1:
        return 0.0 if points[0] is None else interpolation_bound(indexes[0], rows[0], points[0])
    first, second = indexes
    columns = range(len(second)) if points[1] is None else (segment(second, points[1]), segment(second, points[1]) + 1)
    lines = range(len(first)) if points[0] is None else (segment(first, points[0]), segment(first, points[0]) + 1)
    along_first = 0.0 if points[0] is None else max(
        interpolation_bound(first, [row[column] for row in rows], points[0]) for column in columns)
    along_second = 0.0 if points[1] is None else max(
        interpolation_bound(second, rows[line], points[1]) for line in lines)
    return along_first + along_second
