{
  "top": "txe_top",
  "files": [
    "rtl/txe_sync.sv",
    "rtl/txe_reset_sync.sv",
    "rtl/txe_clock_gate.sv",
    "rtl/txe_sram_256x32.sv",
    "rtl/txe_sram_256x48.sv",
    "rtl/txe_sram_256x64.sv",
    "rtl/txe_cfg_cdc.sv",
    "rtl/txe_status_cdc.sv",
    "rtl/txe_csr.sv",
    "rtl/txe_lane_store.sv",
    "rtl/txe_histogram.sv",
    "rtl/txe_refresh.sv",
    "rtl/txe_cluster.sv",
    "rtl/txe_cache.sv",
    "rtl/txe_lane.sv",
    "rtl/txe_dist.sv",
    "rtl/txe_merge.sv",
    "rtl/txe_pack.sv",
    "rtl/txe_stage.sv",
    "rtl/txe_dct_out.sv",
    "rtl/txe_fifo.sv",
    "rtl/txe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "axil_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txe_tb",
    "files": [
      "tb/txe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=cache",
      "+test=config",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=reset_length",
      "+test=random",
      "+test=clear",
      "+test=clear_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/txe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
