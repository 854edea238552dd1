# ----------------------------------------------------------------------------
# tree_options.tcl
# Skew bound of the router's tree builder
# ----------------------------------------------------------------------------

# Without a bound the tree builder spends skew on data paths, which moves port
# registers off the mean arrival.
lappend ::tree_tool_options -max_skew $::tree_max_skew
