{
  "top": "pjd",
  "files": [
    "rtl/pjd_pkg.sv",
    "rtl/pjd_sram_512x64.sv",
    "rtl/pjd_sram_64x64.sv",
    "rtl/pjd_clk_gate.sv",
    "rtl/pjd_rst_sync.sv",
    "rtl/pjd_regs.sv",
    "rtl/pjd_ctl_bridge.sv",
    "rtl/pjd_header.sv",
    "rtl/pjd_rd_arb.sv",
    "rtl/pjd_lane_fetch.sv",
    "rtl/pjd_lane_bits.sv",
    "rtl/pjd_lane_huff.sv",
    "rtl/pjd_lane_runs.sv",
    "rtl/pjd_lane_deposit.sv",
    "rtl/pjd_lane_decode.sv",
    "rtl/pjd_lane_tile.sv",
    "rtl/pjd_lane.sv",
    "rtl/pjd_rowbuf.sv",
    "rtl/pjd_seq.sv",
    "rtl/pjd_dequant.sv",
    "rtl/pjd_idct.sv",
    "rtl/pjd_wr.sv",
    "rtl/pjd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pjd_tb",
    "files": [
      "tb/pjd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +latency=40",
      "+test=sampling",
      "+test=scans",
      "+test=geometry",
      "+test=wide",
      "+test=window",
      "+test=corrupt",
      "+test=stalls",
      "+test=axi_errors +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=ctl_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pjd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pjd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
