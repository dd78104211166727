{
  "top": "ilion_sed",
  "files": [
    "rtl/sed_pkg.sv",
    "rtl/sed_clock_gate.sv",
    "rtl/sed_reset_sync.sv",
    "rtl/sed_clock_divider.sv",
    "rtl/sed_sram_1p_512x64.sv",
    "rtl/sed_sram_2p_256x32.sv",
    "rtl/sed_sram_1p_256x16.sv",
    "rtl/sed_capture.sv",
    "rtl/sed_matched_filter.sv",
    "rtl/sed_peak_finder.sv",
    "rtl/sed_compaction.sv",
    "rtl/sed_ring_counter.sv",
    "rtl/sed_ring_register.sv",
    "rtl/sed_ring_queue.sv",
    "rtl/sed_ring_update.sv",
    "rtl/sed_seam_pool.sv",
    "rtl/sed_window_bank.sv",
    "rtl/sed_ring_merge.sv",
    "rtl/sed_event_path.sv",
    "rtl/sed_registers.sv",
    "rtl/ilion_sed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sed_tb",
    "files": [
      "tb/sed_model.sv",
      "tb/sed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr6",
      "+test=resets",
      "+test=dr8",
      "+test=registers",
      "+test=backpressure",
      "+test=dr9",
      "+test=frontend"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sed_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/ilion_sed_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_columns_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
