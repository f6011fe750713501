// -----------------------------------------------------------------------------
// lane3_sum_unknown.sv : lane 3 accumulator forced unknown
// -----------------------------------------------------------------------------
// Deliberate test bug: after the core reset the accumulator of lane 3 is
// forced unknown, as if its clock gate had missed the reset.
module fpc_xcheck_lane3_unknown;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    @(posedge fpc_xcheck_tb.rst_n);
    force fpc_xcheck_tb.dut.g_lane[3].u_lane.sum = 'x;
  end

endmodule

bind fpc_xcheck_tb fpc_xcheck_lane3_unknown u_lane3_unknown ();
