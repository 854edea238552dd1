# ----------------------------------------------------------------------------
# eco_metal_splice.tcl
# The ECO's routed nets put into the rewired database, checks and final views
# ----------------------------------------------------------------------------
# Opens the rewired database, in which every wire but those of the plan's nets
# is release 1.2's, replaces the plan's wires with those routed by
# eco_metal_route.tcl, and reads them back to prove the copy exact.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set start [clock milliseconds]
open_stage_corners 1_eco_spare
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
set wires [dict create]
set channel [open $build_dir/eco_wires.txt]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "NET"} {
        set name [lindex $line 1]
        dict set wires $name {}
    } else {
        dict lappend wires $name $line
    }
}
close $channel

set listed [split [string trim [read [set channel [open $build_dir/eco_nets.txt]]]] "\n"]
close $channel
if {[lsort $listed] ne [lsort [dict keys $wires]]} {
    error "eco_metal_splice: routed nets [lsort [dict keys $wires]] are not the plan's [lsort $listed]"
}
set faults 0
dict for {name lines} $wires {
    set net [$block findNet $name]
    build_wire $net $lines
    if {[wire_text $net] ne $lines} {
        puts "SPLICE FAULT $name reads back differently"
        incr faults
    }
    puts [format "SPLICE net %-32s %4d ops" $name [llength $lines]]
}
if {$faults > 0} {
    error "eco_metal_splice: $faults nets differ from their routes"
}
stage_time eco_splice $start

# ----------------------------------------------------------------------------
# Checks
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

check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/final_antenna.rpt]
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set markers [marker_count $build_dir/final_drc.rpt]
stage_time eco_checks $start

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

if {$markers > 0 || $antenna_nets > 0 || $unrouted_nets > 0} {
    error "eco_metal_splice: $markers router markers, $antenna_nets antenna nets, $unrouted_nets nets without wires"
}
