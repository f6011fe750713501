# ------------------------------------------------------------------------------
# final.tcl : fill, final database and hand-off netlist
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/spares.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ---------------------------------------------------------------- database
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_spare_list $::env(BUILD_DIR)/spares_inserted.txt $final_dir/$::env(DESIGN_NAME)_spares.txt

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $final_dir/$::env(DESIGN_NAME)_$corner.spef
}
