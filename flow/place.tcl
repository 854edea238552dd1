# ----------------------------------------------------------------------------
# place.tcl
# Global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Start places by unit
# ----------------------------------------------------------------------------
# Lanes are alike and the placer's own start may swap them, which leaves a lane far from its
# cache. Every cell is therefore started inside its unit's area and placement goes on from there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc unit_of {name} {
    if {[regexp {^(u_lane_\d+|u_[a-z_]+?)(_\d+)?[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

# Unit areas: lanes between their cache and the spine, the others around their macros or pins
set areas [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set unit [unit_of [$inst getName]]
    if {[string match u_lane_* $unit]} {
        set spread [expr {round($macro_channel * $dbu)}]
        if {[$inst getOrient] eq "MX"} {
            dict set areas $unit [list [expr {[$box xMin] - $spread}] [$box yMax] [expr {[$box xMax] + $spread}] $middle]
        } else {
            dict set areas $unit [list [expr {[$box xMin] - $spread}] $middle [expr {[$box xMax] + $spread}] [$box yMin]]
        }
    } elseif {$unit eq "u_stage"} {
        dict set areas u_stage [list [$box xMin] [expr {$middle - [$box dy]}] [$box xMax] [expr {$middle + [$box dy]}]]
        dict set areas u_dct_out [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$middle - [$box dy] / 2}] [$box xMax] [expr {$middle + [$box dy] / 2}]]
    } elseif {$unit eq "u_fifo"} {
        dict set areas u_fifo [list [$box xMin] [expr {[$box yMin] - 2 * [$box dy]}] [$box xMax] [$box yMin]]
        dict set areas u_pack [list [$box xMin] [expr {$middle + 2 * [$box dy]}] [$box xMax] [expr {[$box yMin] - [$box dy]}]]
        dict set areas u_merge [list [$box xMin] [expr {$middle + [$box dy]}] [$box xMax] [expr {$middle + 3 * [$box dy]}]]
    }
}
set spine [expr {round(0.1 * [$core dy])}]
dict set areas u_dist [list [$core xMin] [expr {$middle - $spine}] [expr {[$core xMin] + 2 * $spine}] [expr {$middle + $spine}]]
dict set areas u_csr [list [expr {[$core xMax] - [$core dx] / 3}] [expr {[$core yMax] - 3 * $spine}] [$core xMax] [expr {[$core yMax] - $spine}]]
dict set areas {} [list [expr {[$core xMin] + [$core dx] / 4}] [expr {$middle - $spine}] [expr {[$core xMax] - [$core dx] / 4}] [expr {$middle + $spine}]]

# Cells without a unit in their name take the unit of the nearest named cell by connection.
set labels [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit ne "" && [dict exists $areas $unit]} {
        dict set labels [$inst getName] $unit
        lappend queue $inst
    }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set unit [dict get $labels [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $start_fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {![dict exists $labels [$neighbour getName]] && ![[$neighbour getMaster] isBlock]} {
                dict set labels [$neighbour getName] $unit
                lappend queue $neighbour
            }
        }
    }
}

# Deterministic spread inside each area
set seed 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [expr {[dict exists $labels [$inst getName]] ? [dict get $labels [$inst getName]] : ""}]
    lassign [dict get $areas $unit] x1 y1 x2 y2
    set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
    set x [expr {$x1 + ($x2 - $x1) * ($seed % 10007) / 10007}]
    set y [expr {$y1 + ($y2 - $y1) * (($seed / 10007) % 10007) / 10007}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed

write_db $build_dir/4_place.odb
stage_time place $start
