{
  "top": "rake_cluster",
  "files": [
    "rtl/rake_pkg.sv",
    "rtl/rake_sram_2p256x32.sv",
    "rtl/rake_clock_gate.sv",
    "rtl/cluster_delay.sv",
    "rtl/cluster_window.sv",
    "rtl/rake_finger.sv",
    "rtl/cluster_sum.sv",
    "rtl/cluster_cfg.sv",
    "rtl/rake_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rake_cluster_tb",
    "files": [
      "tb/rake_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rake_cluster/config.mk",
    "sdc": [
      "constraints/rake_cluster/func.sdc",
      "constraints/rake_cluster/shift.sdc"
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
