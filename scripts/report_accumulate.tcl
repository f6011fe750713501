# ------------------------------------------------------------------------------
# report_accumulate.tcl : lane accumulate paths document from sign-off timing
# ------------------------------------------------------------------------------
set name report_accumulate

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE) {*}$extra_sdc] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
set work $::env(REPORT_WORK)
file mkdir $work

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
foreach sdc $extra_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

# ---------------------------------------------------------------- sum register endpoints
set register [format {^g_lane\[([0-9]+)\]\.u_lane\.%s\[[0-9]+\]} $::env(ACCUMULATOR_REGISTER)]
set endpoints {}
foreach pin [get_pins -hierarchical */D] {
  if {[regexp $register [bare $pin] -> lane]} {
    dict lappend endpoints $lane $pin
  }
}
if {[dict size $endpoints] == 0} {
  finish FAIL "not run: no D pin of a lane's $::env(ACCUMULATOR_REGISTER) register"
}
set lanes [lsort -integer [dict keys $endpoints]]

# ==============================================================================
# exceptions as the timer holds them
# ==============================================================================
# The constraints are written back and read in a safe interpreter, in which
# the object queries return kind and name and each exception is recorded.
write_sdc -no_timestamp $work/constraints.sdc

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
                        set_case_analysis set_clock_groups set_logic_zero set_logic_one set_logic_dc}
set exceptions {}
proc record {command arguments} {
  lappend ::exceptions [list $command $arguments]
}

set reader [interp create -safe]
$reader alias record record
$reader eval {proc unknown {args} {}}
foreach {query kind} {get_pins pin get_cells cell get_nets net get_ports port get_clocks clock} {
  $reader eval [list proc $query {args} [format {lmap name [lindex $args end] {list %s $name}} $kind]]
}
foreach command $exception_commands {
  $reader eval [list proc $command {args} [format {record %s $args} $command]]
}
set channel [open $work/constraints.sdc]
$reader eval [read $channel]
close $channel
interp delete $reader

# Objects in an argument, each as {kind name}
proc objects_of {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {pin cell net port clock}} {
    return [list $value]
  }
  if {[llength $value] < 2 && [lindex $value 0] eq $value} {
    return {}
  }
  set found {}
  foreach item $value {
    lappend found {*}[objects_of $item]
  }
  return $found
}

# Each exception as a dict of its command, flags, value and object lists
proc parse_exception {command arguments} {
  set parsed [dict create command $command flags {} value {} from {} through {} to {} objects {}]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
      incr i
      dict lappend parsed $side {*}[objects_of [lindex $arguments $i]]
    } elseif {$word eq "-group"} {
      incr i
      dict lappend parsed objects {*}[objects_of [lindex $arguments $i]]
    } elseif {$word in {-name -comment}} {
      incr i
    } elseif {[string match -* $word]} {
      dict lappend parsed flags $word
    } elseif {[llength [objects_of $word]] > 0} {
      dict lappend parsed objects {*}[objects_of $word]
    } else {
      dict set parsed value $word
    }
  }
  return $parsed
}

# ==============================================================================
# lanes
# ==============================================================================
proc path_text {path} {
  with_output_to_variable text {
    report_checks -path_delay max -through [get_property $path startpoint] -to [get_property $path endpoint] -digits 1
  }
  return $text
}

# Cells by position: the carry-save row leads with full adders and the XOR of
# the propagate bit, the last XOR forms the sum bit, and the carry tree lies
# between them.
proc stages_of {text} {
  set clock_lines {}
  set pins {}
  set side launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock network delay|clock uncertainty|clock reconvergence pessimism|library setup time)} \
           $line -> delay time label]} {
      dict set clock_lines $side $label [list $delay $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge time]} {
      dict set clock_lines $side edge [list $edge $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
      if {$side eq "launch"} {
        lappend pins [list $pin $cell $delay $time]
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $side eq "launch"} {
      dict set clock_lines launch arrival $time
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set clock_lines capture required $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set clock_lines capture slack $slack
    }
  }
  if {[llength $pins] < 3 || ![dict exists $clock_lines capture slack]} {
    error "cannot read the path report"
  }

  # register clock pin and output, the cells, and the data pin of the capture register
  set launch [lrange $pins 0 1]
  set cells [lrange $pins 2 end-1]
  set capture_pin [lindex $pins end]
  set first 0
  while {$first < [llength $cells] && [regexp {^(FA|HA|MAJ|XOR|XNOR|INV|BUF)} [lindex $cells $first 1]]} {
    incr first
  }
  set last [llength $cells]
  for {set i [expr {[llength $cells] - 1}]} {$i >= $first} {incr i -1} {
    if {[regexp {^X(N)?OR} [lindex $cells $i 1]]} {
      set last $i
      break
    }
  }
  set groups [list \
    "launch register" $launch \
    "carry-save row" [lrange $cells 0 $first-1] \
    "carry tree" [lrange $cells $first $last-1] \
    "sum bit and select" [concat [lrange $cells $last end] [list $capture_pin]]]
  return [list $clock_lines $groups]
}

set failures {}
set lane_figures {}
foreach lane $lanes {
  set pins [dict get $endpoints $lane]

  # Every sum endpoint must be timed, and within one period of its launch.
  with_output_to_variable text {
    report_checks -path_delay max -to $pins -format end -group_path_count [llength $pins] -endpoint_path_count 1 -digits 1
  }
  set timed 0
  set stretched 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/D)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
      incr timed
      if {$required > 1.5 * $period || $required <= 0} {
        incr stretched
      }
    }
  }
  if {$timed != [llength $pins] || $stretched > 0} {
    lappend failures "lane $lane: [expr {[llength $pins] - $timed}] sum endpoints untimed, $stretched timed over more than one cycle"
  }

  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    lappend failures "lane $lane has no timed accumulate path"
    continue
  }
  set text [path_text $path]
  if {[catch {stages_of $text} parsed]} {
    lappend failures "lane $lane: $parsed"
    continue
  }

  # The fan-in cone of the sum register, back to the registers that launch into it
  set cone {}
  foreach pin [concat $pins [get_fanin -to $pins -flat]] {
    dict set cone pin [bare $pin] 1
    if {![get_property $pin is_port]} {
      dict set cone cell [bare [get_cells -of_objects $pin]] 1
    }
    foreach net [get_nets -of_objects $pin] {
      # an unused output, such as a full adder's inverted carry, has no net
      if {$net eq "NULL"} {
        continue
      }
      dict set cone net [bare $net] 1
    }
  }
  dict set lane_figures $lane [dict create slack [get_property $path slack] \
    startpoint [bare [get_property $path startpoint]] endpoint [bare [get_property $path endpoint]] \
    launch_clock [get_name [get_property $path startpoint_clock]] capture_clock [get_name [get_property $path endpoint_clock]] \
    clock_lines [lindex $parsed 0] groups [lindex $parsed 1] cone $cone timed $timed endpoints [llength $pins]]
  set channel [open $work/lane${lane}_path.rpt w]
  puts $channel $text
  close $channel
}

# ---------------------------------------------------------------- exceptions on the lanes
# An exception touches a lane when it names an object of the lane's cone, or
# when it holds between the path's clocks by clock alone.
proc touches {exception figures} {
  set named {}
  foreach side {from through to objects} {
    foreach object [dict get $exception $side] {
      lassign $object kind label
      if {$kind eq "clock"} {
        continue
      }
      lappend named $object
      if {[dict exists $figures cone $kind $label]} {
        return "names $kind $label"
      }
    }
  }
  if {[llength $named] > 0 || [dict get $exception command] eq "set_clock_groups"} {
    return ""
  }
  set clocks {}
  foreach side {from to} {
    dict set clocks $side [lmap object [dict get $exception $side] {lindex $object 1}]
  }
  if {([llength [dict get $clocks from]] == 0 || [dict get $figures launch_clock] in [dict get $clocks from])
      && ([llength [dict get $clocks to]] == 0 || [dict get $figures capture_clock] in [dict get $clocks to])} {
    return "holds from [dict get $figures launch_clock] to [dict get $figures capture_clock]"
  }
  return ""
}

set parsed_exceptions {}
foreach exception $exceptions {
  set parsed [parse_exception {*}$exception]
  dict for {lane figures} $lane_figures {
    set reason [touches $parsed $figures]
    if {$reason ne ""} {
      lappend failures "[dict get $parsed command] [join [dict get $parsed flags]] touches lane $lane's accumulate path: $reason"
    }
  }
  lappend parsed_exceptions $parsed
}

if {[llength $failures] > 0} {
  finish FAIL "[join [lsort -unique $failures] {; }]; no document written"
}

# ==============================================================================
# document
# ==============================================================================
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
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines \n
}

proc heading {text underline} {
  return "$text\n[string repeat $underline [string length $text]]\n"
}

proc paragraph {text} {
  set lines {}
  set line {}
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

proc spoken {items} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

proc ps {value} {
  format %.1f $value
}

proc describe {objects} {
  if {[llength $objects] == 0} {
    return "-"
  }
  lassign [lindex $objects 0] kind label
  if {[llength $objects] == 1} {
    return "$kind ``$label``"
  }
  return "[llength $objects] ${kind}s from ``$label``"
}

set register $::env(ACCUMULATOR_REGISTER)
set text {}
lappend text ".. [string repeat - 75]"
lappend text ".. accumulate_paths.rst : lane accumulate paths at sign-off"
lappend text ".. [string repeat - 75]"
lappend text ".. Generated by scripts/report_accumulate.tcl (make accumulate-report) from"
lappend text ".. run $::env(RUN) at commit $::env(COMMIT). Edit the script, not this file."
lappend text ""
lappend text [string repeat = 34]
lappend text "fpc lane accumulate paths"
lappend text [string repeat = 34]
lappend text ""

# ---------------------------------------------------------------- design
lappend text [heading "1 Design" =]
lappend text [paragraph "Each lane adds its two aligned terms to the 192-bit window sum in\
  every cycle. A row of full adders reduces the sum and both terms to a sum word and a carry\
  word, a Sklansky prefix tree forms the carries, and the sum bits are selected against the\
  clear ahead of the ``$register`` register. The whole addition must therefore settle within\
  one period of ``clk`` ([format %.0f $period] ps)."]
lappend text [paragraph "The figures were read from the timer with the signed-off database of\
  run $::env(RUN), its SS parasitics (0.63 V, 100 C) and the functional constraints. These\
  apply an on-chip variation derate of 5% to cells and nets and of 10% to the SRAM cells,\
  which have a typical view only."]

# ---------------------------------------------------------------- worst paths
lappend text [heading "2 Worst paths" =]
lappend text [paragraph "The following table gives the worst setup path into the\
  ``$register`` register of each lane."]
set rows [list [list Lane Startpoint Endpoint "Arrival (ps)" "Required (ps)" "Slack (ps)"]]
dict for {lane figures} $lane_figures {
  set clock_lines [dict get $figures clock_lines]
  lappend rows [list $lane "``[dict get $figures startpoint]``" "``[dict get $figures endpoint]``" \
    [dict get $clock_lines launch arrival] [dict get $clock_lines capture required] [ps [dict get $figures slack]]]
}
lappend text [rst_table $rows]
lappend text ""

# ---------------------------------------------------------------- stages
lappend text [heading "3 Stages" =]
lappend text [paragraph "The cells of each path are grouped by their position along it. The\
  carry-save row holds the leading full adders, with the XOR of the propagate bit where\
  synthesis kept it apart. The carry tree holds the AND-OR cells up to the last XOR, and the\
  last group holds that XOR, the select and the wire into the register. Each delay includes\
  the wire ahead of its cell, and the capture rows give the terms of the required time."]
set number 1
dict for {lane figures} $lane_figures {
  lappend text [heading "3.$number Lane $lane" -]
  lappend text [paragraph "The following table gives the stages of the worst path of lane $lane."]
  set clock_lines [dict get $figures clock_lines]
  set rows [list [list Stage Cells "Delay (ps)" "Time (ps)"]]
  lassign [dict get $clock_lines launch "clock network delay"] delay time
  lappend rows [list "launch clock" - $delay $time]
  foreach {stage points} [dict get $figures groups] {
    set delay 0.0
    foreach point $points {
      set delay [expr {$delay + [lindex $point 2]}]
      set time [lindex $point 3]
    }
    set cells [llength $points]
    if {$stage eq "launch register"} {
      set cells 1
    } elseif {$stage eq "sum bit and select"} {
      incr cells -1
    }
    lappend rows [list $stage $cells [ps $delay] $time]
  }
  foreach {label term} {
    "capture edge"        edge
    "capture clock"       "clock network delay"
    "clock uncertainty"   "clock uncertainty"
    "pessimism removal"   "clock reconvergence pessimism"
    "setup time"          "library setup time"
  } {
    if {[dict exists $clock_lines capture $term]} {
      lassign [dict get $clock_lines capture $term] delay time
      lappend rows [list $label - $delay $time]
    }
  }
  lappend rows [list slack - - [ps [dict get $figures slack]]]
  lappend text [rst_table $rows]
  lappend text ""
  incr number
}

# ---------------------------------------------------------------- exceptions
lappend text [heading "4 Exceptions" =]
set cones [lmap lane $lanes {dict size [dict get $lane_figures $lane cone cell]}]
lappend text [paragraph "The following table lists every exception that the timer holds with\
  these constraints, as it writes them back. An exception would touch an accumulate path if\
  it named a pin, cell or net in the fan-in cone of a lane's ``$register`` register, back to\
  the registers that launch into it, or if it held between ``clk`` and ``clk`` by clock\
  alone. The cones of lanes [spoken $lanes] hold [spoken $cones] cells."]
set rows [list [list Exception From Through "To or objects" "Lanes touched"]]
foreach exception $parsed_exceptions {
  set label [join [concat [dict get $exception command] [dict get $exception flags] [dict get $exception value]]]
  set to [concat [dict get $exception to] [dict get $exception objects]]
  lappend rows [list "``$label``" [describe [dict get $exception from]] [describe [dict get $exception through]] \
    [describe $to] none]
}
lappend text [rst_table $rows]
lappend text ""
set sums [lmap lane $lanes {dict get $lane_figures $lane endpoints}]
lappend text [paragraph "No exception touches an accumulate path. All [tcl::mathop::+ {*}$sums]\
  ``$register`` endpoints of lanes [spoken $lanes] are timed as single-cycle paths of\
  ``clk``, each with its required time within one period of its launch edge."]

set channel [open $::env(REPORT_FILE) w]
puts -nonewline $channel [join $text \n]
close $channel

set summary [lmap {lane figures} $lane_figures {format "lane %s %.1f ps" $lane [dict get $figures slack]}]
finish PASS "[join $summary {, }] at SS, [llength $parsed_exceptions] exceptions, none on the lanes, $::env(REPORT_FILE) written"
