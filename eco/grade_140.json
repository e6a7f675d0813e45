{
  "top": "pantin_cgp",
  "files": [
    "build/g140/src/rtl/cgp_pkg.sv",
    "build/g140/src/rtl/cgp_apb_bridge.sv",
    "build/g140/src/rtl/cgp_clock_gate.sv",
    "build/g140/src/rtl/cgp_history.sv",
    "build/g140/src/rtl/cgp_line_rx.sv",
    "build/g140/src/rtl/cgp_matcher.sv",
    "build/g140/src/rtl/cgp_matcher_row.sv",
    "build/g140/src/rtl/cgp_matcher_score.sv",
    "build/g140/src/rtl/cgp_matcher_sort.sv",
    "build/g140/src/rtl/cgp_out_queue.sv",
    "build/g140/src/rtl/cgp_pair_select.sv",
    "build/g140/src/rtl/cgp_peak_detect.sv",
    "build/g140/src/rtl/cgp_regs.sv",
    "build/g140/src/rtl/cgp_reset_sync.sv",
    "build/g140/src/rtl/cgp_ridge_filter.sv",
    "build/g140/src/rtl/cgp_roll_kalman.sv",
    "build/g140/src/rtl/cgp_rotate.sv",
    "build/g140/src/rtl/cgp_sram_256x16.sv",
    "build/g140/src/rtl/cgp_sram_512x32.sv",
    "build/g140/src/rtl/cgp_sram_512x64.sv",
    "build/g140/src/rtl/cgp_sync.sv",
    "build/g140/src/rtl/cgp_track_table.sv",
    "build/g140/src/rtl/cgp_triangulate.sv",
    "build/g140/src/rtl/cgp_triangulate_slope.sv",
    "build/g140/src/rtl/pantin_cgp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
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
      "build/g140/src/tb/pantin_cgp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g140/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=latency +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=resets +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=pairing +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=geometry +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=sets +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=queue +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=registers +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=wear +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=wear_limit +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=matcher_ties +cases=build/g140/src/tests/cases +period_ns=7.142",
      "+test=wear_layers +cases=build/g140/src/tests/cases +period_ns=7.142"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/g140/src/model/cgp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/grade_140_config.mk",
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
