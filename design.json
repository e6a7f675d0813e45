{
  "top": "pantin_cgp",
  "files": [
    "rtl/cgp_pkg.sv",
    "rtl/cgp_apb_bridge.sv",
    "rtl/cgp_clock_gate.sv",
    "rtl/cgp_history.sv",
    "rtl/cgp_line_rx.sv",
    "rtl/cgp_matcher.sv",
    "rtl/cgp_matcher_row.sv",
    "rtl/cgp_matcher_score.sv",
    "rtl/cgp_matcher_sort.sv",
    "rtl/cgp_out_queue.sv",
    "rtl/cgp_pair_select.sv",
    "rtl/cgp_peak_detect.sv",
    "rtl/cgp_regs.sv",
    "rtl/cgp_reset_sync.sv",
    "rtl/cgp_ridge_filter.sv",
    "rtl/cgp_roll_kalman.sv",
    "rtl/cgp_rotate.sv",
    "rtl/cgp_sram_256x16.sv",
    "rtl/cgp_sram_512x32.sv",
    "rtl/cgp_sram_512x64.sv",
    "rtl/cgp_sync.sv",
    "rtl/cgp_track_table.sv",
    "rtl/cgp_triangulate.sv",
    "rtl/cgp_triangulate_slope.sv",
    "rtl/pantin_cgp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pantin_cgp_tb",
    "files": [
      "tb/pantin_cgp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=pairing",
      "+test=geometry",
      "+test=sets",
      "+test=queue",
      "+test=registers",
      "+test=held_pause",
      "+test=pair_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cgp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
