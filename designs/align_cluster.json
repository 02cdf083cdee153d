{
  "top": "align_cluster",
  "files": [
    "rtl/common/align_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_cell.sv",
    "rtl/frontend/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "align_tb",
    "files": [
      "tb/align_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short +seed=1",
      "+test=tables +seed=2",
      "+test=dr01 +seed=3",
      "+test=dr06 +seed=4",
      "+test=config +seed=5",
      "+test=core_reset",
      "+test=ring_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=ring +seed=8",
      "+test=logadd +seed=9",
      "+test=saturation +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/align_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "align_lane",
    "align_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/align_cluster.mk",
    "sdc": [
      "constraints/align_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
