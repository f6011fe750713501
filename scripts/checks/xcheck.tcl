# ------------------------------------------------------------------------------
# xcheck.tcl : four-state reset run of the RTL
# ------------------------------------------------------------------------------
set name xcheck

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path $::env(CHECK_FILES) {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
file mkdir [file dirname $::env(CHECK_LOG)]
set status [catch {exec timeout $::env(CHECK_TIMEOUT) {*}$::env(CHECK_SIMULATE) fpc_xcheck_tb {*}$::env(CHECK_FILES) \
  > $::env(CHECK_LOG) 2>@1}]
set channel [open $::env(CHECK_LOG)]
set log [read $channel]
close $channel

foreach line [split $log \n] {
  if {[string match {ERROR *} $line]} {
    puts "  $line"
  }
}
if {![regexp -line {^xcheck: (.*)$} $log -> summary] || ![regexp -line {^XCHECK (PASS|FAIL)$} $log -> result]} {
  finish FAIL "not run: no verdict in $::env(CHECK_LOG)"
}
if {$result ne "PASS" || $status != 0} {
  finish FAIL "$summary, see $::env(CHECK_LOG)"
}
finish PASS "no control output or gated lane register unknown after reset, $summary"
