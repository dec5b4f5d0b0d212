{
  "top": "dmsc_top",
  "files": [
    "rtl/dmsc_pkg.sv",
    "rtl/dmsc_part_pkg.sv",
    "rtl/dmsc_sync.sv",
    "rtl/dmsc_reset_sync.sv",
    "rtl/dmsc_clock_gate.sv",
    "rtl/dmsc_sram_1024x64.sv",
    "rtl/dmsc_sram_2048x64.sv",
    "rtl/dmsc_part_stats.sv",
    "rtl/dmsc_part_div.sv",
    "rtl/dmsc_part_coef.sv",
    "rtl/dmsc_part_bank.sv",
    "rtl/dmsc_part_interp.sv",
    "rtl/dmsc_part.sv",
    "rtl/dmsc_seq.sv",
    "rtl/dmsc_gain.sv",
    "rtl/dmsc_guide_lane.sv",
    "rtl/dmsc_linebuf.sv",
    "rtl/dmsc_guide.sv",
    "rtl/dmsc_bcast.sv",
    "rtl/dmsc_merge.sv",
    "rtl/dmsc_csr.sv",
    "rtl/dmsc_cfg_cdc.sv",
    "rtl/dmsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmsc_tb",
    "files": [
      "tb/dmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=config_idle",
      "+test=config_frame",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=malformed",
      "+test=enable",
      "+test=powerup",
      "+test=corners",
      "+test=scan_entry"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmsc.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "dmsc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dmsc_top/setup.tcl",
    "sdc": [
      "constraints/dmsc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "frames_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
