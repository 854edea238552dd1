# ----------------------------------------------------------------------------
# place_detail.tcl
# Repair, timing repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage 5_scan_stitch
source [file join [file dirname [info script]] spares.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Timing repair can move a load onto an input's own net, ahead of its
# buffer. Where the settings ask for it, the nets of every input but the
# clocks are held.
if {$hold_port_nets} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}
            || [$bterm getName] in $clock_ports} {
            continue
        }
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
puts [format "PLACE cells           %10d" [llength [$block getInsts]]]
puts [format "PLACE utilization     %10.3f" [expr {($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
puts [format "PLACE worst_slack_ns  %10.3f" [sta::worst_slack -max]]
puts [format "PLACE tns_ns          %10.3f" [sta::total_negative_slack -max]]

write_db $build_dir/6_place_detail.odb
write_def $build_dir/place_rules.def
explicit_vias $build_dir/place_rules.def $build_dir/place.def
file delete $build_dir/place_rules.def
stage_time place_detail $start
