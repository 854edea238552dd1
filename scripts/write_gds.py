# ----------------------------------------------------------------------------
# write_gds.py
# Routed DEF merged with cell and SRAM layouts
# ----------------------------------------------------------------------------
#
# Run in KLayout: klayout -zz -rd def=DEF -rd gds=OUT -rd lefs="A B" -rd cells="C D" -rd tech=LYT -r write_gds.py

import os
import sys

import pya


def fail(message):
    print(f"write_gds: {message}")
    sys.exit(1)


names = globals()
for key in ("def", "gds", "lefs", "cells", "tech"):
    if key not in names:
        fail(f"no value for {key}")
def_file = names["def"]
gds_file = names["gds"]
lef_files = names["lefs"].split()
cell_files = names["cells"].split()
tech_file = names["tech"]

# LEF paths are given in full, because the technology's own paths count from the DEF's folder
# and vias go missing without a warning when they do not resolve.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech_file), "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} has no top cell")

library = pya.Layout()
for path in cell_files:
    library.read(path)

# Abstracts from the LEF are replaced by the full cell layouts
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    fail(f"no layout for {len(missing)} cells, first {missing[:5]}")

# TopMetal2 belongs to the chip
top_metal2 = layout.find_layer(134, 0)
if top_metal2 is not None:
    shapes = top.begin_shapes_rec(top_metal2)
    if not shapes.at_end():
        fail("a shape lies on TopMetal2")

layout.write(gds_file)
print(f"write_gds: {replaced} cells replaced, written {gds_file}")
