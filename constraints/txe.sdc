# ----------------------------------------------------------------------------
# txe.sdc
# Timing constraints of txe_top, by mode
# ----------------------------------------------------------------------------

# Sign-off reads func and shift. The layout flow reads flow, which leaves the
# test inputs free, and synthesis reads synth.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift flow synth}} {
    error "txe.sdc: unknown mode $mode"
}

# Speed grade: 150 (the 150 MHz part, level txe, by default) or 166 (the
# 166.7 MHz part, level txe_166). Sign-off sets it for each mode of the
# grade's configuration, and make for the grade's synthesis and layout.
set grade 150
if {[info exists ::env(TXE_GRADE)] && $::env(TXE_GRADE) ne ""} {
    set grade $::env(TXE_GRADE)
}
if {[info exists ::TXE_GRADE] && $::TXE_GRADE ne ""} {
    set grade $::TXE_GRADE
}
if {$grade ni {150 166}} {
    error "txe.sdc: unknown speed grade $grade"
}
set core_period [dict get {150 6.667 166 6.0} $grade]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set clk_period      20.0
    set axil_clk_period 20.0
} else {
    set clk_period      $core_period
    set axil_clk_period 13.333
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period [get_ports axil_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

if {$mode in {func shift}} {
    set test_value [expr {$mode eq "shift" ? 1 : 0}]

    # Scan enable is static in each mode: 0 in func, 1 in shift
    set_case_analysis $test_value [get_ports scan_en]

    # Test mode is static in each mode: 0 in func, 1 in shift
    set_case_analysis $test_value [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# exists, and from the ideal clock before it.
# The sign-off command loads its SDC helper ahead of the constraints. Other
# sessions find it by SIGNOFF_SDC_HELPER, which the Makefile sets.
if {![llength [info commands at_mean_arrival]]} {
    source $::env(SIGNOFF_SDC_HELPER)
}

proc budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $delay $inputs
        set_input_delay  {*}$reference -min 0.0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0.0    $outputs
    }
}

set core_reference [at_mean_arrival clk]
set axil_reference [at_mean_arrival axil_clk]

if {$mode eq "shift"} {
    set pix_budget  5.0
    set dct_budget  5.0
    set dma_budget  5.0
    set axil_budget 5.0
} else {
    set pix_budget  3.0
    set dct_budget  2.7
    set dma_budget  3.5
    set axil_budget 6.5
}
set scan_budget 5.0

# The chip's test access observes scan_out only while test_mode is 1, at the
# 20 ns test clock, where the shift budget holds. In func no register or pin
# of the chip observes it, so the 166.7 MHz grade gives it, in every mode
# timed at the core period, the least time outside the block that an output
# budget may have, 0.1 ns: it stays timed as a register output that settles
# within one core period. The 150 MHz part keeps the shift budget throughout.
set scan_out_budget $scan_budget
if {$grade == 166 && $mode ne "shift"} {
    set scan_out_budget 0.1
}

# Front-end stream
budget $core_reference $pix_budget \
    [get_ports {s_pix_tvalid s_pix_tdata[*] s_pix_tlast s_pix_tuser[*]}] \
    [get_ports s_pix_tready]

# DCT link
budget $core_reference $dct_budget \
    [get_ports dct_ready] \
    [get_ports {dct_valid dct_data[*] dct_last}]

# DMA stream
budget $core_reference $dma_budget \
    [get_ports m_dma_tready] \
    [get_ports {m_dma_tvalid m_dma_tdata[*] m_dma_tkeep[*] m_dma_tlast}]

# AXI4-Lite
budget $axil_reference $axil_budget \
    [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                s_axil_rready}] \
    [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# Scan chains, 16 on clk and one on axil_clk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
budget $core_reference $scan_budget [get_ports $core_scan_inputs] {}
budget $core_reference $scan_out_budget {} [get_ports $core_scan_outputs]
budget $axil_reference $scan_budget [get_ports {scan_in[16]}] {}
budget $axil_reference $scan_out_budget {} [get_ports {scan_out[16]}]

# In func, scan_en is 0 by case analysis, so no scan flop takes its SCD input
# and scan_in reaches no state. The sign-off equivalence with the RTL, which
# never reads scan_in, with scan_en held at 0, shows it. Setup from scan_in is
# signed off in the shift mode, and its hold stays timed in both modes.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
}

# Test inputs in the layout flow
if {$mode eq "flow"} {
    budget $core_reference $scan_budget [get_ports {scan_en test_mode}] {}

    # The layout flow times both test inputs in one functional session, so
    # that shift paths get hold repair. Their setup at the shift clock is
    # signed off in the shift mode.
    set_false_path -setup -from [get_ports {scan_en test_mode}]

    # At 6.0 ns the shift budget of scan_in leaves no room for setup at the
    # core period, where scan_in reaches no state (as in func). Its setup is
    # signed off in shift, and its hold stays timed here.
    if {$grade == 166} {
        set_false_path -setup -from [get_ports scan_in*]
    }
}

# ----------------------------------------------------------------------------
# Resets and clock-domain crossings
# ----------------------------------------------------------------------------

set crossing_bound $core_period

if {$mode eq "synth"} {
    # Synthesis gates the clock of a register only where it can time the
    # register's clear. The reset and test pins are timed here from the clock
    # edge, as the synchronized reset is in func.
    budget $core_reference 0.0 [get_ports {rst_n test_mode scan_en}] {}
    budget $axil_reference 0.0 [get_ports axil_rst_n] {}
} else {
    # Both reset inputs are asynchronous. In func they reach only their
    # reset synchronizers, in shift every register through the test_mode
    # bypass. Bound them to one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]

    # Reset release is retimed by the synchronizers, so hold from the pins
    # has no meaning.
    set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
}

set first_stages [get_pins {*.stage1*/D}]

# The first stage of every two-stage synchronizer samples the other clock.
# Bound the wire to one core period so that the second stage keeps its
# settling time.
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages

# A first stage samples a signal of the other, asynchronous clock, so no
# hold relation exists at its input.
set_false_path -hold -to $first_stages

set config_words [get_cells u_csr.u_cfg_cdc.hold_*]
set status_words [get_cells u_csr.u_status_cdc.hold_snapshot*]

# The held configuration and status words have no reset and stay still while
# their request is open, and the other side copies them only after its
# synchronized request rises. Bound them like the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $config_words -to [get_clocks clk]

# The core copies the held configuration only on its synchronized request,
# long after the words settle, so no hold relation exists there.
set_false_path -hold -from $config_words -to [get_clocks clk]

# Status words cross the other way under the same rule
set_max_delay $crossing_bound -ignore_clock_latency -from $status_words -to [get_clocks axil_clk]

# The control side copies the held snapshot only on its synchronized
# request, so no hold relation exists between the two clocks there.
set_false_path -hold -from $status_words -to [get_clocks axil_clk]
