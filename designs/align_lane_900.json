{
  "top": "align_lane",
  "files": [
    "build/grade900/rtl/common/align_pkg.sv",
    "build/grade900/rtl/common/clock_gate.sv",
    "build/grade900/rtl/common/sram_256x128.sv",
    "build/grade900/rtl/common/sram_256x32.sv",
    "build/grade900/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "align_tb",
    "files": [
      "build/grade900/rtl/common/sync_cell.sv",
      "build/grade900/rtl/frontend/*.sv",
      "build/grade900/rtl/top/*.sv",
      "tb/align_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +eco",
      "+test=short +seed=1 +eco",
      "+test=tables +seed=2 +eco",
      "+test=dr01 +seed=3 +eco",
      "+test=dr06 +seed=4 +eco",
      "+test=config +seed=5 +eco",
      "+test=core_reset +eco",
      "+test=ring_reset +seed=6 +eco",
      "+test=reset_sweep +seed=7 +eco",
      "+test=ring +seed=8 +eco",
      "+test=logadd +seed=9 +eco",
      "+test=saturation +seed=10 +eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/align_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/align_lane.mk",
    "sdc": [
      "constraints/align_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
