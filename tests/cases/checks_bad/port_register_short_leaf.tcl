# ------------------------------------------------------------------------------
# port_register_short_leaf.tcl : port register clocked from the clk port's net
# ------------------------------------------------------------------------------
# The clock pin of the first register by name behind issue_tvalid moves onto
# the net of the clk port, so its clock arrives some 250 ps before the mean.
# The port register part of the clock structure check must fail on it.
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

set registers {}
foreach pin [get_fanout -from [get_ports issue_tvalid] -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  if {[llength $clock_pins] == 1 && [get_property $pin lib_pin_name] ni {SI SE}} {
    lappend registers [list [bare $cell] $clock_pins]
  }
}
if {[llength $registers] == 0} {
  error "no register behind issue_tvalid"
}
lassign [lindex [lsort -index 0 $registers] 0] register_name clock_pin

set port_net [[[[ord::get_db_block] findBTerm clk] getNet] getName]
set leaf [get_full_name [get_nets -of_objects $clock_pin]]
disconnect_pin $leaf $clock_pin
connect_pin $port_net $clock_pin
puts "[bare $clock_pin] moved from $leaf to $port_net"
