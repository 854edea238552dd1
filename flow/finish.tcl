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
# Vias made from a generate rule are written out as their rectangles, since the copy of
# the technology LEF that sign-off reads names the TopVia1 rule differently.
proc explicit_vias {source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set first [string first "\nVIAS " $text]
    set last  [string first "\nEND VIAS" $text]
    if {$first < 0 || $last < 0} {
        error "explicit_vias: $source has no VIAS section"
    }
    set section [string range $text $first+1 $last]
    set lines [list [lindex [split $section "\n"] 0]]
    foreach entry [lrange [split [join [lrange [split $section "\n"] 1 end] " "] ";"] 0 end-1] {
        if {![string match "*+ VIARULE*" $entry]} {
            lappend lines "   [string trim $entry] ;"
            continue
        }
        if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
            error "explicit_vias: no via name in '$entry'"
        }
        foreach keyword {ORIGIN OFFSET PATTERN} {
            if {[string match "*+ $keyword *" $entry]} {
                error "explicit_vias: $name uses $keyword"
            }
        }
        if {![regexp {\+ CUTSIZE (\d+) (\d+)} $entry -> cut_x cut_y]
            || ![regexp {\+ LAYERS (\S+) (\S+) (\S+)} $entry -> bottom cut top]
            || ![regexp {\+ CUTSPACING (\d+) (\d+)} $entry -> space_x space_y]
            || ![regexp {\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)} $entry -> bottom_x bottom_y top_x top_y]
            || ![regexp {\+ ROWCOL (\d+) (\d+)} $entry -> rows columns]} {
            error "explicit_vias: $name is not understood"
        }
        set width  [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
        set height [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
        set x0 [expr {-$width / 2}]
        set y0 [expr {-$height / 2}]
        set rects [format "+ RECT %s ( %d %d ) ( %d %d )" $bottom [expr {$x0 - $bottom_x}] [expr {$y0 - $bottom_y}] \
            [expr {$x0 + $width + $bottom_x}] [expr {$y0 + $height + $bottom_y}]]
        append rects [format " + RECT %s ( %d %d ) ( %d %d )" $top [expr {$x0 - $top_x}] [expr {$y0 - $top_y}] \
            [expr {$x0 + $width + $top_x}] [expr {$y0 + $height + $top_y}]]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + $column * ($cut_x + $space_x)}]
                set y [expr {$y0 + $row * ($cut_y + $space_y)}]
                append rects [format " + RECT %s ( %d %d ) ( %d %d )" $cut $x $y [expr {$x + $cut_x}] [expr {$y + $cut_y}]]
            }
        }
        lappend lines "    - $name $rects ;"
    }
    set channel [open $target w]
    puts -nonewline $channel [string range $text 0 $first]
    puts -nonewline $channel [join $lines "\n"]
    puts -nonewline $channel [string range $text $last end]
    close $channel
}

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
