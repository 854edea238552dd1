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
