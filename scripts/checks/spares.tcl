# ------------------------------------------------------------------------------
# spares.tcl : spare cells in the final netlist
# ------------------------------------------------------------------------------
set name spares

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach variable {CHECK_INSERTED CHECK_NETLIST CHECK_FIGURES SPARE_SHARE_MAX} {
  if {![info exists ::env($variable)]} {
    finish FAIL "not run: $variable is not set"
  }
}
foreach path [list $::env(CHECK_INSERTED) $::env(CHECK_NETLIST) $::env(CHECK_FIGURES)] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}

# ---------------------------------------------------------------- netlist cells
set channel [open $::env(CHECK_NETLIST)]
set text [read $channel]
close $channel
set cells {}
foreach {- master instance} [regexp -all -inline -line {^\s*(\w+)\s+(spare_\S+)\s*\(} $text] {
  dict set cells $instance $master
}

# ---------------------------------------------------------------- inserted spares
set listed 0
set missing {}
set slvt {}
set channel [open $::env(CHECK_INSERTED)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    finish FAIL "not run: unreadable line '$line' in $::env(CHECK_INSERTED)"
  }
  lassign $line instance master group
  incr listed
  if {![dict exists $cells $instance] || [dict get $cells $instance] ne $master} {
    lappend missing $instance
  }
  if {[string match *_SL $master]} {
    lappend slvt $instance
  }
}
close $channel
if {$listed == 0} {
  finish FAIL "not run: no spare listed in $::env(CHECK_INSERTED)"
}

# ---------------------------------------------------------------- placed cells
set placed {}
set channel [open $::env(CHECK_FIGURES)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "cells"} {
    set placed [lindex $line 1]
  }
}
close $channel
if {![string is integer -strict $placed] || $placed == 0} {
  finish FAIL "not run: no cell count in $::env(CHECK_FIGURES)"
}

set share [expr {100.0 * $listed / $placed}]
set message [format "%d of %d inserted spares in the netlist, %.2f%% of %d placed cells, at most %s%%" \
  [expr {$listed - [llength $missing]}] $listed $share $placed $::env(SPARE_SHARE_MAX)]
if {[llength $missing] > 0} {
  finish FAIL "$message; missing: [join [lrange $missing 0 9] {, }]"
}
if {[llength $slvt] > 0} {
  finish FAIL "$message; SLVT spares: [join [lrange $slvt 0 9] {, }]"
}
finish [expr {$share > $::env(SPARE_SHARE_MAX) ? "FAIL" : "PASS"}] $message
