{
  "top": "ondes_plx",
  "files": [
    "rtl/plx_sync.sv",
    "rtl/plx_reset_sync.sv",
    "rtl/plx_clock_gate.sv",
    "rtl/plx_revision.sv",
    "rtl/plx_sram_sp512x64.sv",
    "rtl/plx_sram_2p256x32.sv",
    "rtl/plx_sram_sp256x64.sv",
    "rtl/plx_regs.sv",
    "rtl/plx_ssr_cdc.sv",
    "rtl/plx_video_in.sv",
    "rtl/plx_cfar_lane.sv",
    "rtl/plx_doppler_combine.sv",
    "rtl/plx_detect.sv",
    "rtl/plx_plot_former.sv",
    "rtl/plx_ssr_assoc.sv",
    "rtl/plx_plot_out.sv",
    "rtl/ondes_plx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "ssr_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ssr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ondes_plx_tb",
    "files": [
      "tb/ondes_plx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ssr",
      "+test=resets",
      "+test=clear",
      "+test=clear_gap",
      "+test=config",
      "+test=protocol",
      "+test=review_runs",
      "+test=review_cells",
      "+test=stretches",
      "+test=random"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/plx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ondes_plx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_range_cell",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
