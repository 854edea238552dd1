# ----------------------------------------------------------------------------
# txe.toml
# Sign-off configuration of the txe level
# ----------------------------------------------------------------------------

include = ["signoff/txe.limits.toml", "signoff/txe.sources.toml", "signoff/txe_modes.toml", "signoff/txe_common.toml"]
design  = "design.json"

# About 100,000 cells flat with ten SRAM macros: every tool gets twice its time
patience = 2

[vars]
activity = "test=workload"
window   = "workload"
layout   = "build/txe"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Hand-off views, rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

# ----------------------------------------------------------------------------
# Power at full load (release 1.2)
# ----------------------------------------------------------------------------
# Standard-cell power at most 56.6 mW, 15% below release 1.1's 66.60 mW, plus
# release 1.1's 10.41 mW of SRAM power: the whole block's power of the
# full-load run at the typical corner. make check-power-ratio holds the cell
# power alone to 56.6 mW.
[[goal]]
figure = "power_mw"
max = 67.0
