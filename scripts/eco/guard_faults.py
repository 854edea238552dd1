# ----------------------------------------------------------------------------
# guard_faults.py
# Doctored inputs for the ECO stages' guard fault runs
# ----------------------------------------------------------------------------

import argparse
import sys


def doctor_plan(args):
    text = open(args.source).read()
    if not text.endswith("\n"):
        text += "\n"
    open(args.target, "w").write(text + args.line + "\n")


# The first plain point of the net gains an extension value. The wire
# encoder takes the third value as an extension, so the rebuilt wire holds
# an extended point where the text has a plain one.
def doctor_wires(args):
    lines = open(args.source).read().splitlines()
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NET"]:
            current = words[1]
        elif current == args.net and words[0] == "POINT" and len(words) == 3:
            lines[index] = f"{line} {args.extension}"
            break
    else:
        sys.exit(f"guard_faults: no plain point of {args.net} in {args.source}")
    open(args.target, "w").write("\n".join(lines) + "\n")


# Scripts for the layout tool that change a copy of the rewired database
HEADER = """\
source {flow}/common.tcl
source {flow}/eco_wires.tcl
read_kit
read_db {source}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
"""

# A band of routing obstructions across the window, open only beyond it
OBSTRUCTION = """
foreach name {{{layers}}} {{
    odb::dbObstruction_create $block [$tech findLayer $name] \\
        [expr {{round({x1} * $dbu)}}] [expr {{round({y1} * $dbu)}}] \\
        [expr {{round({x2} * $dbu)}}] [expr {{round({y2} * $dbu)}}]
    puts "DOCTOR obstruction on $name {x1} {y1} {x2} {y2} um"
}}
"""

# A Metal5 segment on the tracks between the net's first two pins. The net is
# marked special, so that the route stage neither strips nor reroutes it.
METAL5 = """
set net [$block findNet {net}]
set points {{}}
foreach iterm [lrange [$net getITerms] 0 1] {{
    set box [$iterm getBBox]
    lappend points [expr {{([$box xMin] + [$box xMax]) / 2}}] [expr {{([$box yMin] + [$box yMax]) / 2}}]
}}
lassign [lmap value $points {{expr {{480 * round($value / 480.0)}}}}] x1 - x2 -
set track [expr {{420 * round([lindex $points 1] / 420.0)}}]
build_wire $net [list {{PATH Metal5 ROUTED}} [list POINT $x1 $track] [list POINT $x2 $track]]
$net setSpecial
puts "DOCTOR {net} Metal5 from $x1 to $x2 at $track, special"
"""

FOOTER = """
write_db {target}
"""


def doctor_database(args):
    script = HEADER.format(flow=args.flow, source=args.source)
    if args.obstruction:
        x1, y1, x2, y2 = args.obstruction
        script += OBSTRUCTION.format(layers=" ".join(args.layers), x1=x1, y1=y1, x2=x2, y2=y2)
    if args.metal5:
        script += METAL5.format(net=args.metal5)
    script += FOOTER.format(target=args.target)
    open(args.script, "w").write(script)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

plan = commands.add_parser("plan", help="plan with one line added")
plan.add_argument("source")
plan.add_argument("target")
plan.add_argument("--line", required=True)
plan.set_defaults(run=doctor_plan)

wires = commands.add_parser("wires", help="wire list with one point extended")
wires.add_argument("source")
wires.add_argument("target")
wires.add_argument("--net", required=True)
wires.add_argument("--extension", type=int, default=100, help="database units")
wires.set_defaults(run=doctor_wires)

database = commands.add_parser("database", help="script that writes a changed database")
database.add_argument("source")
database.add_argument("target")
database.add_argument("--script", required=True)
database.add_argument("--flow", default="flow")
database.add_argument("--obstruction", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um")
database.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4"])
database.add_argument("--metal5", metavar="NET")
database.set_defaults(run=doctor_database)

args = parser.parse_args()
args.run(args)
