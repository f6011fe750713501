# ------------------------------------------------------------------------------
# break_chain.tcl : scan netlist with one flop cut out of chain 5
# ------------------------------------------------------------------------------
# The flop at position 100 of chain 5 takes the scan input of position 99, so
# the chain is one flop short and every flop behind the cut holds the wrong
# polarity. The scan check must fail on the netlist written here.
set chain 5
set position 100

set channel [open $::env(CHAIN_LIST)]
set members {}
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq $chain} {
    dict set members [lindex $line 1] [string map {\\ {}} [lindex [split $line] 2]]
  }
}
close $channel

set channel [open $::env(NETLIST_IN)]
set text [read $channel]
close $channel

proc scan_input {text instance} {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    error "no instance $instance"
  }
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text match net] || [lindex $match 0] > $end} {
    error "no SI pin on $instance"
  }
  return $net
}

set upstream [scan_input $text [dict get $members [expr {$position - 1}]]]
set cut [scan_input $text [dict get $members $position]]
set text [string replace $text {*}$cut [string range $text {*}$upstream]]

set channel [open $::env(NETLIST_OUT) w]
puts -nonewline $channel $text
close $channel
puts "chain $chain: [dict get $members $position] now takes the scan input of [dict get $members [expr {$position - 1}]]"
