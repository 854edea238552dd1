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
# are taken off here and given a branch of their own once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is not clocked by clk"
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

# A gate that the tree left driving registers directly gets a buffer of its own.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell $gate_buffer -net [$net getName] \
            -buffer_name gate_buffer_$gate_buffers -net_name gate_clock_$gate_buffers
        incr gate_buffers
    }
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
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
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
set root_net [[$block findBTerm clk] getNet]
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] root_x root_y
    }
}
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

set index 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set half [expr {$pin_y > $middle_y ? "north" : "south"}]
    set net [dict get $sram_roots $half]
    set rise [expr {abs($pin_y - $root_y)}]
    set run  [expr {abs($pin_x - $root_x)}]
    set length [expr {($rise + $run) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $sram_repeater_step)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {($rise + $run) * $step / double($count)}]
        if {$along <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($pin_y > $root_y ? $along : -$along)}]
        } else {
            set x [expr {$root_x + ($pin_x > $root_x ? $along - $rise : $rise - $along)}]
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
