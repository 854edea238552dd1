# ----------------------------------------------------------------------------
# finish.tcl
# Final checks and the views that sign-off reads
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage_corners 9_route_detail
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose

set antenna_nets [check_antennas -report_file $build_dir/final_antenna.rpt]
if {$antenna_nets > 0} {
    error "finish: $antenna_nets nets break the antenna rules"
}

detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set markers 0
set channel [open $build_dir/final_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells 0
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
set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        incr wire_length [$wire getLength]
    }
}
# Supply pins off their nets, and signal nets without wires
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
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted_nets
    }
}

set core [$block getCoreArea]
puts [format "FINISH cells              %10d" $cells]
puts [format "FINISH cell_area_um2      %10.0f" $cell_area]
puts [format "FINISH utilization        %10.3f" [expr {($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
puts [format "FINISH wire_length_um     %10.0f" [expr {$wire_length / double($dbu)}]]
puts [format "FINISH router_violations  %10d" $markers]
puts [format "FINISH antenna_nets       %10d" $antenna_nets]
puts [format "FINISH loose_supply_pins  %10d" $loose_supply_pins]
puts [format "FINISH unrouted_nets      %10d" $unrouted_nets]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final_rules.def
explicit_vias $build_dir/final_rules.def $build_dir/final.def
file delete $build_dir/final_rules.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
stage_time finish $start

if {$markers > 0} {
    error "finish: the router's check left $markers markers"
}
if {$loose_supply_pins > 0 || $unrouted_nets > 0} {
    error "finish: $loose_supply_pins supply pins off their nets, $unrouted_nets nets without wires"
}
