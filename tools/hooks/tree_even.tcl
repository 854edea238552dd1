# ----------------------------------------------------------------------------
# tree_even.tcl
# Tree evened out after buffer sizing
# ----------------------------------------------------------------------------

repair_clock_tree -max_skew $::tree_max_skew -max_slew $::tree_max_slew
