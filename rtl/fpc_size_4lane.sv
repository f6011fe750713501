// -----------------------------------------------------------------------------
// fpc_size_4lane.sv : build size of the four-lane derivative
// -----------------------------------------------------------------------------
// The lane count is a compile setting. The design file of each block selects
// one size package: fpc_size.sv for the released block, this one for the
// four-lane derivative.
package fpc_size;

  localparam int LANES = 4;

endpackage
