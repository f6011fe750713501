# ------------------------------------------------------------------------------
# place.tcl : electrical repair and detailed placement
# ------------------------------------------------------------------------------
source flow/setup.tcl

# ---------------------------------------------------------------- repair
# Every port that switches gets a buffer of its own at the edge.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- flow checks
# The flow stops on an untimed endpoint or port and on a supply cut off from
# its pins.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
  error "constraints leave endpoints or ports untimed"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage place
write_verilog $::env(BUILD_DIR)/place.v
