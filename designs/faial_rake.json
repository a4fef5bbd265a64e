{
  "top": "faial_rake",
  "files": [
    "rtl/rake_pkg.sv",
    "rtl/rake_sram_2p256x32.sv",
    "rtl/rake_sram_sp256x32.sv",
    "rtl/rake_sram_sp512x32.sv",
    "rtl/rake_clock_gate.sv",
    "rtl/rake_clock_mux.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/cluster_delay.sv",
    "rtl/cluster_window.sv",
    "rtl/rake_finger.sv",
    "rtl/cluster_sum.sv",
    "rtl/cluster_cfg.sv",
    "rtl/rake_cluster.sv",
    "rtl/rake_sample_in.sv",
    "rtl/rake_agc.sv",
    "rtl/rake_capture.sv",
    "rtl/rake_profile.sv",
    "rtl/rake_packet_ctrl.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_dfe.sv",
    "rtl/rake_axi.sv",
    "rtl/rake_clock.sv",
    "rtl/faial_rake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_bb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faial_rake_tb",
    "files": [
      "tb/faial_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=review",
      "+test=requests",
      "+test=reset_bb",
      "+test=reset_cfg",
      "+test=reset_both +seed=1",
      "+test=registers",
      "+test=capture",
      "+test=agc",
      "+test=profiles",
      "+test=capture_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "rake_cluster"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/faial_rake/config.mk",
    "sdc": [
      "constraints/faial_rake/func.sdc",
      "constraints/faial_rake/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
