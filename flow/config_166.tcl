# ----------------------------------------------------------------------------
# config_166.tcl
# Layout settings of the 166.7 MHz grade over config.tcl
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The grade's trees grew 0.14 to 0.45 ns from the tree stage to the routed
# layout, against the 2.7 ns cap on the late insertion, and an 80 um span
# took 2,400 more buffers (about 5 mW) than 100 um. The widest span whose
# last arrival at the tree stage stays under 2.30 ns is kept.
set tree_cluster_spans {80.0 90.0 100.0 120.0 140.0}
set tree_latest_limit  2.30

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup read up to 0.3 ns worse on the global route than after the tree, and
# one layout stopped at the global route's 0.1 ns guard (dct_ready to a
# clock gate's enable), so the tree stage repairs with more in hand.
set setup_margin       0.15

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing repair at 6.000 ns moved the synchronizer's reset pin onto rst_n
# ahead of its port buffer, which sign-off's port buffer check fails.
set hold_port_nets     1
