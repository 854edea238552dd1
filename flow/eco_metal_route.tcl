# ----------------------------------------------------------------------------
# eco_metal_route.tcl
# Routes of the ECO's nets on Metal1 to Metal4, in a scratch database
# ----------------------------------------------------------------------------
# The router replaces the wires of whatever it touches, neighbours and clock
# trunks included. So the rewired database is opened as a scratch copy in
# which every other signal net is held: its wires near the change become
# special wires, which the router must route round and cannot move, and the
# net is marked special, so that the router leaves it alone. Only the plan's
# nets are routed, with Metal4 as the top layer. Their wires are written out
# as text for eco_metal_splice.tcl, which puts them into the rewired database;
# this scratch database is not kept.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
set start [clock milliseconds]
read_kit
read_db $build_dir/1_eco_spare.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set changed {}
set channel [open $build_dir/eco_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal_route: no net $name"
    }
    lappend changed $net
}
close $channel

# ----------------------------------------------------------------------------
# Window of the change
# ----------------------------------------------------------------------------
# The box of every pin of the plan's nets and of their old wires, widened by
# eco_window_margin. Obstacles are copied inside it, and no new wire may leave it.
set x1 1e18
set y1 1e18
set x2 -1e18
set y2 -1e18
foreach net $changed {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    if {[$net getWire] ne "NULL"} {
        lappend boxes [$net getWire] 
    }
    foreach box $boxes {
        if {[string match "*dbWire*" $box]} {
            set box [odb::dbWire_getBBox $box]
            if {$box eq "NULL" || $box eq ""} {
                continue
            }
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set margin [expr {round($eco_window_margin * $dbu)}]
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set window_um [lmap value $window {expr {$value / double($dbu)}}]
puts [format "ECO_ROUTE window %.2f %.2f %.2f %.2f um" {*}$window_um]
set channel [open $build_dir/eco_window.txt w]
puts $channel [format "%.3f %.3f %.3f %.3f" {*}$window_um]
close $channel

# Nets are held from a box eco_obstacle_margin wider than the window, so that
# a new wire at the window's edge still sees its neighbours.
set obstacle_margin [expr {round($eco_obstacle_margin * $dbu)}]
set obstacles [list [expr {[lindex $window 0] - $obstacle_margin}] [expr {[lindex $window 1] - $obstacle_margin}] \
    [expr {[lindex $window 2] + $obstacle_margin}] [expr {[lindex $window 3] + $obstacle_margin}]]

proc in_window {box} {
    lassign $::obstacles x1 y1 x2 y2
    return [expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}]
}

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------
set held 0
set held_shapes 0
set ruled {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {$net in $changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [in_window [odb::dbWire_getBBox $wire]]} {
        puts "ECO_ROUTE held net [$net getName] has rule [[$net getNonDefaultRule] getName]"
        lappend ruled [$net getName]
    }
    # A net with a non-default rule keeps its wider spacing: its shapes are
    # held grown by the rule's spacing beyond the layer's own.
    set grow [dict create]
    if {$wire ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
            set layer [$layer_rule getLayer]
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra > 0} {
                dict set grow [$layer getName] $extra
            }
        }
    }

    # A net near the change is held whole, since a cut piece of it would read
    # as a minimum-area fault.
    if {$wire ne "NULL" && [in_window [odb::dbWire_getBBox $wire]]} {
        set swire ""
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            if {$swire eq ""} {
                set swire [odb::dbSWire_create $net ROUTED]
                incr held
            }
            if {[$shape isVia]} {
                lassign [$shape getViaXY] via_x via_y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $via_x $via_y NONE
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {[dict exists $grow [$layer getName]]} {
                    set extra [dict get $grow [$layer getName]]
                    odb::dbSBox_create $swire $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE
                }
            }
            incr held_shapes
        }
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "ECO_ROUTE held $held nets with $held_shapes shapes round the window"
stage_time eco_hold $start

# ----------------------------------------------------------------------------
# Route the plan's nets on Metal2 to Metal4 (Metal1 for pin access)
# ----------------------------------------------------------------------------
set_routing_layers -signal $eco_signal_layers
foreach {layer adjustment} $layer_adjustments {
    if {$layer ne "Metal5"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $build_dir/eco_route_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $eco_top_layer \
    -output_drc $build_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit
stage_time eco_route $start

# ----------------------------------------------------------------------------
# Checks and the wires as text
# ----------------------------------------------------------------------------
set allowed {}
foreach layer [$tech getLayers] {
    lappend allowed [$layer getName]
    if {[$layer getName] eq $eco_top_layer} {
        break
    }
}
set faults 0
set channel [open $build_dir/eco_wires.txt w]
foreach net $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "ECO_ROUTE FAULT [$net getName] has no wire"
        incr faults
        continue
    }
    set length 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        set layers {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        foreach layer $layers {
            if {$layer ni $allowed} {
                puts "ECO_ROUTE FAULT [$net getName] has a shape on $layer"
                incr faults
            }
        }
        lassign $window wx1 wy1 wx2 wy2
        if {[$box xMin] < $wx1 || [$box yMin] < $wy1 || [$box xMax] > $wx2 || [$box yMax] > $wy2} {
            puts "ECO_ROUTE FAULT [$net getName] leaves the window"
            incr faults
        }
    }
    puts [format "ECO_ROUTE net %-32s %8.2f um" [$net getName] [expr {$length / double($dbu)}]]
    puts $channel [list NET [$net getName]]
    foreach line [wire_text $net] {
        puts $channel $line
    }
}
close $channel

# Grown and whole-net obstacles meet other shapes in ways that the real
# layout does not, so only markers on the plan's nets count here. The splice
# stage checks the whole routed layout.
set names [lmap net $changed {$net getName}]
set markers 0
set others 0
if {[file exists $build_dir/eco_route_drc.rpt]} {
    set report [open $build_dir/eco_route_drc.rpt]
    set text [read $report]
    close $report
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set ours 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
            if {[string map {\\ ""} $name] in $names} {
                set ours 1
            }
        }
        if {$ours} {
            incr markers
        } else {
            incr others
        }
    }
}
puts "ECO_ROUTE router_violations $markers on the plan's nets, $others between held shapes only"
if {$faults > 0 || $markers > 0} {
    error "eco_metal_route: $faults faults, $markers router markers"
}
stage_time eco_route_check $start
