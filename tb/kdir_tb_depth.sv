// Table depth of the design under the testbench, for runs at depths other than the default.
module kdir_tb_depth #(
  parameter int TXN_DEPTH = 16
);
  defparam kdir_tb.dut.TXN_DEPTH = TXN_DEPTH;
endmodule
