# ----------------------------------------------------------------------------
# model_timing.tcl
# Timing of a one-instance wrapper from the Liberty model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

# The block's own abstract stands for it in the database
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(TXE_VIEWS_LEF)
read_corner_libraries $::env(TXE_VIEWS_CORNER)
read_liberty $::env(TXE_VIEWS_MODEL)
read_liberty -min $::env(TXE_VIEWS_MODEL_EARLY)
read_verilog $::env(TXE_VIEWS_WRAPPER)
link_design txe_wrapper

read_sdc $::env(TXE_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port timing at several loads and slews, or every endpoint under the SDC
if {[info exists ::env(TXE_VIEWS_SWEEP)]} {
    write_port_sweep $::env(TXE_VIEWS_OUT) $::env(TXE_VIEWS_SWEEP)
} else {
    write_endpoint_slack $::env(TXE_VIEWS_OUT)
}
