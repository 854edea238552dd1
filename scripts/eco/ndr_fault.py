# ----------------------------------------------------------------------------
# ndr_fault.py
# Doctored ECO layout for the spacing check's fault run
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

import ndr_spacing

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
args = parser.parse_args()

names = [line.strip() for line in open(args.nets) if line.strip()]
lef_layers, lef_vias = ndr_spacing.read_lef(args.lef)
units, def_vias, rules, net_tokens, ruled_tokens = ndr_spacing.read_def(args.source, set(names))
tech = (lef_layers, lef_vias)
changed = {name: ndr_spacing.Net(name, net_tokens[name], tech, def_vias, rules, units) for name in names}
ruled = {name: ndr_spacing.Net(name, tokens, tech, def_vias, rules, units)
         for name, tokens in ruled_tokens.items() if name not in changed}


def horizontal(box):
    return box[2] - box[0] > box[3] - box[1]


# Segments drawn alone by a path of two points, which can move without
# taking a via or patch along
candidates = []
for net in changed.values():
    count = Counter(shape[7] for shape in net.shapes)
    for shape in net.shapes:
        start = shape[7]
        path = next(path for path in net.paths if path[0] == start)
        if shape[5] == "wire" and count[start] == 1 and path[1] - path[0] == 9:
            candidates.append((net, shape, path))

# The candidate nearest a parallel ruled wire is moved beside it, at a gap
# halfway between the layer's spacing and the rule's
best = None
for net in ruled.values():
    for theirs in net.shapes:
        if theirs[5] != "wire" or theirs[6]:
            continue
        for owner, ours, path in candidates:
            if ours[0] != theirs[0] or horizontal(ours[1:5]) != horizontal(theirs[1:5]):
                continue
            distance = ndr_spacing.closest([ours[1:5]], [theirs[1:5]])[0]
            if best is None or distance < best[0]:
                best = (distance, owner, ours, path, net, theirs)
if best is None:
    sys.exit("ndr_fault: no segment of the changed nets runs parallel to a ruled wire")
distance, owner, ours, path, neighbour, theirs = best

# New place: the gap across the wires, and the segment slid along to overlap
layer = ours[0]
layer_spacing = round(lef_layers[layer]["spacing"] * units)
rule_spacing = rules[neighbour.rule][layer]["spacing"]
gap = (layer_spacing + (rule_spacing - layer_spacing) // 2) // 5 * 5
axis = 0 if horizontal(ours[1:5]) else 1
across = 1 - axis
tokens = net_tokens[owner.name][path[0]:path[1]]
first = [int(tokens[2]), int(tokens[3])]
second = [first[0] if tokens[6] == "*" else int(tokens[6]), first[1] if tokens[7] == "*" else int(tokens[7])]
half = (ours[3 + across] - ours[1 + across]) // 2
if ours[1 + across] >= theirs[3 + across]:
    position = theirs[3 + across] + gap + half
else:
    position = theirs[1 + across] - gap - half
low, high = sorted((first[axis], second[axis]))
length = high - low
start = max(theirs[1 + axis], min(low, theirs[3 + axis] - length))
moved = [list(first), list(second)]
for point in moved:
    point[across] = position
    point[axis] = start + (point[axis] - low)
if first[axis] > second[axis]:
    moved[0][axis], moved[1][axis] = start + length, start

# The path in the DEF text, and its moved copy
text = open(args.source).read()
entry_start = text.index(f"\n    - {owner.name} ", text.index("\nNETS "))
entry_end = text.index(";", entry_start)
entry = text[entry_start:entry_end]
pattern = r"\s+".join(re.escape(token) for token in tokens) + r"(?=\s+NEW\s|\s+\+|\s*$)"
found = re.search(pattern, entry)
if found is None:
    sys.exit(f"ndr_fault: path '{' '.join(tokens)}' of {owner.name} not found")
if axis == 0:
    replacement = f"{layer} ( {moved[0][0]} {moved[0][1]} ) ( {moved[1][0]} * )"
else:
    replacement = f"{layer} ( {moved[0][0]} {moved[0][1]} ) ( * {moved[1][1]} )"
entry = entry[:found.start()] + replacement + entry[found.end():]
open(args.target, "w").write(text[:entry_start] + entry + text[entry_end:])

print(f"ndr_fault: {owner.name} '{' '.join(tokens)}' -> '{replacement}'")
print(f"ndr_fault: {gap / units:.3f} um from {neighbour.name} on {layer} (layer {layer_spacing / units:.3f}, "
      f"rule {neighbour.rule} {rule_spacing / units:.3f}), was {distance / units:.3f} um")
