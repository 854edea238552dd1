# ----------------------------------------------------------------------------
# route_detail.tcl
# Fill and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage_corners 8_route_global
set ::clock_tree_built 1
read_sdc $sdc_file

# Fill goes in ahead of routing, so that the router sees every cell.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $route_time_limit
stage_time detailed_route $start
run_hook route_finish

# ----------------------------------------------------------------------------
# Timing mended on the extracted routed design
# ----------------------------------------------------------------------------
# The tree's small buffers make clock arrivals follow the routed wires more
# closely than the estimates before routing did, so the last setup and hold
# misses are repaired on extracted parasitics, with incremental routing. The
# fillers come out first to leave room for the new cells.
remove_fillers
hold_trunk_layers

# A clock net that the router had to lead round an obstacle (a leaf behind an
# SRAM, say) carries far more wire than its buffer was sized for. Its buffer
# grows a size, and its nets are routed again.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set grow {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    if {[[$net getWire] getLength] / double($dbu) <= $routed_clock_wire_limit} {
        continue
    }
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]} {
            incr registers
        }
    }
    if {$registers == 0 || $driver eq "" || [$driver isDoNotTouch]} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [lindex $tree_buffer_order end] ne $master} {
        lappend grow $driver
    }
}
if {[llength $grow] > 0} {
    global_route -start_incremental
    foreach driver $grow {
        set master [[$driver getMaster] getName]
        replace_cell [$driver getName] [lindex $tree_buffer_order [expr {[lsearch -exact $tree_buffer_order $master] + 1}]]
    }
    detailed_placement
    foreach driver $grow {
        foreach pin_name {A X} {
            set wire [[[$driver findITerm $pin_name] getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $route_time_limit
}
puts [format "ROUTE_DETAIL clock_buffers_grown %d" [llength $grow]]

run_hook route_repair
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_time route_repair $start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc marker_count {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

detailed_route -check_only -output_drc $build_dir/route_drc.rpt
puts [format "ROUTE_DETAIL router_violations %d" [marker_count $build_dir/route_drc.rpt]]
puts [format "ROUTE_DETAIL antenna_nets      %d" [check_antennas]]

write_db $build_dir/9_route_detail.odb
stage_time route_detail $start
