# ----------------------------------------------------------------------------
# route_finish.tcl
# Last router markers mended on the routed design
# ----------------------------------------------------------------------------

puts [format "ROUTE_DETAIL finish_route_left %d" [finish_route]]
