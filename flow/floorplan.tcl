# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, macros and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

read_kit
read_verilog $netlist_file
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------
# The utilization follows from the outline and is only reported. Flops are
# counted at their scan twin's size, because the scan swap follows.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  $die_width
set die_ury  $die_height
if {abs($die_urx - $core_urx - $core_llx) > 0.001 || abs($die_ury - $core_ury - $core_lly) > 0.001} {
    error "floorplan: core $core_llx $core_lly $core_urx $core_ury is not centred in die $die_urx x $die_ury"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value origin pitch} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc place_at {inst x y orient} {
    set x [snap $x $::core_llx $::site_width]
    set y [snap $y $::core_lly $::row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

set caches  [dict create]
set staging [dict create]
set fifo    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_lane_(\d+)[./].*u_cache[./]u_ram[./]} $name -> lane]} {
        dict set caches $lane $inst
    } elseif {[regexp {^u_stage[./]u_ram_(\d)[./]} $name -> index]} {
        dict set staging $index $inst
    } elseif {[regexp {^u_fifo[./]u_ram[./]} $name]} {
        set fifo $inst
    } else {
        error "floorplan: macro $name matches no unit"
    }
}
if {[dict size $caches] != $lane_count || [dict size $staging] != 2 || $fifo eq ""} {
    error "floorplan: expected $lane_count caches, 2 staging and 1 FIFO macro"
}

# Pins per edge
set north_ports [concat [get_ports m_dma_*] [get_ports s_axil_*] [get_ports {axil_clk axil_rst_n}]]
set south_ports [concat [get_ports {clk rst_n scan_en test_mode}] [get_ports scan_in*] [get_ports scan_out*]]
set west_ports  [get_ports s_pix_*]
set east_ports  [get_ports dct_*]

# FIFO in the north-east corner, with the north pins in the gap to its west
lassign [macro_size $fifo] fifo_width fifo_height
set fifo_x [expr {$core_urx - $fifo_width}]
set fifo_y [expr {$core_ury - $fifo_height}]
place_at $fifo $fifo_x $fifo_y R0
set north_gap [expr {max($macro_channel, [llength $north_ports] * $pin_pitch + 2 * $macro_halo)}]
set lanes_urx [expr {$fifo_x - $north_gap}]

# Caches over and under their lanes, the west pair flush with the core edge. The north row
# stops at the pin gap west of the FIFO, and the south row spans the whole edge.
lassign [macro_size [dict get $caches 0]] cache_width cache_height
set south_lanes [expr {$lane_count - $north_lanes}]
set north_step [expr {($lanes_urx - $core_llx - $cache_width) / ($north_lanes - 1.0)}]
set south_step [expr {($core_urx - $core_llx - $cache_width) / ($south_lanes - 1.0)}]
if {$north_step - $cache_width < $macro_channel} {
    error "floorplan: cache channel [expr {$north_step - $cache_width}] um is under $macro_channel um"
}
set cache_x [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {$lane < $north_lanes} {
        dict set cache_x $lane [lindex [place_at [dict get $caches $lane] \
            [expr {$core_llx + $lane * $north_step}] [expr {$core_ury - $cache_height}] R0] 0]
    } else {
        dict set cache_x $lane [lindex [place_at [dict get $caches $lane] \
            [expr {$core_llx + ($lane - $north_lanes) * $south_step}] $core_lly MX] 0]
    }
}

# Staging SRAMs on the east edge at mid-height, pins facing across the channel
lassign [macro_size [dict get $staging 0]] stage_width stage_height
set middle  [expr {($core_lly + $core_ury) / 2.0}]
set stage_x [expr {$core_urx - $stage_width}]
lassign [place_at [dict get $staging 0] $stage_x [expr {$middle + $stage_channel / 2.0}] R0] - stage_top_y
lassign [place_at [dict get $staging 1] $stage_x [expr {$middle - $stage_channel / 2.0 - $stage_height}] MX] - stage_bottom_y
set channel_lly [expr {$stage_bottom_y + $stage_height}]
set channel_ury $stage_top_y

# ----------------------------------------------------------------------------
# Halos and capture rows
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Registers that take SRAM read data directly are held in the rows along the pin edge.
set group_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            set sink_inst [$sink getInst]
            if {[[$sink getMTerm] getName] eq "D" && [dict exists $scan_twins [[$sink_inst getMaster] getName]]} {
                lappend captures $sink_inst
                continue
            }

            # A hold multiplexer between the SRAM and its register is looked through.
            if {[$sink isInputSignal] && ![[$sink_inst getMaster] isBlock]} {
                foreach output [$sink_inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        set load_inst [$load getInst]
                        if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_twins [[$load_inst getMaster] getName]]} {
                            lappend captures $load_inst
                        }
                    }
                }
            }
        }
    }
    if {[llength $captures] == 0} {
        continue
    }
    # The strip is closed to other cells, so it is sized to the registers at half density.
    set captures [lsort -unique $captures]
    set box [$inst getBBox]
    set row_length 0
    foreach capture $captures {
        incr row_length [[$db findMaster [dict get $scan_twins [[$capture getMaster] getName]]] getWidth]
    }
    set rows [expr {int(ceil($row_length / $capture_density / [$box dx]))}]
    set row_origin [expr {round($core_lly * $dbu)}]
    set row_pitch  [expr {round($row_height * $dbu)}]
    set span       [expr {$rows * $row_pitch}]
    if {[$inst getOrient] eq "MX"} {
        set edge [expr {[$box yMax] + round($macro_halo * $dbu) - $row_origin}]
        set y1 [expr {$row_origin + $row_pitch * (($edge + $row_pitch - 1) / $row_pitch)}]
        set y2 [expr {$y1 + $span}]
    } else {
        set edge [expr {[$box yMin] - round($macro_halo * $dbu) - $row_origin}]
        set y2 [expr {$row_origin + $row_pitch * ($edge / $row_pitch)}]
        set y1 [expr {$y2 - $span}]
    }
    set region [odb::dbRegion_create $block capture_$group_index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region capture_$group_index]
    foreach capture $captures {
        $group addInst $capture
    }
    puts [format "capture region %-40s %4d registers %2d rows" [$inst getName] [llength $captures] $rows]
    incr group_index
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
proc port_names {ports} {
    set names {}
    foreach port $ports {
        lappend names [get_full_name $port]
    }
    return $names
}

proc edge_span {center count} {
    set half [expr {max(20.0, $count * $::pin_pitch / 2.0 + 10.0)}]
    return [format "%.2f-%.2f" [expr {$center - $half}] [expr {$center + $half}]]
}

# Clock and test pins enter in the south gap nearest the register centroid.
set flop_x_sum 0.0
set flop_total 0
foreach inst [$block getInsts] {
    if {![dict exists $scan_twins [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^u_lane_(\d+)[./]} [$inst getName] -> lane]} {
        set flop_x_sum [expr {$flop_x_sum + [dict get $cache_x $lane] + $cache_width / 2.0}]
    } else {
        set flop_x_sum [expr {$flop_x_sum + ($lanes_urx + $core_urx) / 2.0}]
    }
    incr flop_total
}
set register_x [expr {$flop_x_sum / max(1, $flop_total)}]
set south_half [expr {[llength $south_ports] * $pin_pitch / 2.0 + 10.0}]
set south_x {}
foreach {left right} {3 4 4 5} {
    set low  [expr {[dict get $cache_x $left] + $cache_width + $macro_halo + $south_half}]
    set high [expr {[dict get $cache_x $right] - $macro_halo - $south_half}]
    set x [expr {min(max($register_x, $low), $high)}]
    if {$south_x eq "" || abs($x - $register_x) < abs($south_x - $register_x)} {
        set south_x $x
    }
}

set north_x [expr {($lanes_urx + $fifo_x) / 2.0}]
set north_half [expr {($fifo_x - $lanes_urx) / 2.0 - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $north_ports] \
    -region top:[format "%.2f-%.2f" [expr {$north_x - $north_half}] [expr {$north_x + $north_half}]]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [port_names $south_ports] clk] \
    -region bottom:[edge_span $south_x [llength $south_ports]]

# The clock pin stands in the middle of the TopMetal1 strap gap nearest the south pins,
# where the trunk leaves it north between the straps.
set strap_step [expr {$strap_pitch / 2.0}]
set gap_first  [expr {$core_llx + $strap_offset + $strap_step / 2.0}]
set clock_x    [expr {$gap_first + $strap_step * round(($south_x - $gap_first) / $strap_step)}]
set clock_x    [expr {$track_pitch_x * round($clock_x / $track_pitch_x)}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0.0] \
    -pin_size $clock_pin_size -force_to_die_boundary
puts [format "FLOORPLAN clock_pin_x_um   %10.2f" $clock_x]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:[edge_span $middle [expr {2 * [llength $west_ports]}]]
set_io_pin_constraint -pin_names [port_names $east_ports] \
    -region right:[format "%.2f-%.2f" [expr {$channel_lly + 2.0}] [expr {$channel_ury - 2.0}]]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# Pins of the released abstract
# ----------------------------------------------------------------------------
proc read_lef_pins {path} {
    set pins {}
    set pin_name ""
    set pin_layer ""
    set pin_signal 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set words [string map {; ""} [string trim $line]]
        switch -- [lindex $words 0] {
            SIZE  { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN   { set pin_name [lindex $words 1]; set pin_layer ""; set pin_signal 1 }
            USE   { set pin_signal [expr {[lindex $words 1] eq "SIGNAL"}] }
            LAYER { set pin_layer [lindex $words 1] }
            RECT {
                if {$pin_name ne "" && $pin_signal && $pin_layer ne ""} {
                    lappend pins [list $pin_name $pin_layer {*}[lrange $words 1 4]]
                    set pin_name ""
                }
            }
        }
    }
    close $channel
    return [list $size $pins]
}

set released 0
if {$released_lef ne ""} {
    # The pins, their shapes and their layers are frozen at release 1.1. Each
    # signal pin takes its shape from that release's LEF abstract, over the
    # placement above, which stays only as the fallback for a port that the
    # abstract lacks.
    lassign [read_lef_pins $released_lef] - pins
    foreach pin $pins {
        lassign $pin pin_name pin_layer x1 y1 x2 y2
        place_pin -pin_name $pin_name -layer $pin_layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
        incr released
    }
} elseif {$pin_order_lef ne ""} {
    # A part of its own outline keeps the other part's pins, layers, shapes,
    # edges and order. Each edge's group moves as a whole, on the track grid,
    # to the centre that the rules above give it here. The south group moves
    # with the clock pin, which the strap gap places, so that the clock keeps
    # its place in the south edge's order.
    lassign [read_lef_pins $pin_order_lef] size pins
    lassign $size old_width old_height
    set centre [dict create \
        north $north_x south $south_x west $middle east [expr {($channel_lly + $channel_ury) / 2.0}]]
    set groups [dict create]
    foreach pin $pins {
        lassign $pin pin_name pin_layer x1 y1 x2 y2
        if {$pin_name eq "clk"} {
            set old_clock_x [expr {($x1 + $x2) / 2.0}]
            continue
        }
        if {$y2 > $old_height - 0.01} {
            set edge north
        } elseif {$y1 < 0.01} {
            set edge south
        } elseif {$x1 < 0.01} {
            set edge west
        } elseif {$x2 > $old_width - 0.01} {
            set edge east
        } else {
            error "floorplan: pin $pin_name of $pin_order_lef is on no edge"
        }
        dict lappend groups $edge $pin
    }
    dict for {edge members} $groups {
        set along {}
        foreach pin $members {
            lassign $pin - - x1 y1 x2 y2
            lappend along [expr {$edge in {north south} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
        }
        set along [lsort -real $along]
        set old_centre [expr {([lindex $along 0] + [lindex $along end]) / 2.0}]
        set pitch [expr {$edge in {north south} ? $track_pitch_x : $track_pitch_y}]
        set shift [expr {$pitch * round(([dict get $centre $edge] - $old_centre) / $pitch)}]
        if {$edge eq "south"} {
            set shift [expr {$pitch * round(($clock_x - $old_clock_x) / $pitch)}]
        }
        foreach pin $members {
            lassign $pin pin_name pin_layer x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            switch $edge {
                north { set x [expr {$x + $shift}]; set y [expr {$die_ury - ($old_height - $y)}] }
                south { set x [expr {$x + $shift}] }
                west  { set y [expr {$y + $shift}] }
                east  { set y [expr {$y + $shift}]; set x [expr {$die_urx - ($old_width - $x)}] }
            }
            place_pin -pin_name $pin_name -layer $pin_layer -location [list $x $y] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
            incr released
        }
        puts [format "FLOORPLAN %-5s pins %4d moved %9.2f um" $edge [llength $members] $shift]
    }
}
puts [format "FLOORPLAN released_pins    %10d" $released]

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
puts [format "FLOORPLAN flops            %10d" $flop_count]
puts [format "FLOORPLAN cell_area_um2    %10.0f" $cell_area]
puts [format "FLOORPLAN macro_area_um2   %10.0f" $macro_area]
puts [format "FLOORPLAN core_um          %10.2f x %.2f" $core_width $core_height]
puts [format "FLOORPLAN core_area_mm2    %10.3f" [expr {$core_width * $core_height / 1e6}]]
puts [format "FLOORPLAN die_um           %10.2f x %.2f" $die_urx $die_ury]
puts [format "FLOORPLAN die_area_mm2     %10.3f" [expr {$die_urx * $die_ury / 1e6}]]
puts [format "FLOORPLAN utilization      %10.3f  (follows from the frozen outline)" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "FLOORPLAN register_x_um    %10.1f" $register_x]

write_db $build_dir/1_floorplan.odb
stage_time floorplan $start
