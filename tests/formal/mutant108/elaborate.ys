# ------------------------------------------------------------------------------
# elaborate.ys : the lane's netlist as the mutants are drawn from it
# ------------------------------------------------------------------------------
read_verilog -sv -lib macros.v
read_slang --top fpc_lane fpc_pkg.sv fpc_clock_gate.sv fpc_sram_sp_256x128.sv fpc_lane.sv
proc
opt_clean
write_json lane.json
