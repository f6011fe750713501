# ------------------------------------------------------------------------------
# idle_power.tcl : power of the final netlist from an activity file
# ------------------------------------------------------------------------------
proc finish {message} {
  puts "FAIL idle_power: $message"
  exit 1
}

foreach variable {LIB_FILES CHECK_NETLIST DESIGN_NAME CHECK_SDC CHECK_SPEF CHECK_ACTIVITY ACTIVITY_SCOPE FIGURES} {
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

# ---------------------------------------------------------------- activity
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(CHECK_ACTIVITY)

# A pin on the clock network takes its activity from the clock, whatever
# the file gives, so it counts as annotated.
set origins {}
set pins 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}

# ---------------------------------------------------------------- power
report_power -digits 6

# Total, sequential, combinational, clock, macro and pad, each as internal,
# switching, leakage and total in W.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  finish "not run: the design power has [llength $power] figures, not 24"
}

set channel [open $::env(FIGURES) w]
puts $channel "pins $pins"
dict for {origin count} $origins {
  puts $channel "origin $origin $count"
}
foreach group {total sequential combinational clock macro pad} offset {0 4 8 12 16 20} {
  puts $channel "$group [lrange $power $offset [expr {$offset + 3}]]"
}
close $channel
puts "idle_power: figures written to $::env(FIGURES)"
