# ------------------------------------------------------------------------------
# scan_shift.tcl : scan shift simulation of the stitched netlist
# ------------------------------------------------------------------------------
set name scan_shift

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

foreach variable {CHECK_NETLIST CHECK_CHAINS CHECK_OUT CHECK_VERILATOR CELL_MODEL_DIR MACRO_MODELS LIB_FILES SCAN_CHAINS SCAN_BALANCE} {
  if {![info exists ::env($variable)]} {
    finish FAIL "not run: $variable is not set"
  }
}
foreach path [concat $::env(CHECK_NETLIST) $::env(CHECK_CHAINS) $::env(MACRO_MODELS) $::env(LIB_FILES)] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
set out $::env(CHECK_OUT)
file mkdir $out
set timeout [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 300}]
set bench_dir [file normalize [file dirname [info script]]/../../tb/scan]

# ==============================================================================
# chains
# ==============================================================================
# One line a flop: chain, position, instance, clock and the polarity that the
# flop holds relative to its scan_in.
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set members($chain) {}
}
set channel [open $::env(CHECK_CHAINS)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer [lindex $line 0]] || [lindex $line 0] >= $chains ||
      [lindex [split $line] 4] ni {0 1}} {
    close $channel
    finish FAIL "not run: unparsed line $line_number of $::env(CHECK_CHAINS): $line"
  }
  lassign [split $line] chain position instance clock stored
  if {$position != [llength $members($chain)]} {
    close $channel
    finish FAIL "chain $chain lists position $position out of order"
  }
  lappend members($chain) [list [string map {\\ {}} $instance] $stored]
}
close $channel

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [llength $members($chain)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0} {
  finish FAIL "a chain of the $chains has no flops in $::env(CHECK_CHAINS)"
}
set spread [expr {$longest - $shortest}]

# ==============================================================================
# cell models
# ==============================================================================
# Combinational cells of the kit's RVT views come from its Verilog. Its
# sequential models are UDP tables, which Verilator cannot read, and it has no
# other threshold voltages, so every other cell is modelled from its Liberty
# function, flop, latch or clock-gate group.

# Fill, decap and tap cells have no pins and are left out of the copy that
# is simulated, which halves the build time.
set netlist_text [regsub -all -line {^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\)\s*;\s*\n} [read_text $::env(CHECK_NETLIST)] {}]
set channel [open $out/netlist.v w]
puts -nonewline $channel $netlist_text
close $channel

set used {}
foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $netlist_text] {
  dict incr used $master
}

set kit_files {}
set kit_modules {}
foreach path [lsort [glob -nocomplain $::env(CELL_MODEL_DIR)/*.v]] {
  set text [read_text $path]
  if {[string match *SEQ* [file tail $path]] || [regexp {^dff\.v$} [file tail $path]]} {
    continue
  }
  set found [regexp -all -inline {\nmodule\s+([A-Za-z0-9_]+)} $text]
  foreach {- module} $found {
    dict set kit_modules $module [file tail $path]
  }
  if {[llength $found] > 0} {
    lappend kit_files $path
  }
}

set liberty_cells {}
foreach path $::env(LIB_FILES) {
  set text [read_text $path]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set cell [string range $text {*}[lindex $starts [expr {2 * $index + 1}]]]
    if {![dict exists $used $cell] || [dict exists $kit_modules $cell] || [dict exists $liberty_cells $cell]} {
      continue
    }
    set first [lindex $starts [expr {2 * $index}] 0]
    set last [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
    dict set liberty_cells $cell [string range $text $first $last]
  }
}

proc verilog_expression {expression} {
  set expression [string map {! ~ * & + | \" {}} $expression]
  regsub -all {\m0\M} $expression "1'b0" expression
  regsub -all {\m1\M} $expression "1'b1" expression
  return "($expression)"
}

proc clock_event {expression} {
  set expression [string trim $expression "\" "]
  if {[regexp {^!\s*([A-Za-z0-9_]+)$} $expression -> pin]} {
    return "negedge $pin"
  } elseif {[regexp {^([A-Za-z0-9_]+)$} $expression -> pin]} {
    return "posedge $pin"
  }
  error "clock $expression"
}

proc liberty_model {cell text} {
  set inputs {}
  set outputs {}
  set functions {}
  set roles {}
  set segments [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set count [expr {[llength $segments] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set pin [string range $text {*}[lindex $segments [expr {2 * $index + 1}]]]
    set first [lindex $segments [expr {2 * $index}] 0]
    set last [expr {$index + 1 < $count ? [lindex $segments [expr {2 * $index + 2}] 0] : [string length $text]}]
    set body [string range $text $first $last]
    regexp {direction\s*:\s*"?([a-z]+)} $body -> direction
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
      if {[regexp {\n\s*(?:state_)?function\s*:\s*"([^"]+)"} $body -> function]} {
        dict set functions $pin $function
      }
    }
    foreach role {clock_gate_enable_pin clock_gate_test_pin clock_gate_clock_pin} {
      if {[regexp "$role\\s*:\\s*true" $body]} {
        dict set roles $role $pin
      }
    }
  }

  set lines [list "module $cell ([join [concat $outputs $inputs] {, }]);"]
  if {[llength $inputs] > 0} {
    lappend lines "  input [join $inputs {, }];"
  }
  lappend lines "  output [join $outputs {, }];"

  if {[regexp {\n\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text -> state complement group]} {
    regexp {clocked_on\s*:\s*"([^"]+)"} $group -> clock
    regexp {next_state\s*:\s*"([^"]+)"} $group -> next
    lappend lines "  reg $state;" "  wire $complement = ~$state;"
    lappend lines "  always @([clock_event $clock]) $state <= [verilog_expression $next];"
  } elseif {[regexp {\n\s*latch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text -> state complement group]} {
    regexp {data_in\s*:\s*"([^"]+)"} $group -> data
    regexp {enable\s*:\s*"([^"]+)"} $group -> enable
    lappend lines "  reg $state;" "  wire $complement = ~$state;"
    lappend lines "  always_latch if [verilog_expression $enable] $state <= [verilog_expression $data];"
  } elseif {[regexp {clock_gating_integrated_cell\s*:\s*"?latch_posedge_precontrol} $text]} {
    set clock [dict get $roles clock_gate_clock_pin]
    set enable [dict get $roles clock_gate_enable_pin]
    set test [dict get $roles clock_gate_test_pin]
    lappend lines "  reg IQ;"
    lappend lines "  always_latch if (!$clock) IQ <= $enable | $test;"
  } elseif {[regexp {\n\s*(ff|latch|statetable)\s*\(} $text]} {
    error "sequential group of $cell"
  }

  foreach pin $outputs {
    if {![dict exists $functions $pin]} {
      error "no function for $cell/$pin"
    }
    lappend lines "  assign $pin = [verilog_expression [dict get $functions $pin]];"
  }
  lappend lines "endmodule"
  return [join $lines \n]
}

set models {}
set unmodelled {}
dict for {master count} $used {
  if {[dict exists $kit_modules $master]} {
    continue
  }
  if {[dict exists $liberty_cells $master]} {
    if {[catch {liberty_model $master [dict get $liberty_cells $master]} model]} {
      finish FAIL "not run: cannot model $master from Liberty ($model)"
    }
    lappend models $model
  } else {
    lappend unmodelled $master
  }
}
if {[llength $unmodelled] > 0} {
  finish FAIL "not run: no model for [join $unmodelled {, }]"
}
set channel [open $out/cell_models.v w]
puts $channel [join $models \n\n]
close $channel

# ==============================================================================
# chain description for the testbench
# ==============================================================================
set channel [open $out/scan_chains.svh w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int LONGEST = $longest;"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
set polarities {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bits {}
  foreach member [lreverse $members($chain)] {
    append bits [lindex $member 1]
  }
  lappend polarities "$longest'b[string repeat 0 [expr {$longest - [llength $members($chain)]}]]$bits"
}
puts $channel "localparam logic \[LONGEST-1:0\] STORED \[CHAINS\] = '{[join $polarities {, }]};"
puts $channel ""
puts $channel "wire \[LONGEST-1:0\] held_inverted \[CHAINS\];"
for {set chain 0} {$chain < $chains} {incr chain} {
  set taps {}
  foreach member [lreverse $members($chain)] {
    lappend taps "dut.\\[lindex $member 0] .QN"
  }
  set padding [expr {$longest - [llength $members($chain)]}]
  if {$padding > 0} {
    set taps [linsert $taps 0 "$padding'b0"]
  }
  puts $channel "assign held_inverted\[$chain\] = {\n  [join $taps ",\n  "]\n};"
}
close $channel

# ==============================================================================
# build and run
# ==============================================================================
set start [clock seconds]
# The run is short, so the C++ is compiled without optimization.
set build [list {*}$::env(CHECK_VERILATOR) --binary --timing --top-module fpc_scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir $out/obj -o fpc_scan_tb -I$out \
  {*}$kit_files $out/cell_models.v {*}$::env(MACRO_MODELS) $out/netlist.v $bench_dir/fpc_scan_tb.sv]
if {[catch {exec timeout $timeout {*}$build > $out/build.log 2>@1} message]} {
  finish FAIL "not run: the netlist did not build within $timeout s, see $out/build.log"
}
set seed [expr {[info exists ::env(SCAN_SEED)] ? $::env(SCAN_SEED) : 1}]
catch {exec timeout $timeout $out/obj/fpc_scan_tb +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > $out/run.log 2>@1}
set seconds [expr {[clock seconds] - $start}]

# ==============================================================================
# verdict
# ==============================================================================
set log [read_text $out/run.log]
foreach line [split $log \n] {
  if {[string match {chain *} $line]} {
    puts "  [string trimright $line]"
  }
}
set balance "lengths $shortest to $longest, spread $spread (at most $::env(SCAN_BALANCE))"
if {![regexp {\nSCAN (PASS|FAIL)} $log -> result]} {
  finish FAIL "not run: no verdict in $out/run.log after $seconds s"
}
if {$result ne "PASS"} {
  finish FAIL "[regexp -all {\nchain [0-9]+ FAIL} $log] of $chains chains fail, $balance, see $out/run.log"
}
if {$spread > $::env(SCAN_BALANCE)} {
  finish FAIL "$chains chains shift, but $balance"
}
finish PASS "$chains chains of [tcl::mathop::+ {*}$lengths] flops shift, $balance, $seconds s"
