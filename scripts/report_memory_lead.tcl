# ------------------------------------------------------------------------------
# report_memory_lead.tcl : SRAM clock lead and hold terms
# ------------------------------------------------------------------------------
set name report_memory_lead

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set extra_tcl [expr {[info exists ::env(EXTRA_TCL)] ? $::env(EXTRA_TCL) : ""}]
foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE) {*}$extra_tcl] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
if {![info exists ::env(HOLD_SLACK_MARGIN)]} {
  finish FAIL "not run: HOLD_SLACK_MARGIN is not set"
}
set margin $::env(HOLD_SLACK_MARGIN)
set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)
file delete -force $report_file

# ---------------------------------------------------------------- layout, parasitics and constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach script $extra_tcl {
  source $script
}

# ==============================================================================
# helpers
# ==============================================================================
proc ps {time} {
  sta::time_sta_ui $time
}

proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

proc timed {value} {
  expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Early and late rising arrival at a clock pin and the point midway
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    return {}
  }
  list [expr {($early + $late) / 2.0}] $early $late
}

# A net that a cell without inputs drives holds a constant
proc tied {net} {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  expr {[llength [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]] == 0}
}

proc register_cell {cell} {
  if {[get_property $cell is_memory]} {
    return 0
  }
  set library_cell [get_lib_cells -of_objects $cell]
  expr {$library_cell ne "" && [get_property $library_cell is_sequential] && ![get_property $library_cell is_clock_gate]}
}

# Figures of one path end, read at once, because the next search frees it
proc path_figures {end} {
  set start [get_property $end startpoint]
  set figures [dict create start $start end [get_property $end endpoint] slack [ps [$end slack]] \
    arrival [ps [$end data_arrival_time]] required [ps [$end data_required_time]] hold [ps [$end margin]] \
    crpr [ps [$end crpr]] capture [ps [$end target_clk_arrival]] skew [ps [$end clk_skew]] \
    first [ps [[lindex [$end points] 0] arrival]]]
  dict set figures launch [expr {[dict get $figures skew] + [dict get $figures required] - [dict get $figures hold]}]
  if {[get_property $start is_port]} {
    dict set figures launch [dict get $figures first]
  }
  return $figures
}

proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# ==============================================================================
# macros and their pins
# ==============================================================================
set failures {}
set macros [lsort -command {apply {{left right} {string compare [bare $left] [bare $right]}}} \
  [get_cells -hierarchical -filter "is_memory"]]
if {[llength $macros] == 0} {
  finish FAIL "no SRAM in $::env(ODB_IN)"
}

proc summary_of {names} {
  set shown [join [lrange $names 0 2] {, }]
  expr {[llength $names] > 3 ? "$shown and [expr {[llength $names] - 3}] more" : $shown}
}

# For each macro: its clock pins, the input pins timed at each, the tied and
# open input pins, and the used output pins
set macro_data {}
foreach macro $macros {
  set macro_name [bare $macro]
  set clock_pins [get_pins -of_objects $macro -filter "direction == input && is_clock"]
  if {[llength $clock_pins] == 0} {
    lappend failures "$macro_name: no clock pin"
    continue
  }
  foreach pin $clock_pins {
    if {[llength [clock_arrival $pin]] == 0} {
      lappend failures "[bare $pin]: no clock arrival"
    }
  }

  set timed_pins {}
  set tied_pins {}
  set untimed {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input && !is_clock"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      lappend untimed "[bare $pin] (open)"
    } elseif {[tied $net]} {
      lappend tied_pins $pin
    } elseif {![timed [get_property $pin slack_min]] || ![timed [get_property $pin slack_max]]} {
      lappend untimed [bare $pin]
    } else {
      lappend timed_pins $pin
    }
  }
  if {[llength $untimed] > 0} {
    lappend failures "$macro_name: [llength $untimed] input pins with no timed path, [summary_of $untimed]"
  }

  set used_outputs {}
  set unused 0
  set unread {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] \
          + [llength [get_ports -of_objects $net]] == 0} {
      incr unused
    } elseif {![timed [get_property $pin slack_max]]} {
      lappend unread [bare $pin]
    } else {
      lappend used_outputs $pin
    }
  }
  if {[llength $unread] > 0} {
    lappend failures "$macro_name: [llength $unread] used output pins with no timed path, [summary_of $unread]"
  }
  dict set macro_data $macro_name [dict create cell $macro clock_pins $clock_pins timed $timed_pins \
    tied [llength $tied_pins] outputs $used_outputs unused $unused]
}

if {[llength $failures] > 0} {
  finish FAIL [join [lrange $failures 0 9] {; }]
}

# ==============================================================================
# paths at each clock pin
# ==============================================================================
# Each input pin is assigned to the clock pin that its hold check is taken
# at, and the worst hold and setup paths are kept by clock pin.
set groups {}
set clock_objects {}
set worst_hold {}
dict for {macro_name data} $macro_data {
  set pins [dict get $data timed]
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]
  set reached {}
  set worst {}
  foreach end $ends {
    set target [$end target_clk_path]
    if {$target eq "NULL" || $target eq ""} {
      lappend failures "[bare [get_property $end endpoint]]: hold path without a capture clock pin"
      continue
    }
    set clock_pin [bare [$target pin]]
    dict set clock_objects $clock_pin [$target pin]
    set end_pin [get_property $end endpoint]
    dict set reached [bare $end_pin] 1
    dict lappend groups $clock_pin $end_pin
    if {![dict exists $worst $clock_pin] || [$end slack] < [[dict get $worst $clock_pin] slack]} {
      dict set worst $clock_pin $end
    }
  }
  dict for {clock_pin end} $worst {
    dict set worst_hold $clock_pin [path_figures $end]
    dict set worst_hold $clock_pin macro $macro_name
  }
  set missed [lmap pin $pins {expr {[dict exists $reached [bare $pin]] ? [continue] : [bare $pin]}}]
  if {[llength $missed] > 0} {
    lappend failures "$macro_name: [llength $missed] input pins without a hold path, [summary_of $missed]"
  }
}

set worst_setup {}
dict for {clock_pin pins} $groups {
  set end [worst_end -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {$end eq ""} {
    lappend failures "$clock_pin: no setup path to its input pins"
    continue
  }
  dict set worst_setup $clock_pin [ps [$end slack]]
}

set worst_read {}
dict for {macro_name data} $macro_data {
  set end [worst_end -path_delay max -through [dict get $data outputs] -group_path_count 1 -endpoint_path_count 1]
  if {$end eq ""} {
    lappend failures "$macro_name: no read path"
    continue
  }
  dict set worst_read $macro_name [list [ps [$end slack]] [bare [get_property $end endpoint]]]
}

# ==============================================================================
# writers
# ==============================================================================
# The writers of a clock pin are the registers in the fan-in of the input
# pins checked at it. At a read clock pin they set the read address.
set leads {}
dict for {clock_pin pins} $groups {
  set macro_name [dict get $worst_hold $clock_pin macro]
  set clock [get_property [dict get $clock_objects $clock_pin] clocks]
  set writers {}
  set ports 0
  set other_clock 0
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      incr ports
      continue
    }
    set cell [get_cells -of_objects $start]
    if {![register_cell $cell] || ![get_property $start is_register_clock]} {
      continue
    }
    if {[get_property $start clocks] ne $clock} {
      incr other_clock
      continue
    }
    set times [clock_arrival $start]
    if {[llength $times] == 0} {
      lappend failures "[bare $start]: no clock arrival at a writer of $macro_name"
      continue
    }
    dict set writers [bare $start] [lindex $times 0]
  }
  if {[dict size $writers] == 0} {
    lappend failures "$clock_pin: no writer register"
    continue
  }
  set arrivals [dict values $writers]
  lassign [clock_arrival [dict get $clock_objects $clock_pin]] middle early late
  dict set leads $clock_pin [dict create macro $macro_name clock $middle early $early late $late \
    writers [dict size $writers] mean [mean $arrivals] min [tcl::mathfunc::min {*}$arrivals] \
    max [tcl::mathfunc::max {*}$arrivals] lead [expr {[mean $arrivals] - $middle}] ports $ports \
    other_clock $other_clock pins [llength $pins]]
}

# ==============================================================================
# hold terms
# ==============================================================================
# The launch time taken from the timer's skew must be the early arrival at the
# writer's clock pin, or the path was launched by another edge.
dict for {clock_pin figures} $worst_hold {
  set start [dict get $figures start]
  if {[get_property $start is_port]} {
    continue
  }
  set pins [get_pins -of_objects [$start instance] -filter "direction == input && is_clock"]
  set early [expr {[llength $pins] == 1 ? [get_property [lindex $pins 0] arrival_min_rise] : ""}]
  if {![timed $early] || abs($early - [dict get $figures launch]) > 0.5} {
    lappend failures "$clock_pin: launch at [format %.1f [dict get $figures launch]] ps does not match\
      the clock pin of [bare $start] ($early)"
  }
}

# The worst paths are timed again without derates, for what the derates add
# after the reconvergence credit.
unset_timing_derate
dict for {clock_pin figures} $worst_hold {
  set start [dict get $figures start]
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  set end [worst_end -path_delay min $from $start -to [dict get $figures end] -group_path_count 1 -endpoint_path_count 1]
  if {$end eq ""} {
    lappend failures "$clock_pin: no path without derates from [bare $start]"
    continue
  }
  set nominal [path_figures $end]
  set derated [expr {[dict get $figures capture] - [dict get $figures launch] + [dict get $figures crpr]}]
  set plain [expr {[dict get $nominal capture] - [dict get $nominal launch] + [dict get $nominal crpr]}]
  dict set worst_hold $clock_pin derate [expr {$derated - $plain}]
}

set hold_rows {}
dict for {clock_pin figures} $worst_hold {
  if {![dict exists $figures derate]} {
    continue
  }
  foreach key {capture launch crpr derate hold required first arrival slack} {
    set $key [dict get $figures $key]
  }
  set uncertainty [expr {$required - $capture - $crpr - $hold}]
  set need [expr {$capture - $launch + $crpr + $hold + $uncertainty + $margin}]
  set clock_to_output [expr {$first - $launch}]
  set data [expr {$arrival - $first}]
  set over [expr {$clock_to_output + $data - $need}]
  if {abs($over - ($slack - $margin)) > 0.01} {
    lappend failures "$clock_pin: the terms of its worst hold path do not add up to its slack"
    continue
  }
  dict set hold_rows $clock_pin [dict create capture $capture launch $launch crpr $crpr derate $derate \
    hold $hold uncertainty $uncertainty need $need clock_to_output $clock_to_output data $data slack $slack \
    over $over start [bare [dict get $figures start]] end [bare [dict get $figures end]]]
}

# ==============================================================================
# verdict
# ==============================================================================
foreach clock_pin [lsort [dict keys $leads]] {
  set lead [dict get $leads $clock_pin]
  set line [format "  %-44s clock %6.1f ps, %4d writers at %6.1f ps (%6.1f to %6.1f), lead %+6.1f ps" $clock_pin \
    [dict get $lead clock] [dict get $lead writers] [dict get $lead mean] [dict get $lead min] [dict get $lead max] \
    [dict get $lead lead]]
  if {[dict exists $hold_rows $clock_pin]} {
    append line [format ", hold slack %6.1f ps, setup %6.1f ps" [dict get $hold_rows $clock_pin slack] \
      [dict get $worst_setup $clock_pin]]
  }
  puts $line
}
if {[llength $failures] > 0} {
  set shown [lrange $failures 0 9]
  if {[llength $failures] > 10} {
    lappend shown "[expr {[llength $failures] - 10}] more"
  }
  finish FAIL [join $shown {; }]
}

# ==============================================================================
# report
# ==============================================================================
# Columns in left are set flush left, the rest flush right.
proc table {rows left} {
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
  set lines {}
  foreach row $rows {
    set cells {}
    set column 0
    foreach cell $row width $widths {
      lappend cells [format [expr {$column in $left ? "%-*s" : "%*s"}] $width $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 1} {
      lappend lines [string repeat - [string length [lindex $lines 0]]]
    }
  }
  join $lines \n
}

proc figure {value} {
  format %.1f $value
}

set clock_pins [lsort [dict keys $leads]]

set lead_lines [list {"Clock pin" Clock Early Late Pins Writers Mean Min Max Lead}]
foreach clock_pin $clock_pins {
  set lead [dict get $leads $clock_pin]
  lappend lead_lines [list $clock_pin {*}[lmap key {clock early late} {figure [dict get $lead $key]}] \
    [dict get $lead pins] [dict get $lead writers] {*}[lmap key {mean min max lead} {figure [dict get $lead $key]}]]
}

set hold_lines [list {"Clock pin" Capture Launch CRPR Derate Hold Uncertainty Margin Need Clock-Q Data Slack Over}]
set path_lines {}
foreach clock_pin $clock_pins {
  set row [dict get $hold_rows $clock_pin]
  lappend hold_lines [list $clock_pin {*}[lmap key {capture launch crpr derate hold uncertainty} {figure [dict get $row $key]}] \
    [figure $margin] {*}[lmap key {need clock_to_output data slack over} {figure [dict get $row $key]}]]
  lappend path_lines "  $clock_pin: from [dict get $row start] to [dict get $row end]"
}

set slack_lines [list {Macro "Timed inputs" Tied "Hold slack" "Setup slack" "Used outputs" Unused "Read setup slack"}]
dict for {macro_name data} $macro_data {
  set hold_slacks {}
  set setup_slacks {}
  foreach clock_pin $clock_pins {
    if {[dict get $leads $clock_pin macro] eq $macro_name} {
      lappend hold_slacks [dict get $hold_rows $clock_pin slack]
      lappend setup_slacks [dict get $worst_setup $clock_pin]
    }
  }
  lappend slack_lines [list $macro_name [llength [dict get $data timed]] [dict get $data tied] \
    [figure [tcl::mathfunc::min {*}$hold_slacks]] [figure [tcl::mathfunc::min {*}$setup_slacks]] \
    [llength [dict get $data outputs]] [dict get $data unused] [figure [lindex [dict get $worst_read $macro_name] 0]]]
}

set block [ord::get_db_block]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "SRAM clock lead and hold terms of [$block getName] at [string toupper $corner]"
puts $channel ""
puts $channel "The SRAM timing views are typical-only at every corner, so every figure at a macro pin is"
puts $channel "an estimate."
puts $channel ""
puts $channel "Database $::env(ODB_IN), parasitics $::env(SPEF_IN)"
puts $channel "and constraints $::env(SDC_FILE). Times are in ps from the clock edge at its source."
puts $channel ""
puts $channel "Clock lead"
puts $channel ""
puts $channel "Clock is the arrival at the macro's clock pin and Mean, Min and Max those at the clock pins of"
puts $channel "its writers, the registers in the fan-in of the input pins checked at that clock pin. Each"
puts $channel "arrival is taken midway between early and late. At a read clock pin the writers are the"
puts $channel "registers that set the read address and enable. Lead is Mean less Clock."
puts $channel ""
puts $channel [table $lead_lines 0]
puts $channel ""
foreach clock_pin $clock_pins {
  set lead [dict get $leads $clock_pin]
  if {[dict get $lead ports] > 0 || [dict get $lead other_clock] > 0} {
    puts $channel [format "The fan-in of %s also holds %d input ports and %d registers of other clocks, which are\
      left out.\n" $clock_pin [dict get $lead ports] [dict get $lead other_clock]]
  }
}
puts $channel "Terms of the worst hold path at each clock pin"
puts $channel ""
puts $channel "Capture is the late clock arrival at the macro, Launch the early one at the writer, both with"
puts $channel "the derates. CRPR is the reconvergence credit, negative because it lowers the need, and"
puts $channel "Derate what the derates add to Capture less Launch after that credit. Hold is the macro's hold"
puts $channel "time from its Liberty view, Uncertainty the hold uncertainty of the clock and Margin the flow's"
puts $channel "hold margin. Need is Capture - Launch + CRPR + Hold + Uncertainty + Margin. Clock-Q and Data are"
puts $channel "the writer's clock to output time and the wire and logic delay to the pin, with the derates."
puts $channel "Over is Clock-Q + Data - Need, the slack beyond the margin."
puts $channel ""
puts $channel [table $hold_lines 0]
puts $channel ""
puts $channel [join $path_lines \n]
puts $channel ""
puts $channel "Worst slacks by macro"
puts $channel ""
puts $channel "Hold and setup slack are the worst over the timed input pins, and read setup slack the worst"
puts $channel "over the paths from the used output pins. Tied inputs hold a constant and have no check."
puts $channel ""
puts $channel [table $slack_lines 0]
close $channel

finish PASS [format "%d SRAMs at %s, %d clock pins, each with writers and timed pins, table in %s" \
  [dict size $macro_data] [string toupper $corner] [llength $clock_pins] $report_file]
