# ----------------------------------------------------------------------------
# eco_config.tcl
# Settings of the metal-only ECO stages
# ----------------------------------------------------------------------------

# The change is routed on Metal1 to Metal4, inside the box of its pins and old
# wires widened by eco_window_margin, round the held wires of every other net.
set eco_signal_layers  Metal2-Metal4
set eco_top_layer      Metal4
set eco_window_margin  20.0
# Held wires are copied as obstacles eco_obstacle_margin beyond the window.
set eco_obstacle_margin 10.0
