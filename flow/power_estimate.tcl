# ----------------------------------------------------------------------------
# power_estimate.tcl
# Clock network power estimate for layout trials
# ----------------------------------------------------------------------------

# Trials are compared before sign-off with the switching activity of an earlier
# sign-off run, in the power analysis that sign-off uses, which reads DEF. Pins that kept their names take their recorded activity. Clock
# buffers are new in every layout, so each takes the activity of the gate or
# port that starts its branch.

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

set layout     $::env(TXE_POWER_DEF)
set activity   $::env(TXE_POWER_ACTIVITY)
set spef       [expr {[info exists ::env(TXE_POWER_SPEF)] ? $::env(TXE_POWER_SPEF) : ""}]
set report     $::env(TXE_POWER_REPORT)
set kit_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set typ_libs   [list $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach name $macro_names {
    lappend typ_libs $kit_lib/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $typ_libs {
    read_liberty $lib
}
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Recorded activity
# ----------------------------------------------------------------------------
namespace eval ::so {}
set channel [open $activity]
while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $channel
set block [ord::get_db_block]

proc clock_cell {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# Recorded names drop escapes and join instance and pin with a period.
proc recorded_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

set clock_cells [dict create]
foreach inst [$block getInsts] {
    if {[clock_cell [[$inst getMaster] getName]]} {
        dict set clock_cells [string map {\\ {}} [$inst getName]] 1
    }
}

set recorded 0
set skipped  0
foreach pin [get_pins -hierarchical *] {
    set name [recorded_name $pin]
    if {[dict exists $clock_cells [string range $name 0 [expr {[string last . $name] - 1}]]]} {
        incr skipped
        continue
    }
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density / 1e9}] -duty $duty
        incr recorded
    }
}
foreach port [get_ports *] {
    set name [recorded_name $port]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density / 1e9}] -duty $duty
        incr recorded
    }
}
puts [format "POWER recorded_pins %d  skipped %d" $recorded $skipped]

# ----------------------------------------------------------------------------
# Clock buffers from their branch's source
# ----------------------------------------------------------------------------
proc branch_activity {net density duty} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![clock_cell [[$inst getMaster] getName]]} {
            continue
        }
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        set name [$inst getName]
        set pins [get_pins [list $name/[[$iterm getMTerm] getName] $name/[[$output getMTerm] getName]]]
        set_power_activity -pins $pins -density $density -duty $duty
        incr ::branch_cells
        if {[$output getNet] ne "NULL"} {
            branch_activity [$output getNet] $density $duty
        }
    }
}

set branch_cells 0
foreach port {clk axil_clk} {
    lassign $::so::activity($port) density duty
    branch_activity [[$block findBTerm $port] getNet] [expr {$density / 1e9}] $duty
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set key "[string map {\\ {}} [$inst getName]].GCLK"
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![info exists ::so::activity($key)]} {
        puts "POWER no recorded activity for $key"
        continue
    }
    lassign $::so::activity($key) density duty
    branch_activity $net [expr {$density / 1e9}] $duty
}
puts [format "POWER branch_cells %d" $branch_cells]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_power

# Slowest clock edge at a register, typical corner
set worst_slew 0.0
set worst_pin  ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*"] -filter "name == CLK"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
puts [format "POWER clock_pin_slew_ps %.1f  %s" [expr {1000 * $worst_slew}] $worst_pin]
report_power -instances [get_cells *] -format json > $report
stage_time power_estimate $start
