# ----------------------------------------------------------------------------
# endpoint_slack.tcl
# Flat slack at the endpoints or ports under one SDC
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

read_corner_libraries $::env(TXE_VIEWS_CORNER)
read_views_layout
read_signoff_spef $::env(TXE_VIEWS_SPEF)

# Analysis settings as sign-off uses them
read_sdc $::env(TXE_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port timing at several loads and slews, or every endpoint under the SDC
if {[info exists ::env(TXE_VIEWS_SWEEP)]} {
    write_port_sweep $::env(TXE_VIEWS_OUT) $::env(TXE_VIEWS_SWEEP) $::env(TXE_VIEWS_SPEF)
    exit
}
write_endpoint_slack $::env(TXE_VIEWS_OUT)

# Worst path from each data input, one line a side. The endpoint lines keep
# one path an endpoint, so an input path that ends where a path from inside
# the block is worse is missing from them.
lassign [data_port_names] inputs outputs
set out [open $::env(TXE_VIEWS_OUT) a]
foreach name $inputs {
    foreach side {max min} {
        set worst ""
        foreach end [sta::find_timing_paths -from [get_ports $name] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst ne ""} {
            puts $out [join [list input $side $name [format %.6f [expr {[$worst slack] * 1e9}]] \
                [get_full_name [$worst pin]]] \t]
        }
    }
}
close $out
puts "INPUT_WORST $::env(TXE_VIEWS_OUT) [llength $inputs] inputs"
