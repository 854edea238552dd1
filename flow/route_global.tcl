# ----------------------------------------------------------------------------
# route_global.tcl
# Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage_corners 7_cts
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
hold_trunk_layers

# Overflow stops the stage here, ahead of any detailed routing.
global_route -congestion_report_file $build_dir/route_congestion.rpt
stage_time global_route $start

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "ROUTE_GLOBAL %-4s before  setup_wns_ns %7.3f  hold_wns_ns %7.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
global_route -start_incremental

# Clock buffers were sized on loads estimated before routing. One whose register
# clock pins see a slower edge than the limit on the routed load grows a size.
set grown 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*"] -filter "name == CLK"] {
    if {[get_property $pin slew_max] <= $clock_pin_slew_limit} {
        continue
    }
    set register [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver ""
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [info exists grown_driver([$driver getName])]} {
        continue
    }
    set grown_driver([$driver getName]) 1
    set master [[$driver getMaster] getName]
    set next [lindex $tree_buffer_order [expr {[lsearch -exact $tree_buffer_order $master] + 1}]]
    if {[string match sg13g2_buf_* $master] && $next ne ""} {
        replace_cell [$driver getName] $next
        incr grown
    }
}
puts [format "ROUTE_GLOBAL clock_buffers_grown %d" $grown]
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold cells can take setup slack on shared paths, so setup is repaired once more.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
foreach corner {slow fast} {
    puts [format "ROUTE_GLOBAL %-4s after   setup_wns_ns %7.3f  tns_ns %9.3f  hold_wns_ns %7.3f  tns_ns %9.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts [format "ROUTE_GLOBAL antenna_nets %d" [check_antennas]]

write_db $build_dir/8_route_global.odb
stage_time route_global $start

# Detailed routing starts only from a global route that nearly meets setup.
set setup_slack [sta::worst_slack -max -scene slow]
if {$setup_slack < -$route_setup_limit} {
    error "route_global: setup misses by [format %.3f [expr {-$setup_slack}]] ns, over $route_setup_limit ns"
}
