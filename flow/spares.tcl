# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Each entry of spare_cells gives a name, a master, a count and the level of its
# inputs. The flop and the tie cells follow, with the flop's pin levels.
set members {}
foreach {role master count level} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${role}_$index $master $level]
    }
}
set tied_pins [dict create low {} high {}]
foreach member $members {
    lassign $member name master level
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            dict lappend tied_pins $level [list $name [$mterm getName]]
        }
    }
}
foreach {pin level} $spare_flop_pins {
    dict lappend tied_pins $level [list flop $pin]
}

# Tie cells drive at most the fanout limit each, so a group takes as many as its pins need.
set tie_members {}
foreach level {low high} {
    set master [expr {$level eq "low" ? $spare_tie_low : $spare_tie_high}]
    set count [expr {([llength [dict get $tied_pins $level]] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $count} {incr index} {
        lappend tie_members [list tie_${level}_$index $master $level]
    }
}

# Two rows: the flop and the tie cells below, the gates above
set group_rows [list [concat [list [list flop $spare_flop none]] $tie_members] $members]
set row_step  [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set group_width 0
foreach row $group_rows {
    set width 0
    foreach member $row {
        incr width [[$db findMaster [lindex $member 1]] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_step}]

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------
# Row segments by height, and the boxes that a group must keep out of: capture
# regions, fixed cells and the clock pin's root area, where the tree's root and the
# SRAM branch roots are placed.
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign $spare_root_keepout keepout_half keepout_height
lappend blocked [list [expr {$pin_x - round($keepout_half * $dbu)}] [$core yMin] \
    [expr {$pin_x + round($keepout_half * $dbu)}] [expr {[$core yMin] + round($keepout_height * $dbu)}]]

# Free x intervals for a group whose lowest row starts at y
proc free_intervals {y} {
    set intervals {{-1e18 1e18}}
    for {set row 0} {$row < [llength $::group_rows]} {incr row} {
        set row_y [expr {$y + $row * $::row_step}]
        if {![dict exists $::segments $row_y]} {
            return {}
        }
        set next {}
        foreach interval $intervals {
            foreach segment [dict get $::segments $row_y] {
                set low  [expr {max([lindex $interval 0], [lindex $segment 0])}]
                set high [expr {min([lindex $interval 1], [lindex $segment 1])}]
                if {$high - $low >= $::group_width} {
                    lappend next [list $low $high]
                }
            }
        }
        set intervals $next
    }
    set top [expr {$y + $::group_height}]
    foreach box $::blocked {
        lassign $box x1 y1 x2 y2
        if {$y2 <= $y || $y1 >= $top} {
            continue
        }
        set next {}
        foreach interval $intervals {
            lassign $interval low high
            if {$x2 <= $low || $x1 >= $high} {
                lappend next $interval
                continue
            }
            if {$x1 - $low >= $::group_width} {
                lappend next [list $low $x1]
            }
            if {$high - $x2 >= $::group_width} {
                lappend next [list $x2 $high]
            }
        }
        set intervals $next
    }
    return $intervals
}

# Nearest legal corner for a group centred at x y, on the site and row grid
proc nearest_spot {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set origin [$core yMin]
    set rows [expr {([$core yMax] - $origin) / $::row_step - [llength $::group_rows] + 1}]
    set best ""
    set best_distance 1e18
    set wanted_y [expr {$y - $::group_height / 2.0}]
    set wanted_x [expr {$x - $::group_width / 2.0}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$origin + $row * $::row_step}]
        lappend order [list [expr {abs($row_y - $wanted_y)}] $row_y]
    }
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry dy row_y
        if {$dy >= $best_distance} {
            break
        }
        foreach interval [free_intervals $row_y] {
            lassign $interval low high
            set spot [expr {min(max($wanted_x, $low), $high - $::group_width)}]
            set spot [expr {$::site_step * ceil(($spot - [$core xMin]) / double($::site_step)) + [$core xMin]}]
            if {$spot + $::group_width > $high} {
                continue
            }
            set distance [expr {hypot($spot - $wanted_x, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list [expr {int($spot)}] $row_y]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for a group near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Gated registers of the core clock
# ----------------------------------------------------------------------------
# A spare flop is clocked by the gate of the nearest register that sits behind a leaf
# clock gate of clk, so that it is gated like its neighbours and joins their leaf of the
# tree. Unit and lane gates, which drive other gates and are open on most cycles at
# full load, are not used.
# Gates that clock an SRAM are left out, since the clock tree stage moves them. So are
# gates whose registers fill their last leaf cluster, because one more register there
# takes another leaf buffer and can add a level (0.1 ns more insertion in a trial).
proc on_core_clock {gate} {
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [[$gate findITerm CLK] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {$net eq $clock_net} {
            return 1
        }
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match $::spare_gate_pattern [[$gate getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

set gated [dict create]
set room  [dict create]
foreach gate [$block getInsts] {
    if {![string match $spare_gate_pattern [[$gate getMaster] getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || ![on_core_clock $gate]} {
        continue
    }
    set flops {}
    set usable 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [string match $::spare_gate_pattern [[$load getMaster] getName]]} {
            set usable 0
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            lappend flops $load
        }
    }
    set free [expr {($tree_cluster_size - [llength $flops] % $tree_cluster_size) % $tree_cluster_size}]
    if {$usable && $free > 0} {
        dict set room $net $free
        foreach flop $flops {
            dict set gated [$flop getName] [list {*}[$flop getLocation] $net]
        }
    }
}
if {[dict size $gated] == 0} {
    error "spares: no register behind a clock gate of clk"
}

# Registers in buckets of the grid pitch, searched outwards from a group
set bucket [expr {round($spare_reach * $dbu)}]
set buckets [dict create]
dict for {name entry} $gated {
    lassign $entry x y net
    dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $entry
}
proc nearest_gated {x y} {
    set column [expr {$x / $::bucket}]
    set row    [expr {$y / $::bucket}]
    set best ""
    set best_distance 1e18
    for {set ring 0} {$ring < 64} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $::buckets [list $i $j]]} {
                    continue
                }
                foreach entry [dict get $::buckets [list $i $j]] {
                    lassign $entry fx fy net
                    if {[dict get $::room $net] == 0} {
                        continue
                    }
                    set distance [expr {hypot($fx - $x, $fy - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $net
                    }
                }
            }
        }
        # A bucket beyond this ring lies at least ring buckets away.
        if {$best ne "" && $best_distance <= $ring * $::bucket} {
            break
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The largest square pitch that keeps the centre of each grid cell within the reach,
# less the margin that groups moved off macros and capture rows take.
set pitch   [expr {($spare_reach - $spare_margin) * sqrt(2.0) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set rows    [expr {int(ceil([$core dy] / $pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
puts [format "SPARES grid %d x %d  pitch %.1f x %.1f um  groups %d" $columns $rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$columns * $rows}]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "spares: net $name exists"
    }
    return $net
}

set group_index 0
set moved 0
set centres {}
set clock_nets [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [format "spare_%03d" $group_index]
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        lassign [nearest_spot $x $y] spot_x spot_y
        set centre_x [expr {$spot_x + $group_width / 2.0}]
        set centre_y [expr {$spot_y + $group_height / 2.0}]
        set shift [expr {hypot($centre_x - $x, $centre_y - $y) / $dbu}]
        if {$shift > $row_height + $site_width} {
            incr moved
            puts [format "SPARES %s moved %.1f um to %.1f %.1f" $group $shift [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        }
        lappend centres [list $centre_x $centre_y]
        lappend blocked [list $spot_x $spot_y [expr {$spot_x + $group_width}] [expr {$spot_y + $group_height}]]

        # Cells side by side, each row in the orientation of its row
        set insts [dict create]
        for {set line 0} {$line < [llength $group_rows]} {incr line} {
            set cell_y [expr {$spot_y + $line * $row_step}]
            set orient R0
            foreach site_row [$block getRows] {
                if {[[$site_row getBBox] yMin] == $cell_y} {
                    set orient [$site_row getOrient]
                    break
                }
            }
            set cell_x $spot_x
            foreach member [lindex $group_rows $line] {
                lassign $member name master
                set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$name]
                $inst setOrient $orient
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus FIRM
                dict set insts $name $inst
                incr cell_x [[$inst getMaster] getWidth]
            }
        }

        # Tied inputs, shared out over the tie cells of each level
        set tie_nets {}
        foreach level {low high} {
            set count 0
            foreach pin [dict get $tied_pins $level] {
                set tie_index [expr {$count / $spare_tie_fanout}]
                set tie [dict get $insts tie_${level}_$tie_index]
                foreach mterm [[$tie getMaster] getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        set output $mterm
                    }
                }
                set net [$block findNet ${group}_${level}_${tie_index}_net]
                if {$net eq "NULL"} {
                    set net [new_net ${group}_${level}_${tie_index}_net]
                    [$tie findITerm [$output getName]] connect $net
                    lappend tie_nets [$net getName]
                }
                lassign $pin name pin_name
                [[dict get $insts $name] findITerm $pin_name] connect $net
                incr count
            }
        }

        # Flop clock from the nearest gated register's gate
        set flop [dict get $insts flop]
        set clock_net [nearest_gated [expr {int($centre_x)}] [expr {int($centre_y)}]]
        if {$clock_net eq ""} {
            error "spares: no clock gate with room near $group"
        }
        [$flop findITerm CLK] connect $clock_net
        dict incr clock_nets [$clock_net getName]
        dict incr room $clock_net -1

        # Gates and tie cells keep their places and wiring, the flop stays free for the tree.
        dict for {name inst} $insts {
            if {$name ne "flop"} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        foreach net $tie_nets {
            set_dont_touch [get_nets $net]
        }
        incr group_index
    }
}
global_connect

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Worst distance from the rows to the nearest group centre, sampled along each row. Centres
# are kept in buckets of the reach, so a point looks only at its own and the next buckets
# unless none of those lies within the reach.
set reach [expr {$spare_reach * $dbu}]
set centre_buckets [dict create]
foreach centre $centres {
    lassign $centre x y
    dict lappend centre_buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $centre
}
proc nearest_centre {x y candidates} {
    set nearest 1e18
    foreach centre $candidates {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}
set sample [expr {round($spare_sample * $dbu)}]
set worst 0.0
set worst_at {}
dict for {row_y pieces} $segments {
    set y [expr {$row_y + $row_step / 2.0}]
    set bucket_y [expr {int($y / $reach)}]
    foreach piece $pieces {
        lassign $piece low high
        for {set x $low} {$x <= $high} {incr x $sample} {
            set bucket_x [expr {int($x / $reach)}]
            set candidates {}
            foreach i [list [expr {$bucket_x - 1}] $bucket_x [expr {$bucket_x + 1}]] {
                foreach j [list [expr {$bucket_y - 1}] $bucket_y [expr {$bucket_y + 1}]] {
                    if {[dict exists $centre_buckets [list $i $j]]} {
                        lappend candidates {*}[dict get $centre_buckets [list $i $j]]
                    }
                }
            }
            set nearest [nearest_centre $x $y $candidates]
            if {$nearest > $reach} {
                set nearest [nearest_centre $x $y $centres]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
}
set cells_per_group [expr {[llength $members] + [llength $tie_members] + 1}]
puts [format "SPARES groups %d  cells %d  moved %d  clock_nets %d" $group_index \
    [expr {$group_index * $cells_per_group}] $moved [dict size $clock_nets]]
puts [format "SPARES worst_distance_um %.1f at %.1f %.1f  limit %.1f" [expr {$worst / $dbu}] {*}$worst_at $spare_reach]
if {$worst / $dbu > $spare_reach} {
    error "spares: a point of the rows lies [format %.1f [expr {$worst / $dbu}]] um from the nearest group"
}
