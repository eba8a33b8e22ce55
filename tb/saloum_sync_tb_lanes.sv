// The testbench on a build of another lane count, for vectors written with --lanes
module saloum_sync_tb_lanes #(
  parameter int LANES = 24
);

  saloum_sync_tb bench ();

  defparam bench.dut.LANES = LANES;

endmodule
