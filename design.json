{
  "top": "kickapoo_rti",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "kickapoo_rti_tb",
    "files": [
      "tb/kickapoo_rti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=ties",
      "+test=shadow",
      "+test=small",
      "+test=mismatch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rti_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rti_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kickapoo_rti.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
