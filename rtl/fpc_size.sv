// -----------------------------------------------------------------------------
// fpc_size.sv : build size of the released block (three lanes)
// -----------------------------------------------------------------------------
// The lane count is a compile setting. The design file of each block selects
// one size package: this one for the released block, fpc_size_4lane.sv for
// the four-lane derivative.
package fpc_size;

  localparam int LANES = 3;

endpackage
