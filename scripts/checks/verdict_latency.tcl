# ------------------------------------------------------------------------------
# verdict_latency.tcl : isolated bench run with the latency assertion
# ------------------------------------------------------------------------------
set name verdict_latency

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
set start [clock milliseconds]
set status [catch {exec timeout $::env(CHECK_TIMEOUT) {*}$::env(CHECK_SIMULATE) fpc_tb {*}$::env(CHECK_FILES) \
  +test=isolated > $::env(CHECK_LOG) 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set channel [open $::env(CHECK_LOG)]
set log [string trimright [read $channel]]
close $channel

# The simulator ends with a failure status on a failed assertion, and the
# bench's last line must be its pass.
set fired [regexp -all {verdict_within_nine} $log]
set last [lindex [split $log \n] end]
set latency "no latency line"
regexp -line {^latency: (.*)$} $log -> latency
if {$fired > 0} {
  finish FAIL "the nine-cycle assertion fired $fired times, $latency, see $::env(CHECK_LOG)"
}
if {$status != 0 || $last ne "BENCH PASS"} {
  finish FAIL "the isolated run ends in '$last' with status $status, $latency, see $::env(CHECK_LOG)"
}
finish PASS [format "no assertion fired, %s, BENCH PASS in %.1f s" $latency $seconds]
