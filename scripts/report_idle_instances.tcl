# ------------------------------------------------------------------------------
# report_idle_instances.tcl : cell power of each instance while idle
# ------------------------------------------------------------------------------
proc finish {message} {
  puts "FAIL report_idle_instances: $message"
  exit 1
}

foreach variable {LIB_FILES CHECK_NETLIST DESIGN_NAME CHECK_SDC CHECK_SPEF CHECK_ACTIVITY ACTIVITY_SCOPE INSTANCES} {
  if {![info exists ::env($variable)]} {
    finish "not run: $variable is not set"
  }
}
foreach path [concat $::env(LIB_FILES) $::env(CHECK_NETLIST) $::env(CHECK_SDC) $::env(CHECK_SPEF) $::env(CHECK_ACTIVITY)] {
  if {![file exists $path]} {
    finish "not run: missing $path"
  }
}

# ---------------------------------------------------------------- design at TT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(CHECK_ACTIVITY)

# ---------------------------------------------------------------- instances
# Same columns as sign-off's instance table, in W
set scene [sta::cmd_scene]
set channel [open $::env(INSTANCES).part w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
set count 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    continue
  }
  puts $channel [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] \
    {*}[sta::instance_power $cell $scene]] \t]
  incr count
}
close $channel
if {$count == 0} {
  finish "no instance with a Liberty cell in $::env(CHECK_NETLIST)"
}
file rename -force $::env(INSTANCES).part $::env(INSTANCES)

set power [sta::design_power $scene]
puts [format "report_idle_instances: %d instances, clock group %.6f W, total %.6f W, table in %s" \
  $count [lindex $power 15] [lindex $power 3] $::env(INSTANCES)]
