# ----------------------------------------------------------------------------
# metal_fault.py
# Doctored copies of a routed DEF for the comparison's fault runs
# ----------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["neighbour", "metal5"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--net", required=True, help="net to change")
args = parser.parse_args()

text = open(args.source).read()
start = text.index(f"\n    - {args.net} ", text.index("\nNETS "))
end = text.index(";", start)
entry = text[start:end]

# neighbour: the first routed point of a net outside the plan moves by 10 nm
# metal5: a planned net gains a Metal5 segment at its first routed point
point = re.search(r"\( (\d+) (\d+) \)", entry[entry.index("+ ROUTED"):])
offset = entry.index("+ ROUTED") + point.start()
x, y = int(point.group(1)), int(point.group(2))
if args.kind == "neighbour":
    entry = entry[:offset] + f"( {x + 10} {y} )" + entry[offset + len(point.group(0)):]
else:
    entry += f"\n      NEW Metal5 ( {x} {y} ) ( * {y + 3360} ) "
open(args.target, "w").write(text[:start] + entry + text[end:])
print(f"metal_fault: {args.kind} on {args.net} written to {args.target}")
