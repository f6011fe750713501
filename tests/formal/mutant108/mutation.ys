# ------------------------------------------------------------------------------
# mutation.ys : netlist mutant 108 against the patched RTL
# ------------------------------------------------------------------------------
read_json netlist.json
rename fpc_lane netlist
read_slang --top fpc_lane fpc_pkg.sv fpc_clock_gate.sv fpc_sram_sp_256x128.sv patched.sv
proc

# Kit cells as ports, memories as flops
expose -evert t:ICGx1_ASAP7_75t_R t:fakeram_256x128
memory -nomap
memory_map
opt_clean

equiv_make netlist fpc_lane mutation
hierarchy -top mutation
equiv_simple
equiv_induct -seq 1
equiv_status -assert
