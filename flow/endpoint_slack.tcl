# ----------------------------------------------------------------------------
# endpoint_slack.tcl
# Flat slack at the endpoints or ports under one SDC
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

read_corner_libraries $::env(TXE_VIEWS_CORNER)
read_views_layout
read_signoff_spef $::env(TXE_VIEWS_SPEF)

# Analysis settings as sign-off uses them
read_sdc $::env(TXE_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port timing at several loads and slews, or every endpoint under the SDC
if {[info exists ::env(TXE_VIEWS_SWEEP)]} {
    write_port_sweep $::env(TXE_VIEWS_OUT) $::env(TXE_VIEWS_SWEEP) $::env(TXE_VIEWS_SPEF)
} else {
    write_endpoint_slack $::env(TXE_VIEWS_OUT)
}
