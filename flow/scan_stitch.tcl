# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage 4_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [domain_flops clk]
set axil_flops [domain_flops axil_clk]
set all_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend all_flops $inst
    }
}
foreach inst $axil_flops {
    if {$inst in $core_flops} {
        error "scan_stitch: [$inst getName] is clocked by both clk and axil_clk"
    }
}
if {[llength $core_flops] + [llength $axil_flops] != [llength $all_flops]} {
    error "scan_stitch: [llength $all_flops] scan flops, but [llength $core_flops] on clk and [llength $axil_flops] on axil_clk"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each chain takes one vertical strip of equal count, running up its west half and down its
# east half, so that both ends lie near the south scan pins.
proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc first_stage {inst} {
    return [regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [$inst getName]]
}

proc order_chains {flops count} {
    set sorted [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
    set total  [llength $sorted]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set strip [lrange $sorted $first $last]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -command {apply {{a b} {expr {[flop_y $b] - [flop_y $a]}}}} [lrange $strip $half end]]
        set chain [concat $up $down]

        # A chain must not end on a synchronizer's first stage.
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [first_stage [lindex $chain end]]} {
            set chain [linsert [lrange $chain 0 end-1] $end-1 [lindex $chain end]]
            incr end -1
        }
        if {[first_stage [lindex $chain end]]} {
            error "scan_stitch: chain $index can only end on a synchronizer's first stage"
        }
        lappend chains $chain
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driven_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, so its constant driver is removed first.
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan_stitch: [$net getName] has a load inside the block"
        }
        set driver [$iterm getInst]
        $iterm disconnect
        while {$driver ne "NULL"} {
            set feed "NULL"
            set used 0
            foreach pin [$driver getITerms] {
                if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$pin isOutputSignal] && [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] > 1} {
                    set used 1
                }
                if {[$pin isInputSignal]} {
                    set feed [$pin getNet]
                }
            }
            if {$used} {
                break
            }
            odb::dbInst_destroy $driver
            set driver "NULL"
            if {$feed ne "NULL" && [llength [$feed getBTerms]] == 0} {
                set loads 0
                set next "NULL"
                foreach pin [$feed getITerms] {
                    if {[$pin isInputSignal]} {
                        incr loads
                    } else {
                        set next [$pin getInst]
                    }
                }
                if {$loads == 0} {
                    set driver $next
                    odb::dbNet_destroy $feed
                }
            }
        }
    }
}

set buffer_master [$db findMaster sg13g2_buf_2]
proc stitch {chain index} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [driven_net $inst Q]
    }
    set out_net [port_net "scan_out\[$index\]"]
    free_output $out_net
    set buffer [odb::dbInst_create $block $::buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set last [lindex $chain end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

set core_chains [order_chains $core_flops $scan_chains_core]
set axil_chains [order_chains $axil_flops $scan_chains_axil]
set index 0
foreach chain [concat $core_chains $axil_chains] {
    stitch $chain $index
    set clock [expr {$index < $scan_chains_core ? "clk" : "axil_clk"}]
    puts [format "SCAN_CHAIN %2d %-8s %6d flops  first %s  last %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

write_db $build_dir/5_scan_stitch.odb
stage_time scan_stitch $start
