# ----------------------------------------------------------------------------
# txe_eco1.toml
# Sign-off configuration of functional ECO 1
# ----------------------------------------------------------------------------

include = ["signoff/txe_eco1.limits.toml", "signoff/txe.sources.toml", "signoff/txe_common.toml"]
name    = "txe_eco1"
design  = "build/txe_eco1/design.json"

# About 100,000 cells flat with ten SRAM macros: every tool gets twice its time
patience = 2

[vars]
activity = "test=workload"
window   = "workload"
layout   = "build/txe_eco1"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed release 1.0 database
# ----------------------------------------------------------------------------

# The four gates are the old data and gate-enable cones of the changed
# registers, which the patch leaves without loads. Fill cells are not counted.
[frozen]
start  = "build/txe/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "gates of the old cones that the FRAMING_ERROR clear replaces"
except = ["_110255_", "_073813_", "_110106_", "_089647_"]

# Targets of the ECO's plan: 22 gates and 2 scan flops added, the 4 gates
# above removed, no cell moved. The patch changes the pins of 56 nets, 4 nets
# go with the removed gates, and in the plan's trial route the router moved
# 21 neighbouring nets as well, so at most 81 nets are rerouted.
[[goal]]
figure = "cells_added"
min    = 24
max    = 24

[[goal]]
figure = "cells_removed"
min    = 4
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 81

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1, rebuilt by make views-eco1
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/views_eco1/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/views_eco1/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built     = "build/views_eco1/*.sdc"
