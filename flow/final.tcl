# ------------------------------------------------------------------------------
# final.tcl : fill, checks and the final database
# ------------------------------------------------------------------------------
source flow/setup.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose

save_stage final
file mkdir $::env(BUILD_DIR)/final
write_def $::env(BUILD_DIR)/final/$::env(DESIGN_NAME).def

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
write_verilog $::env(BUILD_DIR)/final.v
