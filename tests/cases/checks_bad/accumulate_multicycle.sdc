# ------------------------------------------------------------------------------
# accumulate_multicycle.sdc : two-cycle exception on lane 1's sum register
# ------------------------------------------------------------------------------
# Deliberate test fault, read after the functional constraints. The
# accumulate check must fail on the exception.
set lane_sum_pins {}
foreach pin [get_pins -hierarchical */D] {
  if {[regexp {^g_lane\\?\[1\\?\]\.u_lane\.sum\\?\[} [get_full_name $pin]]} {
    lappend lane_sum_pins $pin
  }
}
set_multicycle_path 2 -setup -to $lane_sum_pins
set_multicycle_path 1 -hold -to $lane_sum_pins
