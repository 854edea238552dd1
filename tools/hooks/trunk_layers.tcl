# ----------------------------------------------------------------------------
# trunk_layers.tcl
# Trunk nets held to their routing layers
# ----------------------------------------------------------------------------

foreach name $::trunk_net_names {
    set_net_routing -layers $::trunk_layers [get_nets $name]
}
