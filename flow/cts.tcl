# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock branches and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage_corners 6_place_detail

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would balance the SRAMs with the registers, so their clock pins
# are taken off here and given a branch of their own once the tree stands. Where the
# SRAM's wrapper gates its clock, the gate leaves the tree with it and is placed at
# the root of the branch.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set sram_pins  {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    if {[$net getName] ne "clk"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName] is clocked neither by clk nor by a clock gate"
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
            error "cts: gate [$gate getName] of [$inst getName] is not clocked by clk"
        }
        dict set sram_gates [$inst getName] $gate
        $gate_clock disconnect
    }
    lappend sram_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Leaf gates drawn toward their unit
# ----------------------------------------------------------------------------
# The tree behind a unit or lane gate toggles on almost every cycle at full load,
# and most of its power is the wire that reaches the leaf gates spread over the
# unit. Each leaf gate is moved from its registers toward the centre of its
# unit's registers, so that this wire shortens and the longer wire moves behind
# the leaf gate, which is open on few cycles.
proc sink_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            set inner [[$inst findITerm GCLK] getNet]
            if {$inner ne "NULL"} {
                lassign [sink_centre $inner] x y n
                set sum_x [expr {$sum_x + $x * $n}]
                set sum_y [expr {$sum_y + $y * $n}]
                incr count $n
            }
            continue
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return [list 0 0 0]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

if {$leaf_gate_pull > 0} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm GCLK] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set parent ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq ""} {
            continue
        }
        lassign [sink_centre $output] own_x own_y own_count
        lassign [sink_centre [[$parent findITerm GCLK] getNet]] unit_x unit_y unit_count
        if {$own_count == 0 || $unit_count == 0} {
            continue
        }
        $inst setLocation [expr {round($own_x + $leaf_gate_pull * ($unit_x - $own_x))}] \
            [expr {round($own_y + $leaf_gate_pull * ($unit_y - $own_y))}]
        incr moved
    }
    detailed_placement
    puts [format "CTS leaf_gates_moved %d  pull %.2f" $moved $leaf_gate_pull]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set tree_tool_options {}
run_hook tree_options

# Gates whose output reaches registers without another gate in between
proc leaf_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend gates $inst
        }
    }
    return $gates
}

proc tree_command {span nets} {
    set command [list clock_tree_synthesis -buf_list $::tree_buffers -root_buf $::tree_root_buffer \
        -sink_clustering_buffer $::tree_leaf_buffer \
        -sink_clustering_size $::tree_cluster_size -sink_clustering_max_diameter $span \
        -apply_ndr root_only {*}$::tree_tool_options]
    if {[llength $nets] > 0} {
        lappend command -clk_nets $nets
    }
    return $command
}

# Leaf subtrees are built first and padded behind their gates to one depth, so
# that the tree above them, which toggles whenever a unit runs, needs no padding
# of its own to reach them at one time.
proc build_tree {span} {
    if {!$::tree_leaf_first} {
        eval [tree_command $span {}]
        return
    }
    set leaf_nets {}
    set upper_nets {clk axil_clk}
    set leaves [leaf_gates]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"
            && [[$inst findITerm CLK] getNet] ne "NULL"} {
            if {[lsearch -exact $leaves $inst] >= 0} {
                lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
            } else {
                lappend upper_nets [[[$inst findITerm GCLK] getNet] getName]
            }
        }
    }
    eval [tree_command $span $leaf_nets]
    for {set round 1} {$round <= $::leaf_pad_rounds} {incr round} {
        pad_leaf_subtrees $leaves $round
    }
    eval [tree_command $span $upper_nets]
}

# Registers below a net, through buffers
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend pins {*}[register_pins $next]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [string map {\\ {}} "[$inst getName]/CLK"]
        }
    }
    return $pins
}

# Each leaf subtree gets padding buffers right behind its gate until its latest
# register lies within half a buffer's delay of the deepest subtree.
proc pad_leaf_subtrees {gates round} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
        dict set arrivals [string map {\\ {}} [get_full_name $pin]] $time
    }
    set depths [dict create]
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set latest {}
        foreach pin [register_pins $net] {
            if {[dict exists $arrivals $pin]} {
                set time [dict get $arrivals $pin]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
        if {$latest ne ""} {
            dict set depths $gate [expr {$latest - [clock_arrival [get_pins [$gate getName]/GCLK] slow]}]
        }
    }
    set sorted [lsort -real [dict values $depths]]
    set deepest [lindex $sorted end]
    puts [format "CTS leaf_depth round %d  median_ns %.3f  p90_ns %.3f  max_ns %.3f" $round \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted [expr {[llength $sorted] * 9 / 10}]] $deepest]
    dict for {gate depth} $depths {
        if {$depth > $::leaf_pad_target} {
            puts [format "CTS leaf_depth deep %-50s %.3f ns  %d registers" [$gate getName] $depth \
                [llength [register_pins [[$gate findITerm GCLK] getNet]]]]
        }
    }
    set deepest [expr {min($deepest, $::leaf_pad_target)}]
    set added 0
    dict for {gate depth} $depths {
        set count [expr {int(floor(($deepest - $depth) / $::leaf_pad_delay + 0.5))}]
        for {set step 0} {$step < $count} {incr step} {
            set net [[$gate findITerm GCLK] getNet]
            set name leaf_pad_${round}_${added}
            insert_buffer -buffer_cell $::leaf_pad_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net
            incr added
        }
    }
    puts [format "CTS leaf_pad round %d  gates %d  deepest_ns %.3f  buffers_added %d" $round [dict size $depths] $deepest $added]
}

# Latest register clock arrival at the slow corner, on estimated wires
proc latest_arrival {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    estimate_parasitics -placement
    return [tcl::mathfunc::max {*}[dict values [dict get [::clock_arrival::sinks clk] slow]]]
}

# Trial builds pick the cluster span
run_hook tree_spans
build_tree $tree_cluster_span

# Tree cells are buffers or inverters
proc tree_cell {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc tree_output {inst} {
    set output [$inst findITerm X]
    return [expr {$output ne "NULL" ? $output : [$inst findITerm Y]}]
}

# ----------------------------------------------------------------------------
# Buffers at the gates
# ----------------------------------------------------------------------------
# A gate drives its registers or its tree's first buffer itself wherever the load stays
# within the gate's limit, so the builder's root buffer behind such a gate is removed.
# A gate left driving a larger load directly gets a buffer.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc net_load_pf {net} {
    with_output_to_variable text [list report_net -digits 5 [$net getName]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "cts: no capacitance for net [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc distance_um {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set spare_buffers {}
set gate_buffers  0
set resized_roots 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    set padded 0
    while {[llength $loads] == 1 && [string match leaf_pad_* [$first getName]]} {
        set padded 1
        set loads {}
        foreach iterm [[[$first findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set first [[lindex $loads 0] getInst]
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
        set load [expr {[net_load_pf [[$first findITerm X] getNet]] + $wire_load_pf_per_um * [distance_um $inst $first]}]
        if {!$padded && $load <= $gate_load_limit} {
            lappend spare_buffers [$first getName]
        } elseif {![string match leaf_pad_* [$first getName]]} {
            # The builder's root buffer behind a gate is sized by its load.
            foreach {limit master} $root_buffer_sizes {
                if {$load <= $limit} {
                    if {[[$first getMaster] getName] ne $master} {
                        replace_cell [$first getName] $master
                        incr resized_roots
                    }
                    break
                }
            }
        }
        continue
    }
    set direct 0
    foreach iterm $loads {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct && [net_load_pf $net] > $gate_load_limit} {
        insert_buffer -buffer_cell $gate_buffer -net [$net getName] \
            -buffer_name gate_buffer_$gate_buffers -net_name gate_clock_$gate_buffers
        incr gate_buffers
    }
}

# An empty list would strip every buffer in the design, the tree included.
if {[llength $spare_buffers] > 0} {
    remove_buffers {*}$spare_buffers
}
puts [format "CTS gate_root_buffers_removed %d  resized %d  gate_buffers_added %d" [llength $spare_buffers] $resized_roots $gate_buffers]

# ----------------------------------------------------------------------------
# Buffers sized by load
# ----------------------------------------------------------------------------
# Every tree buffer below the root takes the smallest size that drives its load,
# and the tree is evened out again afterwards.
if {$tree_size_by_load} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    estimate_parasitics -placement
    # Buffers above every gate carry the trunk, whose delay sets the insertion, so they keep their size.
    set above_gates [dict create]
    foreach port {clk axil_clk} {
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [tree_cell [[$inst getMaster] getName]]} {
                    dict set above_gates [$inst getName] 1
                    set next [[tree_output $inst] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                }
            }
        }
    }
    set downsized 0
    set built_size [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![tree_cell $master] || [$inst isDoNotTouch]
            || ($tree_keep_trunk && [dict exists $above_gates [$inst getName]])} {
            continue
        }
        set output [[tree_output $inst] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getName] eq "clk" || [$input getName] eq "axil_clk"} {
            continue
        }
        set load [net_load_pf $output]
        set family [expr {[string match sg13g2_inv_* $master] ? "inverter" : "buffer"}]
        set order [dict get $tree_size_order $family]
        foreach {limit size} [dict get $tree_sizes $family] {
            if {$load <= $limit} {
                if {$size ne $master && [lsearch -exact $order $size] < [lsearch -exact $order $master]} {
                    dict set built_size [$inst getName] $master
                    replace_cell [$inst getName] $size
                    incr downsized
                }
                break
            }
        }
    }
    puts [format "CTS buffers_downsized %d" $downsized]
    run_hook tree_even

    # Registers that the smaller buffers left latest get their clock path's
    # buffers back at the builder's sizes, which takes the insertion down.
    set ::clock_tree_built 1
    read_sdc $sdc_file
    estimate_parasitics -placement
    set arrivals [dict get [::clock_arrival::sinks clk] slow]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set restored 0
    set unmatched 0
    dict for {pin time} $arrivals {
        if {$time <= $mean + $late_register_margin} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set register [$block findInst $name]
        if {$register eq "NULL"} {
            set register [$block findInst [string map {\\ {}} $name]]
        }
        if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
            incr unmatched
            continue
        }
        set net [[$register findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![tree_cell [[$driver getMaster] getName]]} {
                if {$driver ne "" && [string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
                    set net [[$driver findITerm CLK] getNet]
                    continue
                }
                break
            }
            if {[dict exists $built_size [$driver getName]]} {
                replace_cell [$driver getName] [dict get $built_size [$driver getName]]
                dict unset built_size [$driver getName]
                incr restored
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    puts [format "CTS late_register_buffers_restored %d  mean_ns %.3f  unmatched %d" $restored $mean $unmatched]
}

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ungated trunk
# ----------------------------------------------------------------------------
# Nets reached from the clock port through buffers alone, with the arrival at
# their driver and its place
proc trunk_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        lassign [lindex $queue $head] net level
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![tree_cell [[$inst getMaster] getName]]} {
                continue
            }
            set output [tree_output $inst]
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/X]
            lassign [$inst getLocation] x y
            lappend found [list $next [expr {$level + 1}] [clock_arrival $pin slow] $x $y]
            lappend queue [list $next [expr {$level + 1}]]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------
# The SRAMs get a branch of their own from the clock port: a root buffer beside the tree's
# root for each half of the die, then a chain of repeaters that runs north or south first
# and then east or west to each SRAM. Repeaters keep its delay in cells, so that the advance
# over the registers scales with theirs from corner to corner.
# The tree's root buffer goes to the first row above the clock pin, in the pin's strap
# gap, so that the trunk leaves it north on TopMetal1 between the straps.
set root_net [[$block findBTerm clk] getNet]
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set tree_root ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_root [$iterm getInst]
    }
}
if {$tree_root eq ""} {
    error "cts: the clock pin drives no tree"
}
set site_step [expr {round($site_width * $dbu)}]
set root_x [expr {$site_step * round(($pin_x - [[$tree_root getMaster] getWidth] / 2.0) / $site_step)}]
set root_y [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $root_y} {
        $tree_root setOrient [$row getOrient]
    }
}
$tree_root setLocation $root_x $root_y
$tree_root setPlacementStatus FIRM
puts [format "CTS tree_root %s at %.2f %.2f um" [$tree_root getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc new_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # Nets take their own names, since a netlist reader refuses a cell and a net of one name.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    return $net
}

set sram_roots [dict create]
foreach half {north south} {
    dict set sram_roots $half [new_buffer sram_clock_root_$half $tree_root_buffer $root_x $root_y $root_net]
}

# Each branch starts in a strap gap of its own beside the root, so that the
# branches do not crowd the root's gap and leave their layers there.
set index 0
set sram_gate_nets {}
set gap_step [expr {round($strap_pitch / 2.0 * $dbu)}]
set by_x {}
foreach iterm $sram_pins {
    lappend by_x [list $iterm [lindex [$iterm getAvgXY] 1]]
}
set sram_pins {}
foreach entry [lsort -integer -index 1 $by_x] {
    lappend sram_pins [lindex $entry 0]
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set half [expr {$pin_y > $middle_y ? "north" : "south"}]
    set net [dict get $sram_roots $half]
    set start_x [expr {$root_x + round(($index - ([llength $sram_pins] - 1) / 2.0) * $gap_step)}]
    set start_y $root_y
    set sram_name [[$iterm getInst] getName]
    if {[dict exists $sram_gates $sram_name]} {
        set gate [dict get $sram_gates $sram_name]
        [$gate findITerm CLK] connect $net
        $gate setLocation $start_x $start_y
        $gate setPlacementStatus PLACED
        set net [[$gate findITerm GCLK] getNet]
        $net setSigType CLOCK
        lappend sram_gate_nets [$net getName]

        # The gate drives one repeater beside it, since it is too weak for the branch's wire.
        set net [new_buffer sram_clock_${index}_0 $sram_buffer $start_x $start_y $net]
    }
    set rise [expr {abs($pin_y - $start_y)}]
    set run  [expr {abs($pin_x - $start_x)}]
    set length [expr {($rise + $run) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $sram_repeater_step)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {($rise + $run) * $step / double($count)}]
        if {$along <= $rise} {
            set x $start_x
            set y [expr {$start_y + ($pin_y > $start_y ? $along : -$along)}]
        } else {
            set x [expr {$start_x + ($pin_x > $start_x ? $along - $rise : $rise - $along)}]
            set y $pin_y
        }
        set net [new_buffer sram_clock_${index}_$step $sram_buffer $x $y $net]
    }
    $iterm connect $net
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Trunk rule and layers
# ----------------------------------------------------------------------------
# The first levels below the port run at double width and spacing, on the layers
# of the trunk (TopMetal1 north to south, Metal5 east to west).
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk [trunk_nets clk]
set trunk_net_names {}
foreach entry $trunk {
    lassign $entry net level
    if {$level <= $trunk_levels || [string match sram_clock_* [$net getName]]} {
        lappend trunk_net_names [$net getName]
    }
}
lappend trunk_net_names clk
# The search above stops at the SRAM gates, so their branches are added by name.
foreach net [$block getNets] {
    if {[string match sram_clock_* [$net getName]] && [lsearch -exact $trunk_net_names [$net getName]] < 0} {
        lappend trunk_net_names [$net getName]
    }
}
lappend trunk_net_names {*}$sram_gate_nets
foreach name $trunk_net_names {
    assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Register latency, with the SRAM clock pins left out
set sinks [::clock_arrival::sinks clk]
foreach corner {slow fast} {
    set times {}
    dict for {pin time} [dict get $sinks $corner] {
        if {![string match */A_CLK [get_full_name $pin]]} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "CTS %-4s latency_ns  min %6.3f  mean %6.3f  max %6.3f" $corner \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    foreach iterm $sram_pins {
        set name "[[$iterm getInst] getName]/A_CLK"
        puts [format "CTS %-4s sram_advance_ns %6.3f  %s" $corner \
            [expr {$mean - [clock_arrival [get_pins $name] $corner]}] $name]
    }
    puts [format "CTS %-4s setup_wns_ns %8.3f  tns_ns %9.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
    puts [format "CTS %-4s hold_wns_ns  %8.3f  tns_ns %9.3f" $corner \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay min -to [get_pins */SCD] -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
puts [format "CTS gate_buffers %d  trunk_nets %d" $gate_buffers [llength $trunk_net_names]]

write_db $build_dir/7_cts.odb
stage_time cts $start
