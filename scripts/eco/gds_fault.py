# ----------------------------------------------------------------------------
# gds_fault.py
# GDS copy with one box added, for the XOR's fault run
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="txe_top")
parser.add_argument("--layer", required=True, help="layer/datatype")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="area in um; a 2 um square goes at its centre")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
layer, datatype = (int(value) for value in args.layer.split("/"))
x = (args.box[0] + args.box[2]) / 2
y = (args.box[1] + args.box[3]) / 2
layout.cell(args.top).shapes(layout.layer(layer, datatype)).insert(db.DBox(x - 1, y - 1, x + 1, y + 1))
layout.write(args.target)
print(f"gds_fault: 2 um square on {args.layer} at {x:.1f} {y:.1f} um, written {args.target}")
