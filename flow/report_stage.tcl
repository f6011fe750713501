# ------------------------------------------------------------------------------
# report_stage.tcl : figures of a saved stage, in a session of their own
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_IN)]} {
  read_spef $::env(SPEF_IN)
} else {
  estimate_parasitics -placement
}
report_stage $::env(STAGE)
