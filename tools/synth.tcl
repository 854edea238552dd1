# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of txe_top at the slow corner
# ----------------------------------------------------------------------------

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
# The cell and the build's defines: txe_top by default; the six-lane
# derivative is txe_6lane_top with TXE_SIX_LANES defined.
set top       [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "txe_top"}]
set defines   [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set sdc_file  constraints/txe.sdc

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

file mkdir $out_dir
set stages_dir $out_dir/synth_stages
file delete -force $stages_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The cell library comes first, since it sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives wire loads from the layers, not the library's model
read_lef -tech    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the netlist
# Scan flops are swapped in by the layout flow, and delay cells are left to
# hold repair. Every flop is a dfrbpq, so each has exactly one scan twin.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_lgcp_1
    sg13g2_dlygate4sd*
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_sdf*
    sg13g2_dfrbp_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their source names and polarity, so that the equivalence
# and RTL checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred clock gates use the gate with a test enable
set_clock_gating -cells sg13g2_slgcp_1

foreach define $defines {
    read_rtl -define $define
}
read_rtl -top $top $rtl_files
link_design $top

# The synth mode times the reset and test pins, without which no register
# behind their clear would get a clock gate
set ::SIGNOFF_MODE synth
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $stages_dir
write_hints $stages_dir
write_netlist $out_dir/synth_mapped.v

report_results                > $out_dir/synth_results.rpt
report_cell_usage             > $out_dir/synth_cells.rpt
report_design_area            > $out_dir/synth_area.rpt
report_worst_slack -max       > $out_dir/synth_slack.rpt
report_worst_slack -min      >> $out_dir/synth_slack.rpt
report_tns -max              >> $out_dir/synth_slack.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt
report_estimate               > $out_dir/synth_estimate.rpt

# ----------------------------------------------------------------------------
# Test enable of inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable (SCE) of the gates that it infers to a tie-low
# cell. Wire them to scan_en as the RTL's own gates are, so that every gate
# opens in scan shift, and drop tie-low cells that are left without a load.
set channel [open $out_dir/synth_mapped.v r]
set netlist [read $channel]
close $channel

set tie_low_nets {}
foreach {match net} [regexp -all -inline {sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^)]+)\)\s*\);} $netlist] {
    lappend tie_low_nets [string trim $net]
}

set rewired 0
set edited  ""
set start   0
foreach range [regexp -all -indices -inline {sg13g2_slgcp_1\s+[^;]*;} $netlist] {
    lassign $range first last
    set instance [string range $netlist $first $last]
    if {[regexp {\.SCE\(([^)]+)\)} $instance match net] && [string trim $net] in $tie_low_nets} {
        regsub {\.SCE\([^)]+\)} $instance {.SCE(scan_en)} instance
        incr rewired
    }
    append edited [string range $netlist $start [expr {$first - 1}]] $instance
    set start [expr {$last + 1}]
}
append edited [string range $netlist $start end]

foreach net $tie_low_nets {
    set pattern "\\(\\s*[string map {\\ \\\\ \[ \\\[ \] \\\] . \\. \$ \\\$} $net]\\s*\\)"
    if {[llength [regexp -all -inline $pattern $edited]] == 1} {
        regsub "\\s*sg13g2_tielo\\s+\\S+\\s*\\(\\s*\\.L_LO$pattern\\s*\\);" $edited "" edited
    }
}

# Every gate must now open in scan shift
set gates [llength [regexp -all -inline {sg13g2_slgcp_1\s} $edited]]
set tested [llength [regexp -all -inline {\.SCE\(scan_en\)} $edited]]
if {$tested != $gates} {
    error "synth.tcl: [expr {$gates - $tested}] of $gates clock gates have no scan_en on SCE"
}

set channel [open $out_dir/synth.v w]
puts -nonewline $channel $edited
close $channel
puts "synth.tcl: $rewired inferred clock gates wired to scan_en, $gates gates in all"
