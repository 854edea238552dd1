# ----------------------------------------------------------------------------
# clock_latency.tcl
# Core clock insertion delay at one corner
# ----------------------------------------------------------------------------

# Every failure to read an input ends the session with status 2, so that a
# check that cannot run never passes.
proc give_up {message} {
    puts "FAIL  clock latency: $message"
    exit 2
}

foreach name {TXE_DEF TXE_CORNER} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set def_file   $::env(TXE_DEF)
set corner     $::env(TXE_CORNER)
set sdc_file   [expr {[info exists ::env(TXE_SDC)] ? $::env(TXE_SDC) : "constraints/txe.sdc"}]
set spef_dir   [expr {[info exists ::env(TXE_SPEF_DIR)] ? $::env(TXE_SPEF_DIR) : "build/signoff/txe/parasitics"}]
set limit_ns   [expr {[info exists ::env(TXE_LATENCY_LIMIT)] ? $::env(TXE_LATENCY_LIMIT) : 2.7}]
set clock_name clk

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    give_up "unknown corner $corner (slow, typ or fast)"
}
lassign [dict get $corners $corner] cell_corner macro_corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------------
if {![file exists $def_file]} {
    give_up "no layout at $def_file"
}
if {[catch {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
    read_def $def_file
} message]} {
    give_up "cannot read the layout: $message"
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    give_up "cannot read $sdc_file: $message"
}

# The parasitics of this corner come from the sign-off run's SPEF where it
# exists. Otherwise the wires are estimated from the placement.
set spef_file ""
foreach candidate [list $spef_dir/$cell_corner.spef $spef_dir/$corner.spef] {
    if {[file exists $candidate]} {
        set spef_file $candidate
        break
    }
}
if {$spef_file ne ""} {
    if {[catch {read_spef $spef_file} message]} {
        give_up "cannot read $spef_file: $message"
    }
    set source "from $spef_file"
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
    set source "estimated from placement"
}

# ----------------------------------------------------------------------------
# Arrival at every register clock pin
# ----------------------------------------------------------------------------
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
    give_up "clock $clock_name is missing or not propagated"
}

set groups {flops {} macros {}}
set worst_pin ""
set worst_ns -1.0
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        give_up "no clock arrival at [get_full_name $pin]"
    }
    set group [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "macros" : "flops"}]
    dict lappend groups $group $arrival
    if {$arrival > $worst_ns} {
        set worst_ns  $arrival
        set worst_pin [get_full_name $pin]
    }
}
if {[llength [dict get $groups flops]] == 0} {
    give_up "no register is clocked by $clock_name"
}

puts [format "%-8s %-8s %7s %8s %8s %8s" corner sinks count min_ns mean_ns max_ns]
dict for {group values} $groups {
    if {[llength $values] == 0} {
        continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-8s %7d %8.3f %8.3f %8.3f" $corner $group [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end]]
}
puts "latest   $worst_pin"

set verdict [expr {$worst_ns <= $limit_ns ? "PASS" : "FAIL"}]
puts [format "%s  clock latency %s: %.3f ns at most over %d clock pins, limit %.1f ns, late derate of the SDC, parasitics %s" \
    $verdict $corner $worst_ns [expr {[llength [dict get $groups flops]] + [llength [dict get $groups macros]]}] \
    $limit_ns $source]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
