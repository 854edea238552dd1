# ----------------------------------------------------------------------------
# liberty.tcl
# Liberty timing model of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(TXE_VIEWS_CORNER)
read_corner_libraries $corner
read_views_layout
read_signoff_spef $::env(TXE_VIEWS_SPEF)

# The SDC has no driving cell, since the model would count it into every arc
read_sdc $::env(TXE_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set channel [open $::env(TXE_VIEWS_SDC)]
set sdc_text [read $channel]
close $channel
set derate_lines [regexp -all -inline -line {^set_timing_derate .*$} $sdc_text]
if {![llength $derate_lines]} {
    error "liberty.tcl: $::env(TXE_VIEWS_SDC) sets no timing derate"
}

# ----------------------------------------------------------------------------
# Flat timing with and without the derates
# ----------------------------------------------------------------------------

source $::env(SIGNOFF_SDC_HELPER)

proc reference_arrival {pin clock side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key found_clock found_corner edge
        if {$found_clock eq $clock && $edge eq "rise"} {
            return [format %.6f [expr {$time * 1e9}]]
        }
    }
    error "reference_arrival: no rising $clock arrival at $pin"
}

set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    dict set references $clock $pin
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs [get_full_name $port]
    }
}
set data_inputs [lsort $data_inputs]
set data_outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# Per port and edge: worst slack at each input, and the latest and earliest
# arrival at each output, which is the clock-to-output delay from the clock
# pin since the clocks have no source latency.
proc port_timing {label} {
    set lines {}
    foreach name $::data_inputs {
        set port [get_ports $name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                if {abs($slack) < 1e6} {
                    lappend lines [join [list input $name $side $edge $label [format %.6f $slack]] \t]
                }
            }
        }
    }
    foreach name $::data_outputs {
        set port [get_ports $name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set ends [sta::find_timing_paths -path_delay $side -${edge}_to $port \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} {
                    set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
                    lappend lines [join [list output $name $side $edge $label [format %.6f $arrival]] \t]
                }
            }
        }
    }
    dict for {clock pin} $::references {
        set early [reference_arrival $pin $clock min]
        set late  [reference_arrival $pin $clock max]
        lappend lines [join [list reference $clock $pin $label $early $late] \t]
    }
    return $lines
}

# The writer leaves derates out of every arc, so the model is written with
# none and corrected afterwards by the difference that the derates make to
# the flat timing below. The SDC's own derate lines put them back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max -digits 4
write_timing_model -library_name txe_top_$corner -cell_name txe_top $::env(TXE_VIEWS_OUT).raw
set lines [port_timing nominal]

foreach line $derate_lines {
    eval $line
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
lappend lines {*}[port_timing derated]

# Leakage of the whole block, which the view script adds to the model
with_output_to_variable power_report report_power
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power_report -> leakage]} {
    error "liberty.tcl: no total line in the power report"
}
puts "LIBERTY leakage_w $leakage"
lappend lines "leakage_w\t$leakage"

set channel [open $::env(TXE_VIEWS_OUT).timing w]
puts $channel [join $lines \n]
close $channel
puts "LIBERTY $corner $::env(TXE_VIEWS_OUT).raw [llength $lines] timing lines"
