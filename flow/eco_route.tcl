# ----------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the patched nets and final views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage_corners $::env(TXE_ECO_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_file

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

detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit

# Rerouted nets can break the antenna rules again
for {set round 0} {$round < 3} {incr round} {
    set antenna_nets [check_antennas]
    if {$antenna_nets == 0} {
        break
    }
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit
}
stage_time eco_route $start

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/final_antenna.rpt]
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set markers [marker_count $build_dir/final_drc.rpt]

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set loose_supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose_supply_pins
        }
    }
}
set unrouted_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted_nets
    }
}
set core [$block getCoreArea]
puts [format "FINISH cells              %10d" $cells]
puts [format "FINISH cell_area_um2      %10.0f" $cell_area]
puts [format "FINISH utilization        %10.3f" [expr {($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
puts [format "FINISH router_violations  %10d" $markers]
puts [format "FINISH antenna_nets       %10d" $antenna_nets]
puts [format "FINISH loose_supply_pins  %10d" $loose_supply_pins]
puts [format "FINISH unrouted_nets      %10d" $unrouted_nets]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $build_dir/final.odb
write_def $build_dir/final_rules.def
explicit_vias $build_dir/final_rules.def $build_dir/final.def
file delete $build_dir/final_rules.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
stage_time eco_finish $start

if {$markers > 0 || $antenna_nets > 0} {
    error "eco_route: $markers router markers, $antenna_nets antenna nets"
}
if {$loose_supply_pins > 0 || $unrouted_nets > 0} {
    error "eco_route: $loose_supply_pins supply pins off their nets, $unrouted_nets nets without wires"
}
