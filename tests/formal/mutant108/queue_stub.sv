// -----------------------------------------------------------------------------
// queue_stub.sv : queue macro cut for the mutant 108 proof
// -----------------------------------------------------------------------------
// Both lanes of the miter read the one free word of the miter's top, and the
// miter compares the pins of both macros. The word can change in every cycle,
// which covers every content and read timing of the real macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  assign rd_out = mutant108_miter.queue_data;

endmodule
