{
  "top": "rti_tile",
  "files": [
    "rtl/rti_tile.sv",
    "rtl/rti_tile_bank.sv",
    "rtl/rti_tile_lane.sv",
    "rtl/rti_tile_multiplier.sv",
    "rtl/rti_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kickapoo_rti_tb",
    "files": [
      "rtl/kickapoo_rti.sv",
      "rtl/rti_cluster_intake.sv",
      "rtl/rti_feeder.sv",
      "rtl/rti_frame_queue.sv",
      "rtl/rti_hit_writer.sv",
      "rtl/rti_intake.sv",
      "rtl/rti_merge.sv",
      "rtl/rti_normalize.sv",
      "rtl/rti_ray_intake.sv",
      "rtl/rti_reciprocal.sv",
      "rtl/rti_reduce.sv",
      "rtl/rti_register_ring.sv",
      "rtl/rti_regs.sv",
      "rtl/rti_reset_sync.sv",
      "rtl/rti_ring_bridge.sv",
      "rtl/rti_ring_node.sv",
      "rtl/rti_setup.sv",
      "rtl/rti_setup_compressor.sv",
      "rtl/rti_setup_fetch.sv",
      "rtl/rti_setup_lane.sv",
      "rtl/rti_setup_leading_one.sv",
      "rtl/rti_setup_multiplier.sv",
      "rtl/rti_setup_negate.sv",
      "rtl/rti_setup_output.sv",
      "rtl/rti_sram_256x32.sv",
      "rtl/rti_sram_256x64.sv",
      "rtl/rti_sync.sv",
      "tb/kickapoo_rti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rti_tile.sdc"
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
