# ------------------------------------------------------------------------------
# remove_spare.tcl : final netlist with its first spare cell deleted
# ------------------------------------------------------------------------------
set channel [open $::env(INSERTED)]
while {[gets $channel line] >= 0} {
  if {![string match #* $line] && [string trim $line] ne ""} {
    set victim [lindex $line 0]
    break
  }
}
close $channel

set channel [open $::env(NETLIST_IN)]
set text [read $channel]
close $channel
set pattern "\n\\s*\\w+\\s+$victim\\s*\\(\[^;\]*\\);"
if {![regsub $pattern $text "" text]} {
  error "remove_spare: $victim is not in $::env(NETLIST_IN)"
}
set channel [open $::env(NETLIST_OUT) w]
puts -nonewline $channel $text
close $channel
puts "removed $victim"
