# ------------------------------------------------------------------------------
# clock_delay_hides_buffer.tcl : lone buffer below a gate's delay buffer
# ------------------------------------------------------------------------------
# The first gate by name that drives more than one buffer gets a delay buffer
# named as the balance stage names its own (clkdelay_*), and a BUFx4 below it
# takes over the gate's loads. The delay buffer is accepted, so the check
# must still name the BUFx4 behind it.
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

set gates [lsort -command {apply {{left right} {
  string compare [bare $left] [bare $right]
}}} [get_cells -filter "ref_name =~ ICG*" *]]

set found ""
foreach gate $gates {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1
      && [llength [get_cells -of_objects $loads -filter "ref_name =~ BUF*"]] == [llength $loads]} {
    set found $gate
    break
  }
}
if {$found eq ""} {
  error "no gate drives more than one buffer"
}
set net_name [get_full_name $net]

make_instance clkdelay_bad_0 BUFx2_ASAP7_75t_R
make_instance clock_bad_buffer BUFx4_ASAP7_75t_R
make_net clock_bad_delay_net
make_net clock_bad_net
foreach pin $loads {
  disconnect_pin $net_name $pin
  connect_pin clock_bad_net $pin
}
connect_pin $net_name clkdelay_bad_0/A
connect_pin clock_bad_delay_net clkdelay_bad_0/Y
connect_pin clock_bad_delay_net clock_bad_buffer/A
connect_pin clock_bad_net clock_bad_buffer/Y

# Both on the gate, so that the placement parasitics see them
set block [ord::get_db_block]
lassign [[sta::sta_to_db_inst $found] getLocation] x y
foreach buffer_name {clkdelay_bad_0 clock_bad_buffer} {
  set inst [$block findInst $buffer_name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "clkdelay_bad_0 and clock_bad_buffer put between [bare $found] and [llength $loads] buffers of $net_name"
