# ----------------------------------------------------------------------------
# sram_timing.tcl
# SRAM clock advance, read time and input margins
# ----------------------------------------------------------------------------

proc give_up {message} {
    puts "FAIL  sram timing: $message"
    exit 2
}

foreach name {TXE_DEF TXE_CORNER} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set def_file $::env(TXE_DEF)
set corner   $::env(TXE_CORNER)
set sdc_file [expr {[info exists ::env(TXE_SDC)] ? $::env(TXE_SDC) : "constraints/txe.sdc"}]
set spef_dir [expr {[info exists ::env(TXE_SPEF_DIR)] ? $::env(TXE_SPEF_DIR) : "build/signoff/txe/parasitics"}]

set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    give_up "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner macro_corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Layout, libraries, constraints and parasitics
# ----------------------------------------------------------------------------
set spef_file $spef_dir/$cell_corner.spef
foreach file [list $def_file $spef_file] {
    if {![file exists $file]} {
        give_up "no $file"
    }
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
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef $spef_file
} message]} {
    give_up $message
}

# ----------------------------------------------------------------------------
# Register mean arrival
# ----------------------------------------------------------------------------
set total 0.0
set count 0
set srams {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        give_up "no clock arrival at [get_full_name $pin]"
    }
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend srams [get_full_name [$pin instance]]
        continue
    }
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0 || [llength $srams] == 0} {
    give_up "no registers or no SRAMs on clk"
}
set mean [expr {$total / $count}]
puts [format "corner %s  register mean arrival %.3f ns over %d flops" $corner $mean $count]

# ----------------------------------------------------------------------------
# Each SRAM
# ----------------------------------------------------------------------------
# Library check and slack of the worst path into a group of pins
proc worst_check {delay pins} {
    with_output_to_variable text [list report_checks -path_delay $delay -to $pins -digits 3]
    set library ""
    set slack ""
    regexp {(-?[0-9.]+)\s+library (?:setup|hold) time} $text -> library
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    if {$library eq "" || $slack eq ""} {
        give_up "no $delay check into [get_full_name [lindex $pins 0]]"
    }
    return [list $library $slack]
}

puts [format "%-36s %8s %8s %8s | %14s %14s | %14s %14s" sram clock advance read \
    "addr hold lib" "addr hold slk" "data hold lib" "data hold slk"]
set worst_address 1e9
set worst_data    1e9
foreach sram [lsort $srams] {
    set clock_pin [get_pins $sram/A_CLK]
    set arrival [get_property $clock_pin arrival_max_rise]

    # Read time: the clock-to-output arc of the worst path out of the SRAM
    with_output_to_variable text [list report_checks -path_delay max -from $clock_pin -digits 3]
    if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+ [\^v] \S+/A_DOUT\[} $text -> read]} {
        give_up "no read path out of $sram"
    }

    set address [concat [get_pins $sram/A_ADDR*] [get_pins $sram/A_MEN] [get_pins $sram/A_WEN] [get_pins $sram/A_REN]]
    set data    [get_pins $sram/A_DIN*]
    lassign [worst_check min $address] address_library address_slack
    lassign [worst_check min $data] data_library data_slack
    set worst_address [expr {min($worst_address, $address_slack)}]
    set worst_data    [expr {min($worst_data, $data_slack)}]
    puts [format "%-36s %8.3f %8.3f %8.3f | %14.3f %14.3f | %14.3f %14.3f" $sram $arrival \
        [expr {$mean - $arrival}] $read $address_library $address_slack $data_library $data_slack]
}
puts [format "corner %s  worst SRAM hold slack: address and controls %.3f ns, data %.3f ns" \
    $corner $worst_address $worst_data]
