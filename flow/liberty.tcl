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

lassign [data_port_names] data_inputs data_outputs

proc port_timing {condition} {
    set lines [port_timing_lines $condition $::data_inputs $::data_outputs]
    dict for {clock pin} $::references {
        set early [reference_arrival $pin $clock min]
        set late  [reference_arrival $pin $clock max]
        lappend lines [join [list reference $clock $pin $condition $early $late] \t]
    }
    return $lines
}

# The writer leaves derates out of every arc, so the model is written with
# none and corrected afterwards by the difference that the derates make to
# the flat timing below. The SDC's own derate lines put them back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max -digits 4
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(TXE_VIEWS_OUT).raw
set lines [port_timing nominal]

foreach line $derate_lines {
    eval $line
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
lappend lines {*}[port_timing derated]

# ----------------------------------------------------------------------------
# Derated port timing across the table axes
# ----------------------------------------------------------------------------
# The output tables are the flat arrival and slew at each clock slew and
# outside load, and the constraint tables follow the flat slack at each
# clock slew and input slew. No input reaches an output without a register,
# so the outputs are timed with the last input slew left on the ports. A
# changed load leaves the delay of an extracted net at the load that it was
# first timed with, so the parasitics are read again at each load, and the
# clock slews are swept inside that loop.

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
if {[regexp -line {^set_driving_cell .*} $sdc_text line]} {
    error "liberty.tcl: $::env(TXE_VIEWS_SDC) has a driving cell, which would keep its own slew: $line"
}

# Slew lines of the SDC, which put back its own slews after a sweep
set clock_slew_lines {}
set input_slew_lines {}
foreach line [regexp -all -inline -line {^set_input_transition .*\[get_ports \{[^\}]+\}\]$} $sdc_text] {
    regexp {\{([^\}]+)\}\]$} $line -> port
    if {$port in $clock_ports} {
        lappend clock_slew_lines $line
    } elseif {$port in $data_inputs} {
        lappend input_slew_lines $line
    }
}
if {[llength $clock_slew_lines] != 4 * [llength $clock_ports]} {
    error "liberty.tcl: $::env(TXE_VIEWS_SDC) sets [llength $clock_slew_lines] slews on the clock ports $clock_ports"
}

# The SDC's own clock slews come first, and are a point of every table
proc set_clock_slew {slew} {
    if {$slew eq "sdc"} {
        foreach line $::clock_slew_lines {
            eval $line
        }
    } else {
        set_input_transition $slew [get_ports $::clock_ports]
    }
}

proc pass_time {label start} {
    puts [format "LIBERTY pass %s %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set clock_slews {sdc 0.030 0.100 0.200 0.400}
set input_slews {0.010 0.050 0.100 0.200 0.400 0.800 1.600}
foreach clock_slew $clock_slews {
    set start [clock milliseconds]
    set_clock_slew $clock_slew
    foreach line $input_slew_lines {
        eval $line
    }
    set condition clock=$clock_slew
    lappend lines {*}[port_timing_lines $condition $data_inputs {}]
    dict for {clock pin} $references {
        set early [reference_arrival $pin $clock min]
        set late  [reference_arrival $pin $clock max]
        lappend lines [join [list reference $clock $pin $condition $early $late] \t]
    }
    foreach slew $input_slews {
        set_input_transition $slew [get_ports $data_inputs]
        lappend lines {*}[port_timing_lines slew=$slew/$condition $data_inputs {}]
    }
    pass_time "inputs $condition" $start
}

set output_loads {0.000 0.005 0.010 0.020 0.040 0.080 0.160 0.300}
foreach load $output_loads {
    set start [clock milliseconds]
    set_load -pin_load $load [get_ports $data_outputs]
    read_signoff_spef $::env(TXE_VIEWS_SPEF)
    foreach clock_slew $clock_slews {
        set_clock_slew $clock_slew
        lappend lines {*}[port_timing_lines load=$load/clock=$clock_slew {} $data_outputs]
    }
    pass_time "outputs load=$load" $start
}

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
