# ----------------------------------------------------------------------------
# eco_report.tcl
# Slack of the paths that the ECO touches, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set corner $::env(TXE_CORNER)
set mode   $::env(SIGNOFF_MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {$corner eq "slow"} {
    read_liberty $cell_lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
} else {
    read_liberty $cell_lib_fast
    foreach lib $macro_libs_fast {
        read_liberty $lib
    }
}
read_db $build_dir/final.odb
read_spef $::env(TXE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# Paths through the new or rewired gates, and into the changed registers
if {[info exists ::env(TXE_ECO_CELLS)]} {
    set cells [get_cells $::env(TXE_ECO_CELLS)]
} else {
    set cells [get_cells "$::env(TXE_ECO_PREFIX)_*"]
}
set ends  [get_pins $::env(TXE_ECO_ENDPOINTS)]
foreach {check flag} {setup max hold min} {
    set through [lindex [find_timing_paths -path_delay $flag -through $cells -group_path_count 1] 0]
    set into    [lindex [find_timing_paths -path_delay $flag -to $ends -group_path_count 1] 0]
    foreach {label path} [list through $through into $into] {
        if {$path eq ""} {
            error "eco_report: no $check path $label the ECO's cells"
        }
        puts [format "ECO_SLACK %-5s %-4s %-5s %-7s %7.3f ns  %s -> %s" $mode $corner $check $label \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
