module tb_lanes #(
  parameter int LANES = 2
);

  tb_vpu_cluster tb_vpu_cluster ();

  // every engine, the design's sources unchanged
  defparam tb_vpu_cluster.dut.u_engine0.LANES = LANES;
  defparam tb_vpu_cluster.dut.u_engine1.LANES = LANES;
  defparam tb_vpu_cluster.dut.u_engine2.LANES = LANES;
  defparam tb_vpu_cluster.dut.u_engine3.LANES = LANES;

  initial tb_vpu_cluster.engine_lanes = LANES;

endmodule
