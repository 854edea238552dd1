# ----------------------------------------------------------------------------
# config_6lane.tcl
# Layout settings of the six-lane derivative over config.tcl
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Six lanes: caches of lanes 0 to 2 on the north edge, 3 to 5 on the south edge
set lane_count         6
set north_lanes        3

# Outline from 62% starting utilization at an aspect of 1.6 on the derivative's
# own netlist (specification, section 21.2)
set core_llx           10.08
set core_lly           11.34
set core_width         2580.48
set core_height        1614.06
set die_width          2600.64
set die_height         1636.74

# The pins keep the 150 MHz part's layers, shapes, edges and order
set released_lef       ""
set pin_order_lef      views/eco1/txe_top.lef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Of the 150 MHz part's spans, 140 um gave the earliest last arrival (2.12 ns
# at the tree stage), but its leaf buffers fed lane gates up to 1.9 mm apart,
# and the router's antenna repair took one such leaf net (1,536 um, and
# 1,880 um behind a spine buffer) off Metal5 and TopMetal1. At 120 um the
# gate leaves are shorter and every trunk net keeps its layers.
set tree_cluster_spans {120.0}
