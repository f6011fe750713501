# ------------------------------------------------------------------------------
# cts.tcl : clock trees, port budgets and timing repair
# ------------------------------------------------------------------------------
source flow/setup.tcl

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated as M5, where the tree is routed, rather than
# with the platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -max_skew $::env(CTS_MAX_SKEW)

# ---------------------------------------------------------------- port budgets
# Port delays count from the mean arrival at the registers, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

report_clock_skew

save_stage cts
