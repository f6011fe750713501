# ------------------------------------------------------------------------------
# clock_gate_buffered.tcl : buffer put back between a clock gate and its subtree
# ------------------------------------------------------------------------------
# The loads of the first gate by name that drives more than one pin are moved
# behind a BUFx4 on the gate's output, as the tree builder leaves a gated tree
# before its root buffer is taken out. The clock structure check must name it.
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

set gates [lsort -command {apply {{left right} {
  string compare [bare $left] [bare $right]
}}} [get_cells -filter "ref_name =~ ICG*" *]]

foreach gate $gates {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1} {
    break
  }
}
set net_name [get_full_name $net]

make_instance clock_bad_buffer BUFx4_ASAP7_75t_R
make_net clock_bad_net
foreach pin $loads {
  disconnect_pin $net_name $pin
  connect_pin clock_bad_net $pin
}
connect_pin $net_name clock_bad_buffer/A
connect_pin clock_bad_net clock_bad_buffer/Y

# Placed on the gate, so that the placement parasitics see it
set block [ord::get_db_block]
set buffer [$block findInst clock_bad_buffer]
lassign [[sta::sta_to_db_inst $gate] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "clock_bad_buffer put between [bare $gate] and [llength $loads] pins of $net_name"
