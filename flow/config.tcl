# ----------------------------------------------------------------------------
# config.tcl
# Layout flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths and libraries
# ----------------------------------------------------------------------------
set design_top   [expr {[info exists ::env(TXE_TOP)] && $::env(TXE_TOP) ne "" ? $::env(TXE_TOP) : "txe_top"}]
set build_dir    [expr {[info exists ::env(TXE_BUILD)] ? $::env(TXE_BUILD) : "build/txe"}]
set netlist_file [expr {[info exists ::env(TXE_NETLIST)] ? $::env(TXE_NETLIST) : "$build_dir/synth.v"}]
set sdc_file     [expr {[info exists ::env(TXE_SDC)] ? $::env(TXE_SDC) : "constraints/txe.sdc"}]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) flow
}

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib     $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_names  {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set macro_lefs   {}
set macro_libs   {}
foreach name $macro_names {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$name.lef
    lappend macro_libs $kit_dir/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}

# Fast corner, from the clock tree on
set cell_lib_fast   $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_libs_fast {}
foreach name $macro_names {
    lappend macro_libs_fast $kit_dir/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib
}

# Extraction rules of the kit's own flow, which sign-off also reads. Estimates follow them from
# the first stage, since the layer values of the LEF put wire capacitance near half of extraction.
set rc_rules        $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Steps that need the router's own commands are sourced from the tools folder.
set hook_dir [expr {[info exists ::env(TXE_HOOKS)] ? $::env(TXE_HOOKS) : "tools/hooks"}]

# Runs repeat exactly only at a fixed thread count. The make variable, when given on the
# command line, reaches the stages through the environment.
set thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Seven lanes: caches of lanes 0 to 2 on the north edge, 3 to 6 on the south edge
set lane_count         7
set north_lanes        3
# Outline frozen at RTL freeze, from 62% starting utilization at an aspect of 1.6. The core
# edges lie on the site and row grid.
set core_llx           10.08
set core_lly           11.34
set core_width         2750.40
set core_height        1719.90
set die_width          2770.56
set die_height         1742.58
set site_name          CoreSite
set site_width         0.48
set row_height         3.78
set macro_halo         20.0
set macro_channel      60.0
set stage_channel      100.0
set capture_density    0.5
# Pins take two layers on each edge, so one pin needs about half a micron of edge.
set pin_pitch          0.5
set pin_layers_hor     {Metal3 Metal5}
set pin_layers_ver     {Metal2 Metal4}
set clock_pin_layer    Metal4
set clock_pin_size     {0.2 0.72}
# Pins frozen at release 1.1: the shapes of its LEF abstract. A part of
# another outline takes its pin order from pin_order_lef instead.
set released_lef       views/eco1/txe_top.lef
set pin_order_lef      ""

# Tracks on the cell grid (0.48 by 0.42) on both axes of Metal1 to Metal5, since the LEF pitches miss it.
set track_pitch_x      0.48
set track_pitch_y      0.42
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}

# Flops and their scan twins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.44
set strap_layer        TopMetal1
set strap_width        4.0
set strap_pitch        100.0
set strap_offset       30.0
set macro_stripe_width 3.0
set macro_stripe_pitch 30.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built of sg13g2_buf_8 and sg13g2_buf_16 alone. Stages of sg13g2_buf_2 and
# sg13g2_buf_4 took 0.18 to 0.20 ns each at the slow corner even on small loads, and left the
# routed insertion at 2.68 and 2.55 ns against 2.47 ns without them.
set tree_buffers       {sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer   sg13g2_buf_16
# Leaf clusters of 60 um broke the gated groups behind the lane gates into clusters of one to
# three registers, and the extra levels took the lanes over the insertion cap. The tree's depth
# also jumps between close spans (115 and 125 um cost 0.2 to 0.4 ns against 120 um), so the
# tree is tried at each span of the list and built at the one with the earliest last arrival.
set tree_cluster_size  8
set tree_cluster_spans {100.0 120.0 140.0}
set tree_max_skew      0.15

# Leaf clusters are driven by sg13g2_buf_8 at a slew aim on register clock pins relaxed
# to 150 ps (slow corner), which is about 100 ps at the typical corner against the
# 150 ps limit there.
set tree_leaf_buffer   sg13g2_buf_8
set tree_max_slew      0.150

set gate_buffer        sg13g2_buf_4
# A gate drives up to 27 fF itself: sg13g2_slgcp_1 then gives about 0.19 ns of slew at the
# slow corner and 0.12 ns at the typical one, under the 0.15 ns clock slew limit there.
set gate_load_limit    0.027
# Every tree buffer below the root, the root buffers behind gates included, takes the
# smallest size that drives its load (pF, estimated before routing and scaled by the
# load factor to what routing gives), since the builder sizes for its slew aim
# alone and most of the tree toggles at full rate. The sizes are evened out again
# afterwards, and the builder's sizes come back on the clock path of each register
# left later than the mean by more than the margin (ns), so that the insertion stays
# under its cap.
set tree_buffer_sizes  {0.050 sg13g2_buf_4 0.100 sg13g2_buf_8 1000 sg13g2_buf_16}
set tree_buffer_order  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_load_factor   1.3
set late_register_margin 0.02
set wire_load_pf_per_um 0.00015
set trunk_levels       3
# Antenna diodes beside each gate input on a trunk net
set trunk_diodes_per_pin 3
set trunk_layers       Metal5-TopMetal1

# SRAM clock pins run ahead of the register mean, which covers their input hold and gives
# the read path the same time. Repeaters of their own branch stand this far apart.
set sram_buffer        sg13g2_buf_16
set sram_repeater_step 700.0

# Hold is repaired at both corners with a margin for extraction.
set setup_margin       0.05
set hold_margin        0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-TopMetal1
set layer_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_limit  0.1
# Register clock-pin slew that a clock buffer may leave on the global route at
# the slow corner. Routing adds up to about 15% to the global route's figure,
# and the typical corner reads about 0.68 of the slow one, against the 150 ps
# limit there.
set clock_pin_slew_limit 0.170
# Routed length of a register clock net above which its buffer grows a size
# (um): a leaf routed round the staging SRAMs carried 1,300 um and left 154 ps
# at the typical corner.
set routed_clock_wire_limit 500

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density      0.70
set place_seed         1
set start_fanout       16
set port_buffer        sg13g2_buf_4
set hold_port_nets     0
set scan_chains_core   16
set scan_chains_axil   1
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
# Fill cells only, because the decap cells break the kit's rule M1.b.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set route_time_limit   3600
# Margins of the repair on the extracted routed design (ns)
set routed_setup_margin 0.02
set routed_hold_margin  0.03

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spare groups stand on a grid over the core, so that a metal-only change finds one
# within spare_reach of every point of the rows. The grid keeps spare_margin in hand for
# the groups that move off macros, capture rows and the clock root.
set spare_reach        150.0
set spare_margin       15.0
set spare_sample       10.0
# Name, cell, count and input level of each gate of a group
set spare_cells {
    inv   sg13g2_inv_1     2  low
    nand  sg13g2_nand2_1   2  high
    nor   sg13g2_nor2_1    2  low
    aoi   sg13g2_a21oi_1   1  high
    mux   sg13g2_mux2_1    1  low
    buf   sg13g2_buf_2     2  low
}
set spare_flop         sg13g2_sdfrbpq_1
set spare_flop_pins    {D low SCD low SCE low RESET_B high}
set spare_tie_low      sg13g2_tielo
set spare_tie_high     sg13g2_tiehi
# The SDC's fanout limit of 8 holds on tie nets too, so a group takes two tie-low cells.
set spare_tie_fanout   8
set spare_gate_pattern sg13g2_slgcp_*
# Half width and height of the area above the clock pin that holds the tree's root and
# the roots of the SRAM clock branches
set spare_root_keepout {300.0 40.0}
