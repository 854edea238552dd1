# ----------------------------------------------------------------------------
# views_common.tcl
# Corner libraries and parasitics for the hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count [expr {[info exists ::env(TXE_VIEWS_THREADS)] ? $::env(TXE_VIEWS_THREADS) : 2}]

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
#
# The libraries are those that sign-off timed the corner with, read from its
# own script. The kit's current release differs from them in pin capacitance
# ranges, which moved setup slack by up to 0.35 ns.
proc read_corner_libraries {corner} {
    set script $::env(TXE_VIEWS_SIGNOFF)/$corner/sta.tcl
    set channel [open $script]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs] || ![llength $libs]} {
        error "read_corner_libraries: no library list in $script"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# Names in the extraction must use the netlist's divider
proc read_signoff_spef {file} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider ne "/"} {
        error "read_signoff_spef: $file uses the divider $divider"
    }
    read_spef $file
}

# The routed database, or its DEF where the session runs in the open timer
proc read_views_layout {} {
    if {[info exists ::env(TXE_VIEWS_DEF)]} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach lef $::macro_lefs {
            read_lef $lef
        }
        read_def $::env(TXE_VIEWS_DEF)
    } else {
        read_db $::env(TXE_VIEWS_ODB)
    }
}

# Data ports, the clock sources left out
proc data_port_names {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs [get_full_name $port]
        }
    }
    return [list [lsort $inputs] [lsort [lmap port [all_outputs] { get_full_name $port }]]]
}

# Port timing under one condition, per side and edge: the worst slack and
# the slew at each input, and the arrival, slack and slew at each output.
# The arrival counts from the clock pin, since the clocks have no source
# latency.
proc port_timing_lines {condition inputs outputs} {
    set lines {}
    foreach name $inputs {
        set port [get_ports $name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                if {abs($slack) < 1e6} {
                    lappend lines [join [list input $name $side $edge $condition [format %.6f $slack] \
                        [format %.6f [get_property $port slew_${side}_$edge]]] \t]
                }
            }
        }
    }
    foreach name $outputs {
        set port [get_ports $name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set ends [sta::find_timing_paths -path_delay $side -${edge}_to $port \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} {
                    set path [lindex $ends 0]
                    lappend lines [join [list output $name $side $edge $condition \
                        [format %.6f [expr {[$path data_arrival_time] * 1e9}]] \
                        [format %.6f [get_property $port slew_${side}_$edge]] \
                        [format %.6f [expr {[$path slack] * 1e9}]]] \t]
                }
            }
        }
    }
    return $lines
}

# Port timing at each input slew and output load of a list such as
# {sdc/0.020 0.300/0.020}, where sdc keeps the slews that the SDC sets.
# A changed load leaves the delay of an extracted net at the load that it
# was first timed with, so the parasitics, where given, are read again
# after each change.
proc write_port_sweep {file conditions {spef ""}} {
    lassign [data_port_names] inputs outputs
    set lines {}
    set changed 0
    set timed_load ""
    foreach condition $conditions {
        lassign [split $condition /] slew load
        if {$slew ne "sdc"} {
            set_input_transition $slew [get_ports $inputs]
            set changed 1
        } elseif {$changed} {
            error "write_port_sweep: the SDC's own slews must come first in $conditions"
        }
        set_load -pin_load $load [get_ports $outputs]
        if {$spef ne "" && $timed_load ne "" && $load != $timed_load} {
            read_signoff_spef $spef
        }
        set timed_load $load
        lappend lines {*}[port_timing_lines $condition $inputs $outputs]
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts "PORT_SWEEP $file [llength $conditions] conditions, [llength $lines] lines"
}

# One line an endpoint and side: slack, endpoint, startpoint and capture clock
proc write_endpoint_slack {file} {
    set out [open $file w]
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
            set pin [$end pin]
            set clock [$end target_clk]
            set clock_name [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
            puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] \
                [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] \
                [get_full_name [get_property $end startpoint]] $clock_name] \t]
        }
    }
    close $out
    puts "ENDPOINT_SLACK $file"
}
