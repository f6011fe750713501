# ------------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells in the final netlist
# ------------------------------------------------------------------------------
set name slvt_share

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
  finish FAIL "not run: missing $netlist"
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Fill, decap and tap cells have no pins and are not counted.
set counts {R 0 L 0 SL 0}
foreach {- master flavour pins} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_([A-Z]+))\s+\S+\s*\(\s*(\S?)} $text] {
  if {$pins eq ")"} {
    continue
  }
  if {![dict exists $counts $flavour]} {
    finish FAIL "not run: unknown threshold voltage of $master"
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  finish FAIL "not run: no kit cell in $netlist"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set message [format "%.1f%% of %d cells are SLVT (%d RVT, %d LVT, %d SLVT), at most %s%%" \
  $share $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $::env(SLVT_SHARE_MAX)]
finish [expr {$share > $::env(SLVT_SHARE_MAX) ? "FAIL" : "PASS"}] $message
