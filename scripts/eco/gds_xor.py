# ----------------------------------------------------------------------------
# gds_xor.py
# Layer-by-layer XOR of two GDS files of one block
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="XOR every layer of two GDS files; list the layers that differ.")
parser.add_argument("start", help="GDS of the base release")
parser.add_argument("final", help="GDS of the metal-only change")
parser.add_argument("--top", default="txe_top")
parser.add_argument("--may-change", nargs="+", default=["8/*", "19/*", "10/*", "29/*", "30/*", "49/*", "50/*"],
                    help="layers (layer/datatype, * for any datatype) that may differ")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="box in um that must hold every difference")
args = parser.parse_args()


def allowed(info):
    for pattern in args.may_change:
        layer, datatype = pattern.split("/")
        if int(layer) == info.layer and datatype in ("*", str(info.datatype)):
            return True
    return False


failures = 0
try:
    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, final = layouts
    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        raise ValueError(f"no cell {args.top}")
    store = db.DeepShapeStore()
    infos = {}
    for index, layout in enumerate(layouts):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            infos.setdefault((info.layer, info.datatype), [None, None])[index] = layer_index
    window = None
    if args.window:
        x0, y0, x1, y1 = args.window
        window = db.Region(db.Box(round(x0 / start.dbu), round(y0 / start.dbu), round(x1 / start.dbu),
                                  round(y1 / start.dbu)))
    print(f"{'layer':<9} {'start shapes':>13} {'final shapes':>13} {'xor polygons':>13}  status")
    for (layer, datatype), (first, second) in sorted(infos.items()):
        regions = []
        for layout, top, layer_index in ((start, tops[0], first), (final, tops[1], second)):
            if layer_index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(layer_index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        info = db.LayerInfo(layer, datatype)
        if count == 0:
            status = "equal"
        elif not allowed(info):
            status = "FAIL differs on a frozen layer"
            failures += 1
        elif window is not None and not (difference - window).is_empty():
            status = "FAIL differs outside the window"
            failures += 1
        else:
            box = difference.bbox()
            status = (f"differs in {box.left * start.dbu:.1f} {box.bottom * start.dbu:.1f} "
                      f"{box.right * start.dbu:.1f} {box.top * start.dbu:.1f} um")
        print(f"{layer:>4}/{datatype:<4} {regions[0].count():>13} {regions[1].count():>13} {count:>13}  {status}")
except (OSError, RuntimeError, ValueError) as error:
    print(f"FAIL  check did not complete: {type(error).__name__} {error}")
    sys.exit(1)
print(f"{'PASS' if failures == 0 else 'FAIL'}  {failures} layers differ where they must not")
sys.exit(0 if failures == 0 else 1)
