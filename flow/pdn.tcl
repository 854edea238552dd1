# ----------------------------------------------------------------------------
# pdn.tcl
# Rails, top straps and SRAM supply stripes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage 2_scan_swap

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. TopMetal2 stays empty for the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Metal5 stripes cross the SRAM supply pins, which run north to south on Metal4.
define_pdn_grid -name sram_grid -macro -cells $macro_names -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_stripe_width \
    -pitch $macro_stripe_pitch -spacing [expr {$macro_stripe_pitch / 2.0 - $macro_stripe_width}] \
    -offset [expr {$macro_stripe_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                error "pdn: [$net getName] has a shape on TopMetal2"
            }
        }
    }
}

write_db $build_dir/3_pdn.odb
stage_time pdn $start
