# ------------------------------------------------------------------------------
# report_stage.tcl : figures of a saved stage, in a session of their own
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
source flow/spares.tcl

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_IN)]} {
  foreach corner $corners {
    read_spef -corner $corner [format $::env(SPEF_IN) $corner]
  }
} else {
  estimate_parasitics -placement
}
report_stage $::env(STAGE)
