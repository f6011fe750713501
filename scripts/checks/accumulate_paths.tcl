# ------------------------------------------------------------------------------
# accumulate_paths.tcl : worst accumulate path of each lane at SS
# ------------------------------------------------------------------------------
set name accumulate_paths

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE) {*}[expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
set out $::env(CHECK_OUT)
file mkdir $out

# ---------------------------------------------------------------- layout, constraints and parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
set period [get_property [get_clocks clk] period]

# ---------------------------------------------------------------- sum register endpoints
set register [format {^g_lane\[([0-9]+)\]\.u_lane\.%s\[([0-9]+)\]} $::env(ACCUMULATOR_REGISTER)]
set endpoints {}
foreach pin [get_pins -hierarchical */D] {
  set pin_name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp $register $pin_name -> lane bit]} {
    dict lappend endpoints $lane $pin
  }
}
if {[dict size $endpoints] == 0} {
  finish FAIL "not run: no D pin of a lane's $::env(ACCUMULATOR_REGISTER) register"
}

# ---------------------------------------------------------------- exceptions in the constraints
# Every exception as the timer holds it, with its objects written out.
write_sdc -no_timestamp $out/constraints.sdc
set channel [open $out/constraints.sdc]
set exceptions {}
foreach line [split [string map [list "\\\n" " "] [read $channel]] \n] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)} $line -> command]
      && [regexp {g_lane\\?\[[0-9]+\\?\]\.u_lane} $line]} {
    lappend exceptions $command
  }
}
close $channel

# ==============================================================================
# lanes
# ==============================================================================
set failures {}
set figures {}
foreach lane [lsort -integer [dict keys $endpoints]] {
  set pins [dict get $endpoints $lane]

  # A false path drops an endpoint from the report, and a multicycle path or
  # a delay bound moves its required time past one period.
  set endpoint_report $out/lane${lane}_endpoints.rpt
  report_checks -path_delay max -to $pins -format end -group_path_count [llength $pins] -endpoint_path_count 1 \
    -digits 1 > $endpoint_report
  set channel [open $endpoint_report]
  set lines [split [read $channel] \n]
  close $channel
  set timed 0
  set stretched 0
  foreach line $lines {
    if {[regexp {^\s*(\S+/D)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
      incr timed
      if {$required > 1.5 * $period || $required <= 0} {
        incr stretched
      }
    }
  }

  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    lappend failures "lane $lane has no timed accumulate path"
    continue
  }
  set slack [get_property $path slack]
  set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  set startpoint [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  lappend figures [format "lane %s %.1f ps" $lane $slack]
  puts [format "  lane %s: slack %.1f ps, %s to %s, %d of %d endpoints timed in one cycle" \
    $lane $slack $startpoint $endpoint [expr {$timed - $stretched}] [llength $pins]]

  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 > $out/lane${lane}_path.rpt

  if {$slack < 0} {
    lappend failures [format "lane %s slack %.1f ps" $lane $slack]
  }
  if {$timed != [llength $pins] || $stretched > 0} {
    lappend failures "lane $lane: [expr {[llength $pins] - $timed}] sum endpoints untimed, $stretched timed over more than one cycle"
  }
}
if {[llength $exceptions] > 0} {
  lappend failures "exceptions on lane logic: [join [lsort -unique $exceptions] {, }]"
}
if {[llength $failures] > 0} {
  finish FAIL [join [concat $failures $figures] {; }]
}
finish PASS "[join $figures {, }] at SS, no exception, paths in $out"
