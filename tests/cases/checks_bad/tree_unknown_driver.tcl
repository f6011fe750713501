# ------------------------------------------------------------------------------
# tree_unknown_driver.tcl : NAND gate spliced into a leaf clock net
# ------------------------------------------------------------------------------
# The clock pins of the first register's leaf net are moved behind a NAND gate
# whose two inputs take that net, so a clock net is driven by a cell that is no
# buffer, inverter or clock gate. The tree report must fail on it.
set registers {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers [list [get_full_name $pin] $pin]
  }
}
set leaf [get_nets -of_objects [lindex [lsort -index 0 $registers] 0 1]]
set leaf_name [get_full_name $leaf]
set loads [get_pins -of_objects $leaf -filter "direction == input"]

make_instance tree_bad_nand NAND2xp33_ASAP7_75t_R
make_net tree_bad_clock
foreach pin $loads {
  disconnect_pin $leaf_name $pin
  connect_pin tree_bad_clock $pin
}
connect_pin $leaf_name tree_bad_nand/A
connect_pin $leaf_name tree_bad_nand/B
connect_pin tree_bad_clock tree_bad_nand/Y
puts "leaf net $leaf_name: [llength $loads] clock pins moved behind tree_bad_nand"
