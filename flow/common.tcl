# ----------------------------------------------------------------------------
# common.tcl
# Library, database and constraint loading for each stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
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
