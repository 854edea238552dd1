# ----------------------------------------------------------------------------
# common.tcl
# Library, database and constraint loading for each stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

# Settings of the 166.7 MHz speed grade over the 150 MHz part's
if {[info exists ::env(TXE_GRADE)] && $::env(TXE_GRADE) ni {"" 150}} {
    source [file join [file dirname [info script]] config_$::env(TXE_GRADE).tcl]
}

# Settings of the six-lane derivative over the seven-lane part's
if {[info exists ::env(TXE_PART)] && $::env(TXE_PART) ne ""} {
    source [file join [file dirname [info script]] config_$::env(TXE_PART).tcl]
}

# Trial settings over the committed ones
if {[info exists ::env(TXE_FLOW_OVERRIDES)]} {
    source $::env(TXE_FLOW_OVERRIDES)
}
set_thread_count $thread_count
file mkdir $build_dir

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty $::cell_lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

# Slow and fast corners, for the clock tree and later stages
proc read_kit_corners {} {
    define_corners slow fast
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty -corner slow $::cell_lib
    foreach lib $::macro_libs {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::cell_lib_fast
    foreach lib $::macro_libs_fast {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    run_hook estimates
    set_dont_use $::dont_use_cells
}

proc open_stage {name} {
    read_kit
    read_db $::build_dir/$name.odb
    read_constraints
}

proc open_stage_corners {name} {
    read_kit_corners
    read_db $::build_dir/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# A missing hook stops the stage, because its step would otherwise be skipped unseen.
proc run_hook {name} {
    set file [file join $::hook_dir $name.tcl]
    if {![file exists $file]} {
        error "hook $name: $file does not exist"
    }
    uplevel #0 [list source $file]
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock_arrival: no rising clock arrival at [get_full_name $pin]"
}

proc stage_time {name start} {
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "STAGE %-14s %8.1f s" $name $seconds]
}

# Vias made from a generate rule are written out as their rectangles, since the copy of
# the technology LEF that sign-off reads names the TopVia1 rule differently.
proc explicit_vias {source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set first [string first "\nVIAS " $text]
    set last  [string first "\nEND VIAS" $text]
    if {$first < 0 || $last < 0} {
        error "explicit_vias: $source has no VIAS section"
    }
    set section [string range $text $first+1 $last]
    set lines [list [lindex [split $section "\n"] 0]]
    foreach entry [lrange [split [join [lrange [split $section "\n"] 1 end] " "] ";"] 0 end-1] {
        if {![string match "*+ VIARULE*" $entry]} {
            lappend lines "   [string trim $entry] ;"
            continue
        }
        if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
            error "explicit_vias: no via name in '$entry'"
        }
        foreach keyword {ORIGIN OFFSET PATTERN} {
            if {[string match "*+ $keyword *" $entry]} {
                error "explicit_vias: $name uses $keyword"
            }
        }
        if {![regexp {\+ CUTSIZE (\d+) (\d+)} $entry -> cut_x cut_y]
            || ![regexp {\+ LAYERS (\S+) (\S+) (\S+)} $entry -> bottom cut top]
            || ![regexp {\+ CUTSPACING (\d+) (\d+)} $entry -> space_x space_y]
            || ![regexp {\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)} $entry -> bottom_x bottom_y top_x top_y]
            || ![regexp {\+ ROWCOL (\d+) (\d+)} $entry -> rows columns]} {
            error "explicit_vias: $name is not understood"
        }
        set width  [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
        set height [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
        set x0 [expr {-$width / 2}]
        set y0 [expr {-$height / 2}]
        set rects [format "+ RECT %s ( %d %d ) ( %d %d )" $bottom [expr {$x0 - $bottom_x}] [expr {$y0 - $bottom_y}] \
            [expr {$x0 + $width + $bottom_x}] [expr {$y0 + $height + $bottom_y}]]
        append rects [format " + RECT %s ( %d %d ) ( %d %d )" $top [expr {$x0 - $top_x}] [expr {$y0 - $top_y}] \
            [expr {$x0 + $width + $top_x}] [expr {$y0 + $height + $top_y}]]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + $column * ($cut_x + $space_x)}]
                set y [expr {$y0 + $row * ($cut_y + $space_y)}]
                append rects [format " + RECT %s ( %d %d ) ( %d %d )" $cut $x $y [expr {$x + $cut_x}] [expr {$y + $cut_y}]]
            }
        }
        lappend lines "    - $name $rects ;"
    }
    set channel [open $target w]
    puts -nonewline $channel [string range $text 0 $first]
    puts -nonewline $channel [join $lines "\n"]
    puts -nonewline $channel [string range $text $last end]
    close $channel
}

# Layer ranges of single nets are not kept in the database, so the trunk's are
# set again in each stage that routes.
proc hold_trunk_layers {} {
    set ::trunk_net_names {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend ::trunk_net_names [$net getName]
        }
    }
    run_hook trunk_layers
}
