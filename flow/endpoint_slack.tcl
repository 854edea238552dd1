# ----------------------------------------------------------------------------
# endpoint_slack.tcl
# Slack at every endpoint under one SDC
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

write_endpoint_slack $::env(TXE_VIEWS_OUT)
