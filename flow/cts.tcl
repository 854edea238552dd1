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
# Tree
# ----------------------------------------------------------------------------
set tree_tool_options {}
run_hook tree_options

proc build_tree {span} {
    clock_tree_synthesis -buf_list $::tree_buffers -root_buf $::tree_root_buffer \
        -sink_clustering_buffer $::tree_leaf_buffer \
        -sink_clustering_size $::tree_cluster_size -sink_clustering_max_diameter $span \
        -apply_ndr root_only {*}$::tree_tool_options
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
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
        set load [expr {[net_load_pf [[$first findITerm X] getNet]] + $wire_load_pf_per_um * [distance_um $inst $first]}]
        if {$load <= $gate_load_limit} {
            lappend spare_buffers [$first getName]
        } else {
            # The builder's root buffer behind a gate is sized by its load.
            foreach {limit master} $tree_buffer_sizes {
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
# Every tree buffer below the root takes the smallest size that drives its load.
# Loads are estimated before routing, so they are scaled up to what routing
# gives. The tree is evened out after the buffers shrink, which moves loads
# between them, so buffers left over their size's load grow again afterwards.
proc size_tree_buffers {direction} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    estimate_parasitics -placement
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[tree_output $inst] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getName] in {clk axil_clk}} {
            continue
        }
        set load [expr {$::tree_load_factor * [net_load_pf $output]}]
        foreach {limit size} $::tree_buffer_sizes {
            if {$load <= $limit} {
                set step [expr {[lsearch -exact $::tree_buffer_order $size] - [lsearch -exact $::tree_buffer_order $master]}]
                if {($direction eq "down" && $step < 0) || ($direction eq "up" && $step > 0)} {
                    if {![dict exists $::built_size [$inst getName]]} {
                        dict set ::built_size [$inst getName] $master
                    }
                    replace_cell [$inst getName] $size
                    incr changed
                }
                break
            }
        }
    }
    return $changed
}

set built_size [dict create]
set downsized [size_tree_buffers down]
run_hook tree_even
set upsized [size_tree_buffers up]
puts [format "CTS buffers_downsized %d  upsized_after_evening %d" $downsized $upsized]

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
            set built [dict get $built_size [$driver getName]]
            set current [[$driver getMaster] getName]
            if {[lsearch -exact $tree_buffer_order $built] > [lsearch -exact $tree_buffer_order $current]} {
                replace_cell [$driver getName] $built
                incr restored
            }
            dict unset built_size [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts [format "CTS late_register_buffers_restored %d  mean_ns %.3f  unmatched %d" $restored $mean $unmatched]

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

# The root's loads move into the pin's strap gap at their own heights, so that
# the trunk leaves the root north on TopMetal1 in that gap, and each load's own
# wire runs east or west from there on Metal5. A load that drives gates or
# registers itself stays beside them, since a long wire to a gate input breaks
# the antenna rule and the router then takes it off the trunk layers.
proc drives_buffers_only {inst} {
    # A clock gate among the root's loads has no X pin and stays where it is.
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set spine [[$tree_root findITerm X] getNet]
set spine_loads 0
foreach iterm [$spine getITerms] {
    if {![$iterm isInputSignal] || ![drives_buffers_only [$iterm getInst]]} {
        continue
    }
    set load [$iterm getInst]
    lassign [$load getLocation] - load_y
    $load setLocation $root_x $load_y
    $load setPlacementStatus FIRM
    incr spine_loads
}
puts [format "CTS trunk_spine %d loads at x %.2f um" $spine_loads [expr {$root_x / double($dbu)}]]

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

# A root none of whose loads drives buffers alone would run from the pin
# straight to gates and leaf buffers across the core, off the pin's gap. It
# gets one buffer in the gap at its loads' mean height, and the loads move
# behind it, so that the trunk still leaves the root north in the gap.
if {$spine_loads == 0} {
    set loads {}
    set load_y 0
    foreach iterm [$spine getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            incr load_y [lindex [[$iterm getInst] getLocation] 1]
        }
    }
    # The buffer takes the row nearest that height that runs under the gap,
    # and the legalizer gives it a free site there.
    set mean_y [expr {$load_y / double([llength $loads])}]
    set width [[$db findMaster $tree_root_buffer] getWidth]
    set spine_row ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $root_x || [$box xMax] < $root_x + $width} {
            continue
        }
        if {$spine_row eq "" || abs([$box yMin] - $mean_y) < abs([[$spine_row getBBox] yMin] - $mean_y)} {
            set spine_row $row
        }
    }
    set spine_y [[$spine_row getBBox] yMin]
    set spine_net [new_buffer clkbuf_spine_clk $tree_root_buffer $root_x $spine_y $spine]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $spine_net
    }
    set spine_buffer [$block findInst clkbuf_spine_clk]
    $spine_buffer setOrient [$spine_row getOrient]
    $spine_buffer setLocation $root_x $spine_y
    puts [format "CTS trunk_spine buffer at %.2f %.2f um for %d loads" [expr {$root_x / double($dbu)}] \
        [expr {$spine_y / double($dbu)}] [llength $loads]]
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

# A trunk net that ends on a gate's input breaks the antenna rule on its long top
# layers, and the router would mend that by taking the net off them. Each such
# input gets diodes beside it instead.
set trunk_diodes 0
foreach name $trunk_net_names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[$inst getMaster] getName]]
            || [[$inst getMaster] isBlock]} {
            continue
        }
        for {set copy 0} {$copy < $trunk_diodes_per_pin} {incr copy} {
            set diode [odb::dbInst_create $block [$db findMaster $antenna_cell] trunk_diode_$trunk_diodes]
            [$diode findITerm A] connect $net
            lassign [$inst getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr trunk_diodes
        }
    }
}
global_connect
puts [format "CTS trunk_diodes %d" $trunk_diodes]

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
