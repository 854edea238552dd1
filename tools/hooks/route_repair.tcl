# ----------------------------------------------------------------------------
# route_repair.tcl
# Setup and hold repaired on the extracted routed design
# ----------------------------------------------------------------------------

repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::rc_rules] \
    -route_args [list -droute_time_limit $::route_time_limit]
