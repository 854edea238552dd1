# ----------------------------------------------------------------------------
# eco_spare.tcl
# Metal-only change on the routed database: spare cells rewired by the plan
# ----------------------------------------------------------------------------
# Reads the routed database and the plan, moves the plan's pins onto their new
# nets and writes the database with the old wires of the touched nets still in
# place (the routing stages replace them) and the list of those nets. No cell
# is created, removed, resized or moved: the stage fails if one is.

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
read_kit_corners
read_db $::env(TXE_ECO_START)
read_constraints

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_spare: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_spare: no net $name"
    }
    return $net
}

# Every cell's master, place and orientation before the change
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set before [cell_state]

# The driver of a net, for the report of freed tie inputs
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set changed_nets [dict create]
set touched_cells [dict create]
set channel [open $::env(TXE_ECO_PLAN)]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "eco_spare: net $name exists"
            }
            set net [odb::dbNet_create $block $name]
            dict set changed_nets $name new
            puts "ECO new net $name"
        }
        connect {
            lassign $words - inst_name pin net_name
            set inst [find_inst $inst_name]
            set net [find_net $net_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_spare: $inst_name has no pin $pin"
            }
            # A spare's tie net and the spare itself were kept from the flow's
            # repairs; the change itself may touch them.
            foreach item [list $inst $net] {
                if {[$item isDoNotTouch]} {
                    dict set touched_cells [$item getName] $item
                    $item setDoNotTouch 0
                }
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old isDoNotTouch]} {
                    dict set touched_cells [$old getName] $old
                    $old setDoNotTouch 0
                }
                set driver [driver_of $old]
                set from [expr {$driver eq "NULL" ? "no driver" : [[$driver getMaster] getName]}]
                if {[string match "*tie*" $from]} {
                    puts "ECO freed $inst_name/$pin from tie net [$old getName] ([$driver getName], $from)"
                } else {
                    puts "ECO moved $inst_name/$pin from [$old getName] ($from)"
                }
                if {![dict exists $changed_nets [$old getName]]} {
                    dict set changed_nets [$old getName] old
                }
                $iterm disconnect
            }
            $iterm connect $net
            if {![dict exists $changed_nets $net_name]} {
                dict set changed_nets [$net getName] old
            }
            puts "ECO connect $inst_name/$pin to [$net getName]"
        }
        default {
            error "eco_spare: cannot read plan line '$line'"
        }
    }
}
close $channel
dict for {name item} $touched_cells {
    $item setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# No cell added, removed, resized or moved
# ----------------------------------------------------------------------------
set after [cell_state]
set faults 0
if {[dict size $after] != [dict size $before]} {
    puts "ECO FAULT cell count [dict size $before] -> [dict size $after]"
    incr faults
}
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        puts "ECO FAULT cell $name changed"
        incr faults
    }
}

# Each touched net: its pins, and a fanout within the constraints' limit
set fanout_limit 8
set listing {}
dict for {name kind} $changed_nets {
    set net [$block findNet $name]
    set pins {}
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    puts [format "ECO net %-32s %-3s %2d loads: %s" $name $kind $loads [join [lsort $pins] " "]]
    if {$drivers != 1 || $loads < 1 || $loads > $fanout_limit} {
        puts "ECO FAULT net $name has $drivers drivers and $loads loads"
        incr faults
    }
    lappend listing $name
}
if {$faults > 0} {
    error "eco_spare: $faults faults"
}

set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lsort $listing] "\n"]
close $channel
puts "ECO nets [llength $listing]"
write_db $build_dir/1_eco_spare.odb
stage_time eco_spare $start
