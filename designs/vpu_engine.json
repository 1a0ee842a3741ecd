{
  "top": "vpu_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/vpu_arith.v",
    "rtl/vpu_controller.v",
    "rtl/vpu_engine.v",
    "rtl/vpu_frontend.v",
    "rtl/vpu_loadstore.v",
    "rtl/vpu_mx_add.v",
    "rtl/vpu_mx_align.v",
    "rtl/vpu_mx_fp4.v",
    "rtl/vpu_mx_lane.v",
    "rtl/vpu_mx_lzc.v",
    "rtl/vpu_mx_place.v",
    "rtl/vpu_mx_products.v",
    "rtl/vpu_mx_round.v",
    "rtl/vpu_regfile.v",
    "rtl/vpu_regfile_macro.v",
    "rtl/vpu_slice.v",
    "rtl/vpu_slide.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_vpu_cluster",
    "instance": "dut.u_engine0",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/vpu_axi_port.v",
      "rtl/vpu_cluster.v",
      "rtl/vpu_l1_bank.v",
      "rtl/vpu_l1_crossbar.v",
      "rtl/vpu_ring_crossing_core.v",
      "rtl/vpu_ring_crossing_ring.v",
      "rtl/vpu_ring_node.v",
      "rtl/vpu_ring_regs.v",
      "models/fakeregfile_64x64.v",
      "models/fakeram_256x64.v",
      "tb/vpu_ref_pkg.sv",
      "tb/vpu_tb_pkg.sv",
      "tb/vpu_core_agent.sv",
      "tb/axi_manager.sv",
      "tb/ring_master.sv",
      "tb/tb_vpu_cluster.sv"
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
      "+test=scale_fetch",
      "+test=idle",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/vpu_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpu_engine.func.sdc"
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
