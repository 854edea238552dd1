# ----------------------------------------------------------------------------
# txe_eco2.toml
# Sign-off configuration of metal-only ECO 2 (release 1.3)
# ----------------------------------------------------------------------------

include = ["signoff/txe_eco2.limits.toml", "signoff/txe.sources.toml", "signoff/txe_modes.toml", "signoff/txe_common.toml"]
name    = "txe_eco2"
design  = "build/txe_eco2/design.json"

# About 100,000 cells flat with ten SRAM macros: every tool gets twice its time
patience = 2

[vars]
activity = "test=workload"
window   = "workload"
layout   = "build/txe_eco2"

# The synthesised netlist of the patched RTL, against which equivalence
# proves the ECO layout
[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed release 1.2 database
# ----------------------------------------------------------------------------

# A metal-only change: every cell of release 1.2 (fill included) keeps its
# master and place, the clock tree keeps its cells and sinks, and Metal5,
# TopMetal1 and the vias above Metal4 keep their shapes.
[frozen]
start  = "build/txe/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]

# ----------------------------------------------------------------------------
# Targets of the ECO's plan (run record 13, section 3)
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The plan connects or disconnects pins on 8 nets: 2 new nets, 3 nets that
# gain or lose a pin, and the 3 tie nets of group 145 that free spare inputs.
[[goal]]
figure = "nets_rerouted"
max    = 8

# ----------------------------------------------------------------------------
# Hand-off views of release 1.3, rebuilt by make views-eco2
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco2/*.lef"
built     = "build/views_eco2/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built     = "build/views_eco2/*.lib"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built     = "build/views_eco2/*.sdc"
