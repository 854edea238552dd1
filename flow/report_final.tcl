# ----------------------------------------------------------------------------
# report_final.tcl
# Timing of the routed layout by corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
read_kit_corners
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set mode $::env(SIGNOFF_MODE)

# One extraction serves both corners, because the kit's flow has a single set of rules.
# Sign-off extracts its own slow and fast RC, so these figures can differ from it.
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 3 -digits 3
    report_checks -path_delay min -scene $corner -group_path_count 3 -digits 3
    puts [format "REPORT %-5s %-4s setup_wns_ns %7.3f  tns_ns %9.3f  hold_wns_ns %7.3f  tns_ns %9.3f" $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
        if {![string match */A_CLK [get_full_name $pin]]} {
            lappend times $time
        }
    }
    puts [format "REPORT %-5s %-4s clk_latency_ns min %6.3f mean %6.3f max %6.3f" $mode $corner \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

# The insertion limit holds for the late arrival with the derate, which the
# figures above, midway between early and late, leave out.
set late 0.0
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
}
puts [format "REPORT %-5s late clk_latency_ns max %6.3f" $mode $late]
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_time report_$mode $start
