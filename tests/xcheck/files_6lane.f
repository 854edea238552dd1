// ----------------------------------------------------------------------------
// files_6lane.f
// Four-state check bench of the six-lane derivative
// ----------------------------------------------------------------------------

+define+FUNCTIONAL
+define+TXE_SIX_LANES
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/txe_sync.sv
rtl/txe_reset_sync.sv
rtl/txe_clock_gate.sv
rtl/txe_sram_256x32.sv
rtl/txe_sram_256x48.sv
rtl/txe_sram_256x64.sv
rtl/txe_cfg_cdc.sv
rtl/txe_status_cdc.sv
rtl/txe_csr.sv
rtl/txe_lane_store.sv
rtl/txe_histogram.sv
rtl/txe_refresh.sv
rtl/txe_cluster.sv
rtl/txe_cache.sv
rtl/txe_lane.sv
rtl/txe_dist.sv
rtl/txe_merge.sv
rtl/txe_pack.sv
rtl/txe_stage.sv
rtl/txe_dct_out.sv
rtl/txe_fifo.sv
rtl/txe_top.sv
tests/xcheck/txe_xcheck_tb.sv
