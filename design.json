{
  "top": "sea",
  "files": [
    "rtl/sea_sync.sv",
    "rtl/sea_reset_sync.sv",
    "rtl/sea_revision_bit.sv",
    "rtl/sea_clock_gate.sv",
    "rtl/sea_sram_256x64.sv",
    "rtl/sea_sram_256x32.sv",
    "rtl/sea_setpoint.sv",
    "rtl/sea_input.sv",
    "rtl/sea_history.sv",
    "rtl/sea_profile.sv",
    "rtl/sea_mac.sv",
    "rtl/sea_post.sv",
    "rtl/sea_seq.sv",
    "rtl/sea_reg_file.sv",
    "rtl/sea_reg_bridge.sv",
    "rtl/sea.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sea_tb",
    "files": [
      "tb/sea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate480k",
      "+test=stall65,flagcount +seed=1",
      "+test=stall65,flagreset +seed=2",
      "+test=stall496 +seed=3",
      "+test=bringup",
      "+test=swaps,flagrestart +seed=4",
      "+test=boundary,flaglimits +seed=5",
      "+test=resets,flagrestart,heldfields +seed=6",
      "+test=regreset,flagcount,heldrepeat +seed=7",
      "+test=extremes +seed=8",
      "+test=fields,flagsat +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sea_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sea_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
