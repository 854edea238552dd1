# ----------------------------------------------------------------------------
# tree_options.tcl
# Skew bound of the router's tree builder
# ----------------------------------------------------------------------------

# Without a bound the tree builder spends skew on data paths, which moves port
# registers off the mean arrival.
lappend ::tree_tool_options -max_skew $::tree_max_skew

# Slew aimed at on register clock pins
lappend ::tree_tool_options -max_slew $::tree_max_slew
