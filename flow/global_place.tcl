# ------------------------------------------------------------------------------
# global_place.tcl : global placement and scan chain stitching
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

# ---------------------------------------------------------------- first placement
# The chains are stitched by location, so a wire-length placement comes first.
global_placement -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------- scan chains
stitch_scan_chains $::env(BUILD_DIR)/scan_chains.txt
file copy -force $::env(BUILD_DIR)/scan_chains.txt $::env(BUILD_DIR)/scan_chains_placed.txt

# ---------------------------------------------------------------- timing-driven placement
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage global_place
write_verilog $::env(BUILD_DIR)/global_place.v
