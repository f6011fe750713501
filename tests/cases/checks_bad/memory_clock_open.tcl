# ------------------------------------------------------------------------------
# memory_clock_open.tcl : one SRAM clock pin left open
# ------------------------------------------------------------------------------
# The clock pin of the first SRAM by name is taken off its net, so the macro
# has no clock and its input pins no timed path. The memory lead report must
# fail on it.
set macro [lindex [lsort -command {apply {{left right} {
  string compare [get_full_name $left] [get_full_name $right]
}}} [get_cells -hierarchical -filter "is_memory"]] 0]
set pin [lindex [get_pins -of_objects $macro -filter "direction == input && is_clock"] 0]
set net [get_nets -of_objects $pin]
disconnect_pin [get_full_name $net] $pin
puts "[get_full_name $pin] taken off [get_full_name $net]"
