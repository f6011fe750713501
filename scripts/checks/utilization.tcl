# ------------------------------------------------------------------------------
# utilization.tcl : cell area over the rows of the final layout
# ------------------------------------------------------------------------------
# The figure comes from the floorplan check, run on the final layout. Its own
# verdict covers the floorplan and is not taken here.
set name utilization

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set layout $::env(CHECK_DB)
if {![file exists $layout]} {
  finish FAIL "not run: missing $layout"
}
file mkdir [file dirname $::env(CHECK_LOG)]
catch {exec {*}$::env(CHECK_FLOORPLAN) > $::env(CHECK_LOG) 2>@1}
set channel [open $::env(CHECK_LOG)]
set log [read $channel]
close $channel
if {![regexp -line {utilization ([0-9.]+)% of ([0-9.]+) um2 of rows \(([0-9]+) cells\)} $log -> utilization rows cells]} {
  finish FAIL "not run: no utilization line in $::env(CHECK_LOG)"
}
set frozen [regexp -line {^ok   outline equals the frozen abstract} $log]
set low $::env(UTILIZATION_MIN)
set high $::env(UTILIZATION_MAX)
set message [format "%.1f%% of %.0f um2 of rows (%d cells), target %s%%, accepted %s%% to %s%%" \
  $utilization $rows $cells $::env(UTILIZATION_TARGET) $low $high]

# Below the band only in the frozen outline, where cells may only shrink.
if {$utilization > $high} {
  finish FAIL $message
} elseif {$utilization < $low && !$frozen} {
  finish FAIL "$message, and the outline is not the frozen one"
} elseif {$utilization < $low} {
  finish PASS "$message, below the band in the frozen outline"
}
finish PASS $message
