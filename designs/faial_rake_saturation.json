{
  "top": "faial_rake",
  "files": [
    "build/eco/saturation/rtl/rake_pkg.sv",
    "build/eco/saturation/rtl/rake_sram_2p256x32.sv",
    "build/eco/saturation/rtl/rake_sram_sp256x32.sv",
    "build/eco/saturation/rtl/rake_sram_sp512x32.sv",
    "build/eco/saturation/rtl/rake_clock_gate.sv",
    "build/eco/saturation/rtl/rake_clock_mux.sv",
    "build/eco/saturation/rtl/rake_reset_sync.sv",
    "build/eco/saturation/rtl/cluster_delay.sv",
    "build/eco/saturation/rtl/cluster_window.sv",
    "build/eco/saturation/rtl/rake_finger.sv",
    "build/eco/saturation/rtl/cluster_sum.sv",
    "build/eco/saturation/rtl/cluster_cfg.sv",
    "build/eco/saturation/rtl/rake_cluster.sv",
    "build/eco/saturation/rtl/rake_sample_in.sv",
    "build/eco/saturation/rtl/rake_agc.sv",
    "build/eco/saturation/rtl/rake_capture.sv",
    "build/eco/saturation/rtl/rake_profile.sv",
    "build/eco/saturation/rtl/rake_packet_ctrl.sv",
    "build/eco/saturation/rtl/rake_combiner.sv",
    "build/eco/saturation/rtl/rake_dfe.sv",
    "build/eco/saturation/rtl/rake_axi.sv",
    "build/eco/saturation/rtl/rake_clock.sv",
    "build/eco/saturation/rtl/faial_rake.sv"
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
      "build/eco/saturation/tb/faial_rake_tb.sv"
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
