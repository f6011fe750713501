# ------------------------------------------------------------------------------
# route.tcl : global and detailed routing on M1 to M7
# ------------------------------------------------------------------------------
source flow/setup.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt

estimate_parasitics -global_routing
repair_setup route
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

save_stage route

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so every corner gets the same file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(BUILD_DIR)/route_$corner.spef
}
