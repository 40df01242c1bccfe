{
  "top": "azores_mv",
  "files": [
    "rtl/azores_mv_pkg.sv",
    "rtl/acc_sram.sv",
    "rtl/tile_sram.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/line_input.sv",
    "rtl/hfilter.sv",
    "rtl/vaccum.sv",
    "rtl/tile_writer.sv",
    "rtl/bank_slice.sv",
    "rtl/compositor.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank_west.sv",
    "rtl/reg_bank_east.sv",
    "rtl/azores_mv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.561,
      "target_ns": 11.561
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "azores_mv_tb",
    "files": [
      "tb/azores_mv_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=register_reset",
      "+test=sram_pairs",
      "+test=malformed",
      "+test=backpressure",
      "+test=register_map",
      "+test=handover",
      "+test=overlays",
      "+test=fields"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/azores_mv_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
