# ----------------------------------------------------------------------------
# eco_patch.tcl
# Functional patch on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
read_kit_corners
read_db $::env(TXE_ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_patch: no net $name"
    }
    return $net
}

proc note_net {net} {
    dict set ::changed_nets [$net getName] $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_net $old
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
}

# The incremental router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits from the plan
# ----------------------------------------------------------------------------
set changed_nets [dict create]
set new_cells {}
set new_flops {}
set expected_removed {}
set channel [open $::env(TXE_ECO_PLAN)]
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        flop {
            lassign $words - name master q_net
            set twin [$db findMaster [dict get $scan_twins $master]]
            set inst [odb::dbInst_create $block $twin $name]
            set net [odb::dbNet_create $block $q_net]
            [$inst findITerm Q] connect $net
            note_net $net
            lappend new_flops [list $inst [lrange $words 4 end]]
            lappend new_cells $inst
        }
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $words 2]] [lindex $words 1]]
            lappend new_cells $inst
        }
        connect -
        target {
            attach [find_inst [lindex $words 1]] [lindex $words 2] [find_net [lindex $words 3]]
        }
        removed {
            lappend expected_removed [lindex $words 1]
        }
        default {
            error "eco_patch: cannot read plan line '$line'"
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set again 1
while {$again} {
    set again 0
    foreach name $expected_removed {
        if {$name in $removed} {
            continue
        }
        set inst [find_inst $name]
        set outputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
                if {[has_loads [$iterm getNet]]} {
                    set used 1
                }
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                note_net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            dict unset changed_nets [$net getName]
            odb::dbNet_destroy $net
        }
        lappend removed $name
        set again 1
    }
}
if {[llength $removed] != [llength $expected_removed]} {
    error "eco_patch: the plan expected [llength $expected_removed] cells removed, [llength $removed] were left without loads"
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# A new cell goes to the middle of the placed cells that it connects to. Fill
# is taken out only where a new cell lands, so no other cell moves.
proc neighbour_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$cell getLocation] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        lassign [$inst getLocation] x y
        dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}

proc fill_slot {centre width} {
    # Nearest run of touching fill cells in one row that is wide enough
    lassign $centre want_x want_y
    set best {}
    set best_distance 1e18
    dict for {y cells} $::fill_by_row {
        if {abs($y - $want_y) > 60000} {
            continue
        }
        set cells [lsort -integer -index 0 $cells]
        set run {}
        set run_end -1
        foreach cell $cells {
            lassign $cell x0 x1 inst
            if {$x0 != $run_end} {
                set run {}
            }
            lappend run $cell
            set run_end $x1
            set run_start [lindex $run 0 0]
            if {$x1 - $run_start >= $width} {
                # Take as few fill cells as cover the width, from the run's east end
                set taken {}
                foreach item [lreverse $run] {
                    set taken [linsert $taken 0 $item]
                    if {$x1 - [lindex $item 0] >= $width} {
                        break
                    }
                }
                set slot_x [lindex $taken 0 0]
                set distance [expr {abs($slot_x - $want_x) + abs($y - $want_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $slot_x $y $taken]
                }
            }
        }
    }
    return $best
}

set removed_fill {}
set placed 0
for {set round 0} {$round < 4 && $placed < [llength $new_cells]} {incr round} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set centre [neighbour_centre $inst]
        if {$centre eq {}} {
            continue
        }
        set slot [fill_slot $centre [[$inst getMaster] getWidth]]
        if {$slot eq {}} {
            error "eco_patch: no room near $centre for [$inst getName]"
        }
        lassign $slot slot_x slot_y taken
        set orient [[lindex $taken 0 2] getOrient]
        foreach item $taken {
            lappend removed_fill [[lindex $item 2] getName]
            odb::dbInst_destroy [lindex $item 2]
        }
        set remaining {}
        foreach cell [dict get $fill_by_row $slot_y] {
            if {[lsearch -exact -index 2 $taken [lindex $cell 2]] < 0} {
                lappend remaining $cell
            }
        }
        dict set fill_by_row $slot_y $remaining
        $inst setOrient $orient
        $inst setLocation $slot_x $slot_y
        $inst setPlacementStatus PLACED
        incr placed
        puts [format "ECO_PLACE %-50s %-18s %9.2f %9.2f  %d fill cells" [$inst getName] \
            [[$inst getMaster] getName] [expr {$slot_x / double($dbu)}] [expr {$slot_y / double($dbu)}] [llength $taken]]
    }
}
if {$placed < [llength $new_cells]} {
    error "eco_patch: [expr {[llength $new_cells] - $placed}] new cells found no place"
}

# Fill what the new cells left of the gaps
set names_before {}
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
filler_placement $fill_cells
set added_fill {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        lappend added_fill [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# New flops: supplies, clock, scan enable and chain
# ----------------------------------------------------------------------------
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The scan input that follows a flop, past any buffers on the chain
proc scan_successor {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[string match scan_out_buffer_* [$load getName]]} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach pin [$load getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco_patch: [$inst getName] has [llength $found] scan successors"
    }
    return [lindex $found 0]
}

foreach entry $new_flops {
    lassign $entry flop siblings
    set nearest "NULL"
    set best 1e18
    foreach name $siblings {
        set other [find_inst $name]
        set span [distance $flop $other]
        if {$span < $best} {
            set best $span
            set nearest $other
        }
    }
    attach $flop CLK [[$nearest findITerm CLK] getNet]
    attach $flop SCE [[$nearest findITerm SCE] getNet]

    set successor [scan_successor $nearest]
    set chain_net [$successor getNet]
    $successor disconnect
    note_net $chain_net
    attach $flop SCD $chain_net
    $successor connect [[$flop findITerm Q] getNet]
    puts [format "ECO_FLOP %-50s clock %-28s after %s" [$flop getName] \
        [[[$nearest findITerm CLK] getNet] getName] [$nearest getName]]
}
global_connect

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
check_placement -verbose

set channel [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $channel $name
}
close $channel
set channel [open $build_dir/eco_removed.txt w]
foreach name $removed {
    puts $channel "$name logic"
}
foreach name $removed_fill {
    puts $channel "$name fill"
}
close $channel

puts [format "ECO cells_added   %d" [llength $new_cells]]
puts [format "ECO cells_removed %d" [llength $removed]]
puts [format "ECO fill_removed  %d" [llength $removed_fill]]
puts [format "ECO fill_added    %d" [llength $added_fill]]
puts [format "ECO nets_changed  %d" $rerouted]
write_db $build_dir/1_eco_patch.odb
stage_time eco_patch $start
