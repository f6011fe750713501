# ------------------------------------------------------------------------------
# report_paths.tcl : worst setup and hold slack of each path class
# ------------------------------------------------------------------------------
set name report_paths

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE)] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(REPORT_OUT)
file mkdir $out

# ---------------------------------------------------------------- layout, parasitics and constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# The port delays refer to the clock arrival at a chosen register, which the
# constraints measure, so the parasitics are read first, as at sign-off.
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ==============================================================================
# names
# ==============================================================================
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

proc matching {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [bare $object]]} {
      lappend found $object
    }
  }
  return $found
}

set data_pins [get_pins -hierarchical */D]
set scan_pins [get_pins -hierarchical */SI]

proc register_pins {pattern} {
  matching $::data_pins $pattern
}

# SRAM instances by master, from the macros of the database
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend srams [$master getName] [get_cells [$inst getName]]
  }
}

proc sram_inputs {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
set input_ports {}
foreach port [all_inputs] {
  if {$port ni $clock_ports} {
    lappend input_ports $port
  }
}

# ==============================================================================
# path classes
# ==============================================================================
# A class is a list of searches. Its starts and ends are kept out of the
# last class, which takes every other path within clk and within cfg_clk.
set classes {}
set claimed_starts {}
set claimed_ends {}
set failures {}

# An empty object list would leave a search unbounded, so it stands as a
# search that fails.
proc add_class {label args} {
  set searches {}
  foreach {kind objects} $args {
    if {$kind ne "between" && [llength $objects] == 0} {
      lappend searches [list -empty $kind]
      continue
    }
    switch -- $kind {
      from    { lappend searches [list -from $objects]; lappend ::claimed_starts {*}$objects }
      to      { lappend searches [list -to $objects];   lappend ::claimed_ends {*}$objects }
      between { lappend searches [list -from [get_clocks [lindex $objects 0]] -to [get_clocks [lindex $objects 1]]] }
    }
  }
  lappend ::classes $label $searches
}

set scan_in  [matching $input_ports {^scan_in\[}]
set scan_out [get_ports scan_out*]

# Chain 0 passes from the cfg_clk flops to the core flops through a lockup latch.
set lockup_pins [register_pins {^scan_lockup}]

if {$mode eq "func"} {
  set sums {}
  foreach pin [register_pins [format {^g_lane\[[0-9]+\]\.u_lane\.%s\[[0-9]+\]} $::env(ACCUMULATOR_REGISTER)]] {
    regexp {^g_lane\[([0-9]+)\]} [bare $pin] -> lane
    dict lappend sums $lane $pin
  }
  if {[dict size $sums] == 0} {
    add_class "lane accumulate" to {}
  }
  foreach lane [lsort -integer [dict keys $sums]] {
    add_class "lane $lane accumulate" to [dict get $sums $lane]
  }

  # A direct result takes the accumulator's next value, so its register ends
  # the same carry chain as the sum.
  foreach lane [lsort -integer [dict keys $sums]] {
    add_class "lane $lane result" to [register_pins [format {^g_lane\[%d\]\.u_lane\.res\[} $lane]]
  }

  # The multipliers run from the queue beat registers to the partial sums.
  foreach lane [lsort -integer [dict keys $sums]] {
    add_class "lane $lane multiplier" \
      to [register_pins [format {^g_lane\[%d\]\.u_lane\.mul_(value|fine|coarse|term|unit|neg)[01][\[$]} $lane]]
  }
  add_class "queue read" from [matching [concat {*}[dict values $srams]] {^g_lane\[[0-9]+\]\.u_lane\.u_queue\.}]
  foreach master [lsort [dict keys $srams]] {
    add_class "$master outputs" from [dict get $srams $master]
    add_class "$master inputs" to [sram_inputs [dict get $srams $master]]
  }
  add_class "ingest exponent search" to [register_pins {^u_ingest\.(key|pair|top|run)(_[a-z]+)?[\[$]}]
  add_class "ingest lane choice" \
    to [register_pins {^u_ingest\.(room_queue|room_list|eligible|occupancy_q|choice|choice_valid)[\[$]}]
  foreach {stage pattern} {
    input         {^u_round\.(in_[a-z]+|last_grant)[\[$]}
    magnitude     {^u_round\.mag_}
    normalization {^u_round\.norm_}
    rounding      {^u_round\.rnd_}
    output        {^u_round\.ref_}
  } {
    add_class "rounder $stage" to [register_pins $pattern]
  }
  add_class "clock gate enables" to [get_pins -quiet */ENA]
  add_class "compare and verdict" to [register_pins {^u_compare\.}] to [get_ports vrd_*]
  add_class "issue and retirement inputs" from [matching $input_ports {^(issue|ret)_}]
  add_class "register port and crossings" \
    from [matching $input_ports {^cfg_}] to [get_ports {cfg_ack cfg_rdata*}] \
    to [register_pins {^u_(cfg_port|regs)\.}] between {cfg_clk clk} between {clk cfg_clk}
  add_class "scan chain" from $scan_in to $scan_pins to $scan_out to $lockup_pins
} else {
  add_class "scan shift" from [concat $scan_in [get_ports scan_en]] to $scan_pins to $scan_out to $lockup_pins
}

puts [format "%d classes, %d starts and %d ends claimed" [expr {[llength $classes] / 2}] \
  [llength $claimed_starts] [llength $claimed_ends]]

# ---------------------------------------------------------------- everything else
# Endpoints as the timer lists them, so that clock gates and macro pins count.
proc timed_ends {} {
  set ends {}
  foreach check {max min} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
      dict set ends [bare [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  return $ends
}

set claimed {}
foreach object [concat $claimed_starts $claimed_ends] {
  dict set claimed [bare $object] 1
}
set rest_ends {}
dict for {label pin} [timed_ends] {
  if {![dict exists $claimed $label]} {
    lappend rest_ends $pin
  }
}
set rest_starts {}
foreach object [concat [all_registers -cells] $input_ports] {
  if {![dict exists $claimed [bare $object]]} {
    lappend rest_starts $object
  }
}
if {[llength $rest_starts] == 0 || [llength $rest_ends] == 0} {
  lappend classes "everything else" [list [list -empty "from or to"]]
} else {
  lappend classes "everything else" [list [list -from $rest_starts -to $rest_ends -same_clock]]
}

# ==============================================================================
# searches
# ==============================================================================
# Paths between the two clocks share groups with the rest when no exception
# sets them apart, so a same-clock search looks past the first few of them.
proc worst_path {check search} {
  set same_clock [expr {[lsearch -exact $search -same_clock] >= 0}]
  set options [lsearch -all -inline -not -exact $search -same_clock]
  set worst {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 {*}$options] {
    if {$same_clock && [get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set results {}
foreach {label searches} $classes {
  foreach check {max min} {
    set worst {}
    set problem {}
    foreach search $searches {
      if {[lindex $search 0] eq "-empty"} {
        set problem "no object to search [lindex $search 1]"
        break
      }
      if {[catch {worst_path $check $search} path]} {
        set problem "search failed: [lindex [split $path \n] 0]"
        break
      }
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
      }
    }
    if {$problem eq "" && $worst eq ""} {
      set problem "no path"
    }
    if {$problem ne ""} {
      lappend failures "$label [dict get {max setup min hold} $check]: $problem"
      dict set results $label $check [list FAIL $problem {} {}]
      continue
    }
    dict set results $label $check [list [get_property $worst slack] $worst \
      [bare [get_property $worst startpoint]] [bare [get_property $worst endpoint]]]
  }
}

# Every path lies in some class, so the classes together reach the timer's
# own worst slack.
foreach check {max min} {
  set lowest {}
  foreach {label searches} $classes {
    set slack [lindex [dict get $results $label $check] 0]
    if {$slack ne "FAIL" && ($lowest eq "" || $slack < $lowest)} {
      set lowest $slack
    }
  }
  set timer [worst_slack -$check]
  if {$lowest eq "" || abs($lowest - $timer) > 0.01} {
    lappend failures [format "classes reach %s ps for %s, the timer %.2f ps" $lowest $check $timer]
  }
  dict set worst_slacks $check $timer
}

# ---------------------------------------------------------------- lane clock skew
# For the worst setup path into each lane's registers, the clock arrival at the
# launch and at the capture flop, from the path's own report. The derates
# make the shared part of the two clock paths differ too, and the timer gives
# that back as the reconvergence credit, so the skew is the launch arrival
# less the capture arrival and the credit.
proc clock_arrivals {path} {
  set start [get_property $path startpoint]
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  with_output_to_variable text {
    report_checks -path_delay max $from $start -to [get_property $path endpoint] -digits 1
  }
  set arrivals [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  if {[llength $arrivals] != 4} {
    return {}
  }
  set credit 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  list [lindex $arrivals 1] [lindex $arrivals 3] $credit
}

set lane_skews {}
if {$mode eq "func"} {
  foreach lane [lsort -integer [dict keys $sums]] {
    set pins [register_pins [format {^g_lane\[%d\]\.} $lane]]
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set arrivals [clock_arrivals $path]
    if {$path eq "" || [llength $arrivals] != 3} {
      lappend failures "lane $lane skew: no clock arrivals in the worst path's report"
      continue
    }
    lassign $arrivals launch capture credit
    lappend lane_skews [list $lane [get_property $path slack] [bare [get_property $path startpoint]] \
      [bare [get_property $path endpoint]] $launch $capture $credit [expr {$launch - $capture - $credit}]]
  }
}

# ==============================================================================
# outputs
# ==============================================================================
set checks {max setup min hold}
set title [format "Path classes, %s mode, %s corner" $mode [string toupper $corner]]

# ---------------------------------------------------------------- tab-separated table
set channel [open $out/paths.tsv w]
puts $channel [join {mode corner check class slack_ps startpoint endpoint status} \t]
foreach {label searches} $classes {
  foreach {check word} $checks {
    lassign [dict get $results $label $check] slack path startpoint endpoint
    if {$slack eq "FAIL"} {
      puts $channel [join [list $mode $corner $word $label {} {} {} "FAIL $path"] \t]
    } else {
      puts $channel [join [list $mode $corner $word $label [format %.1f $slack] $startpoint $endpoint \
        [expr {$slack < 0 ? "violated" : "met"}]] \t]
    }
  }
}
close $channel

# ---------------------------------------------------------------- path excerpts
proc path_lines {check path} {
  set start [get_property $path startpoint]
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  with_output_to_variable text {
    report_checks -path_delay $check $from $start -to [get_property $path endpoint] \
      -fields {slew cap fanout} -digits 1
  }
  string trim $text \n
}

proc worst_of {labels check} {
  set worst {}
  foreach label $labels {
    lassign [dict get $::results $label $check] slack path
    if {$slack ne "FAIL" && ($worst eq "" || $slack < [get_property $worst slack])} {
      set worst $path
    }
  }
  return $worst
}

set sram_labels {}
foreach master [dict keys $srams] {
  foreach side {outputs inputs} {
    if {[dict exists $results "$master $side"]} {
      lappend sram_labels "$master $side"
    }
  }
}
set excerpts {}
foreach {check word} $checks {
  foreach {heading labels} [list "Worst $word path" [dict keys $results] \
                                 "Worst $word path through an SRAM" $sram_labels] {
    set path [worst_of $labels $check]
    if {$path ne ""} {
      lappend excerpts $heading [path_lines $check $path]
    }
  }
}
foreach {heading text} $excerpts {
  set channel [open $out/[string map {" " _} [string tolower $heading]].rpt w]
  puts $channel $text
  close $channel
}

# ---------------------------------------------------------------- reStructuredText table
proc rst_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$first} {
      lappend lines $rule
      set first 0
    }
  }
  lappend lines $rule
  join $lines \n
}

set channel [open $out/paths.rst w]
puts $channel [string repeat = [string length $title]]
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel "Database ``$::env(ODB_IN)``, parasitics ``$::env(SPEF_IN)``, constraints ``$::env(SDC_FILE)``."
puts $channel [format "The timer's worst setup slack is %.1f ps and its worst hold slack %.1f ps." \
  [dict get $worst_slacks max] [dict get $worst_slacks min]]
foreach {check word} $checks {
  set heading "[string totitle $word] slack"
  puts $channel "\n$heading\n[string repeat = [string length $heading]]\n"
  set rows [list [list Class "Slack (ps)" Startpoint Endpoint]]
  foreach {label searches} $classes {
    lassign [dict get $results $label $check] slack path startpoint endpoint
    if {$slack eq "FAIL"} {
      lappend rows [list $label FAIL $path -]
    } else {
      lappend rows [list $label [format %.1f $slack] "``$startpoint``" "``$endpoint``"]
    }
  }
  puts $channel [rst_table $rows]
}
if {[llength $lane_skews] > 0} {
  set heading "Launch and capture clocks of each lane's worst setup path"
  puts $channel "\n$heading\n[string repeat = [string length $heading]]\n"
  set rows [list [list Lane "Slack (ps)" Startpoint Endpoint "Launch clock (ps)" "Capture clock (ps)" \
                  "Credit (ps)" "Skew (ps)"]]
  foreach item $lane_skews {
    lassign $item lane slack startpoint endpoint launch capture credit skew
    lappend rows [list $lane [format %.1f $slack] "``$startpoint``" "``$endpoint``" $launch $capture $credit \
                    [format %.1f $skew]]
  }
  puts $channel [rst_table $rows]
  set channel_skew [open $out/lane_skew.tsv w]
  puts $channel_skew [join {lane slack_ps startpoint endpoint launch_clock_ps capture_clock_ps credit_ps skew_ps} \t]
  foreach item $lane_skews {
    puts $channel_skew [join $item \t]
  }
  close $channel_skew
}
foreach {heading text} $excerpts {
  puts $channel "\n$heading\n[string repeat = [string length $heading]]\n\n::\n"
  foreach line [split $text \n] {
    puts $channel [string trimright "   $line"]
  }
}
close $channel

# ==============================================================================
# verdict
# ==============================================================================
foreach {label searches} $classes {
  set cells {}
  foreach {check word} $checks {
    set slack [lindex [dict get $results $label $check] 0]
    lappend cells [expr {$slack eq "FAIL" ? "$word FAIL" : [format "%s %.1f" $word $slack]}]
  }
  puts [format "  %-32s %s" $label [join $cells {, }]]
}
foreach item $lane_skews {
  lassign $item lane slack startpoint endpoint launch capture credit skew
  puts [format "  lane %s worst setup %.1f ps: launch clock %s ps, capture clock %s ps, credit %s ps, skew %.1f ps" \
    $lane $slack $launch $capture $credit $skew]
}
if {[llength $failures] > 0} {
  finish FAIL [join $failures {; }]
}
finish PASS [format "%d classes at %s, %s mode, tables in %s" [expr {[llength $classes] / 2}] \
  [string toupper $corner] $mode $out]
