# ------------------------------------------------------------------------------
# lockstep.ys : original and tested lane copies, register by register
# ------------------------------------------------------------------------------
read_verilog -sv -lib macros.v
read_slang --top fpc_lane_original --top fpc_lane_mutant fpc_pkg.sv fpc_clock_gate.sv fpc_sram_sp_256x128.sv original.sv mutant.sv
proc

# Macro pins as ports, memories as flops
delete t:ICGx1_ASAP7_75t_R
expose -evert t:fakeram_256x128
memory -nomap
memory_map
opt_clean

# Equal state in one cycle gives equal state and outputs in the next
equiv_make fpc_lane_original fpc_lane_mutant lockstep
hierarchy -top lockstep
equiv_simple
equiv_induct -seq 1
equiv_status
