# ----------------------------------------------------------------------------
# txe_166.toml
# Sign-off configuration of the 166.7 MHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/txe_166.limits.toml", "signoff/txe.sources.toml", "signoff/txe_166_modes.toml",
           "signoff/txe_common.toml"]
name    = "txe_166"
design  = "build/txe_166/design.json"

# About 100,000 cells flat with ten SRAM macros: every tool gets twice its time
patience = 2

[vars]
activity = "test=workload"
window   = "workload"
layout   = "build/txe_166"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Footprint of the 150 MHz part
# ----------------------------------------------------------------------------

# A drop-in replacement: the outline, the pins and their order stay those of
# the 150 MHz part's routed layout. Cells, wires and the tree are its own.
[frozen]
start = "build/txe/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Hand-off views of release 1.4, rebuilt by make views-166
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/txe_166/*.lef"
built     = "build/views_166/*.lef"

[[rebuilt]]
committed = "views/txe_166/*.lib"
built     = "build/views_166/*.lib"

[[rebuilt]]
committed = "views/txe_166/*.sdc"
built     = "build/views_166/*.sdc"
