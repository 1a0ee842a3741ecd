{
  "top": "vpu_cluster",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/vpu_arith.v",
    "build/eco/src/rtl/vpu_axi_port.v",
    "build/eco/src/rtl/vpu_cluster.v",
    "build/eco/src/rtl/vpu_controller.v",
    "build/eco/src/rtl/vpu_engine.v",
    "build/eco/src/rtl/vpu_frontend.v",
    "build/eco/src/rtl/vpu_l1_bank.v",
    "build/eco/src/rtl/vpu_l1_crossbar.v",
    "build/eco/src/rtl/vpu_loadstore.v",
    "build/eco/src/rtl/vpu_mx_add.v",
    "build/eco/src/rtl/vpu_mx_align.v",
    "build/eco/src/rtl/vpu_mx_fp4.v",
    "build/eco/src/rtl/vpu_mx_lane.v",
    "build/eco/src/rtl/vpu_mx_lzc.v",
    "build/eco/src/rtl/vpu_mx_place.v",
    "build/eco/src/rtl/vpu_mx_products.v",
    "build/eco/src/rtl/vpu_mx_round.v",
    "build/eco/src/rtl/vpu_regfile.v",
    "build/eco/src/rtl/vpu_regfile_macro.v",
    "build/eco/src/rtl/vpu_ring_crossing_core.v",
    "build/eco/src/rtl/vpu_ring_crossing_ring.v",
    "build/eco/src/rtl/vpu_ring_node.v",
    "build/eco/src/rtl/vpu_ring_regs.v",
    "build/eco/src/rtl/vpu_slice.v",
    "build/eco/src/rtl/vpu_slide.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "tb_vpu_cluster",
    "files": [
      "models/fakeregfile_64x64.v",
      "models/fakeram_256x64.v",
      "build/eco/src/tb/vpu_ref_pkg.sv",
      "build/eco/src/tb/vpu_tb_pkg.sv",
      "build/eco/src/tb/vpu_core_agent.sv",
      "build/eco/src/tb/axi_manager.sv",
      "build/eco/src/tb/ring_master.sv",
      "build/eco/src/tb/tb_vpu_cluster.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mx_numeric.hex",
      "tests/cases/workload.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=axi",
      "+test=partial",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=latency",
      "+test=idle",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/vpu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "vpu_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpu_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mxfp8_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
