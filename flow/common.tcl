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

proc read_constraints {} {
    read_sdc $::sdc_file
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal5
    set_dont_use $::dont_use_cells
}

proc open_stage {name} {
    read_kit
    read_db $::build_dir/$name.odb
    read_constraints
}

proc stage_time {name start} {
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "STAGE %-14s %8.1f s" $name $seconds]
}
