# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Hand-off SDC of one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

read_corner_libraries $::env(TXE_VIEWS_CORNER)
read_views_layout
read_signoff_spef $::env(TXE_VIEWS_SPEF)

# The budgets are placed on the register nearest the mean clock arrival, as
# sign-off places them, so the parasitics must be read before the SDC.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set raw $::env(TXE_VIEWS_OUT).raw
write_sdc -no_timestamp -digits 6 $raw
puts "HANDOFF_SDC $::env(SIGNOFF_MODE) $::env(TXE_VIEWS_CORNER) $raw"

# Port slews
# The Liberty model is written without the driving cells, whose delay would
# enter every arc, but its ports keep the slew that the drivers give them here.
set lines {}
foreach port [all_inputs] {
    set values [list [get_full_name $port]]
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        lappend values [format %.6f [get_property $port $property]]
    }
    lappend lines [join $values \t]
}
set channel [open $::env(TXE_VIEWS_OUT).slew w]
puts $channel [join [lsort $lines] \n]
close $channel
