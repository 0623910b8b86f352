{
  "top": "maracas_wfr",
  "files": [
    "rtl/wfr_pkg.sv",
    "rtl/wfr_sync.sv",
    "rtl/wfr_clock_gate.sv",
    "rtl/wfr_clock_reset.sv",
    "rtl/wfr_sram_1p512x64.sv",
    "rtl/wfr_sram_1p256x48.sv",
    "rtl/wfr_sram_2p512x32.sv",
    "rtl/wfr_regs.sv",
    "rtl/wfr_ingest.sv",
    "rtl/wfr_window.sv",
    "rtl/wfr_coef.sv",
    "rtl/wfr_lane.sv",
    "rtl/wfr_span.sv",
    "rtl/wfr_hist_bank.sv",
    "rtl/wfr_hist.sv",
    "rtl/wfr_flush.sv",
    "rtl/maracas_wfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.40,
      "target_ns": 7.40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfr_tb",
    "files": [
      "tb/wfr_stim.sv",
      "tb/wfr_model.sv",
      "tb/wfr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sweep +seed=2",
      "+test=hazard +seed=3",
      "+test=flush +seed=4",
      "+test=core_reset +seed=5",
      "+test=lite_reset +seed=6",
      "+test=malformed +seed=7",
      "+test=coef +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11 +resets",
      "+test=random +seed=12 +resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wfr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
