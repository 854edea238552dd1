# ----------------------------------------------------------------------------
# txe_6lane.toml
# Sign-off configuration of the six-lane derivative
# ----------------------------------------------------------------------------

include = ["signoff/txe_6lane.limits.toml", "signoff/txe_6lane.sources.toml", "signoff/txe_modes.toml",
           "signoff/txe_common.toml"]
name    = "txe_6lane"
design  = "build/txe_6lane/design.json"

# About 85,000 cells flat with nine SRAM macros: every tool gets twice its time
patience = 2

[vars]
activity = "test=workload,cases=six_lanes"
window   = "workload"
layout   = "build/txe_6lane"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Outline of the derivative (specification, section 21.2)
# ----------------------------------------------------------------------------
# Die 2600.64 x 1636.74 um (core 2580.48 x 1614.06 um, 1.6:1), 4.26 mm2
[[goal]]
figure = "die_area_um2"
min    = 4256000
max    = 4257000

# ----------------------------------------------------------------------------
# Hand-off views, rebuilt by make views-6lane
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/txe_6lane/*.lef"
built     = "build/views_6lane/*.lef"

[[rebuilt]]
committed = "views/txe_6lane/*.lib"
built     = "build/views_6lane/*.lib"

[[rebuilt]]
committed = "views/txe_6lane/*.sdc"
built     = "build/views_6lane/*.sdc"
