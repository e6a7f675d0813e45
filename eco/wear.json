{
  "top": "pantin_cgp",
  "files": [
    "build/wear/src/rtl/cgp_pkg.sv",
    "build/wear/src/rtl/cgp_apb_bridge.sv",
    "build/wear/src/rtl/cgp_clock_gate.sv",
    "build/wear/src/rtl/cgp_history.sv",
    "build/wear/src/rtl/cgp_line_rx.sv",
    "build/wear/src/rtl/cgp_matcher.sv",
    "build/wear/src/rtl/cgp_matcher_row.sv",
    "build/wear/src/rtl/cgp_matcher_score.sv",
    "build/wear/src/rtl/cgp_matcher_sort.sv",
    "build/wear/src/rtl/cgp_out_queue.sv",
    "build/wear/src/rtl/cgp_pair_select.sv",
    "build/wear/src/rtl/cgp_peak_detect.sv",
    "build/wear/src/rtl/cgp_regs.sv",
    "build/wear/src/rtl/cgp_reset_sync.sv",
    "build/wear/src/rtl/cgp_ridge_filter.sv",
    "build/wear/src/rtl/cgp_roll_kalman.sv",
    "build/wear/src/rtl/cgp_rotate.sv",
    "build/wear/src/rtl/cgp_sram_256x16.sv",
    "build/wear/src/rtl/cgp_sram_512x32.sv",
    "build/wear/src/rtl/cgp_sram_512x64.sv",
    "build/wear/src/rtl/cgp_sync.sv",
    "build/wear/src/rtl/cgp_track_table.sv",
    "build/wear/src/rtl/cgp_triangulate.sv",
    "build/wear/src/rtl/cgp_triangulate_slope.sv",
    "build/wear/src/rtl/pantin_cgp.sv"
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
      "build/wear/src/tb/pantin_cgp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wear/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/wear/src/tests/cases",
      "+test=latency +cases=build/wear/src/tests/cases",
      "+test=resets +cases=build/wear/src/tests/cases",
      "+test=pairing +cases=build/wear/src/tests/cases",
      "+test=geometry +cases=build/wear/src/tests/cases",
      "+test=sets +cases=build/wear/src/tests/cases",
      "+test=queue +cases=build/wear/src/tests/cases",
      "+test=registers +cases=build/wear/src/tests/cases",
      "+test=wear +cases=build/wear/src/tests/cases",
      "+test=wear_limit +cases=build/wear/src/tests/cases",
      "+test=wear_widths +cases=build/wear/src/tests/cases",
      "+test=matcher_ties +cases=build/wear/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/wear/src/model/cgp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/wear_config.mk",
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
