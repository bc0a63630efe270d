{
  "top": "tarland_lsu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_tarland_lsu",
    "files": [
      "tb/lsu_sram_fault_pkg.sv",
      "tb/lsu_ref_pkg.sv",
      "tb/lsu_bench_pkg.sv",
      "tb/tb_tarland_lsu.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=hazards",
      "+test=full_warp",
      "+test=ecc",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_min +seed=3",
      "+test=reset_copy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "lsu_frontend",
    "lsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tarland_lsu/config.mk",
    "sdc": [
      "flow/sdc/tarland_lsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instructions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
