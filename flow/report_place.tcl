# ----------------------------------------------------------------------------
# report_place.tcl
# Functional timing and congestion of the placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage 6_place_detail

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -digits 3
puts [format "REPORT mode             %s" $::env(SIGNOFF_MODE)]
puts [format "REPORT setup_wns_ns     %8.3f" [sta::worst_slack -max]]
puts [format "REPORT setup_tns_ns     %8.1f" [sta::total_negative_slack -max]]
puts [format "REPORT hold_wns_ns      %8.3f" [sta::worst_slack -min]]
foreach clock {clk axil_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
    if {[llength $paths]} {
        puts [format "REPORT setup_wns_%-8s %8.3f" $clock [get_property [lindex $paths 0] slack]]
    }
}

# ----------------------------------------------------------------------------
# Congestion by global routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt
stage_time report_place $start
