{
  "top": "pantin_cgp",
  "files": [
    "build/eco1/src/rtl/cgp_pkg.sv",
    "build/eco1/src/rtl/cgp_apb_bridge.sv",
    "build/eco1/src/rtl/cgp_clock_gate.sv",
    "build/eco1/src/rtl/cgp_history.sv",
    "build/eco1/src/rtl/cgp_line_rx.sv",
    "build/eco1/src/rtl/cgp_matcher.sv",
    "build/eco1/src/rtl/cgp_matcher_row.sv",
    "build/eco1/src/rtl/cgp_matcher_score.sv",
    "build/eco1/src/rtl/cgp_matcher_sort.sv",
    "build/eco1/src/rtl/cgp_out_queue.sv",
    "build/eco1/src/rtl/cgp_pair_select.sv",
    "build/eco1/src/rtl/cgp_peak_detect.sv",
    "build/eco1/src/rtl/cgp_regs.sv",
    "build/eco1/src/rtl/cgp_reset_sync.sv",
    "build/eco1/src/rtl/cgp_ridge_filter.sv",
    "build/eco1/src/rtl/cgp_roll_kalman.sv",
    "build/eco1/src/rtl/cgp_rotate.sv",
    "build/eco1/src/rtl/cgp_sram_256x16.sv",
    "build/eco1/src/rtl/cgp_sram_512x32.sv",
    "build/eco1/src/rtl/cgp_sram_512x64.sv",
    "build/eco1/src/rtl/cgp_sync.sv",
    "build/eco1/src/rtl/cgp_track_table.sv",
    "build/eco1/src/rtl/cgp_triangulate.sv",
    "build/eco1/src/rtl/cgp_triangulate_slope.sv",
    "build/eco1/src/rtl/pantin_cgp.sv"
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
      "build/eco1/src/tb/pantin_cgp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=latency +cases=build/eco1/src/tests/cases",
      "+test=resets +cases=build/eco1/src/tests/cases",
      "+test=pairing +cases=build/eco1/src/tests/cases",
      "+test=geometry +cases=build/eco1/src/tests/cases",
      "+test=sets +cases=build/eco1/src/tests/cases",
      "+test=queue +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases",
      "+test=wear +cases=build/eco1/src/tests/cases",
      "+test=wear_limit +cases=build/eco1/src/tests/cases",
      "+test=matcher_ties +cases=build/eco1/src/tests/cases",
      "+test=wear_layers +cases=build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/cgp_model.py",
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
