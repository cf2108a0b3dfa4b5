// -----------------------------------------------------------------------------
// kohala_lzd_lanes6_tb.sv   Testbench top with the design at LANES = 6
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module kohala_lzd_lanes6_tb;

  kohala_lzd_tb bench ();

  defparam bench.dut.LANES = 6;

endmodule
