# ------------------------------------------------------------------------------
# report_leakage.tcl : leakage power by threshold voltage at one corner
# ------------------------------------------------------------------------------
# Leakage is taken from the power report of each instance, read without an
# activity file or constraints. Every input then has the default duty of 0.5,
# and the state-dependent leakage of the libraries is weighted by the state
# probabilities that follow from it. The macros have typical views only, so
# their figure is the same at every corner and is an estimate.
set name report_leakage

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner     $::env(CORNER)
set conditions {ss "0.63 V, 100 C" ff "0.77 V, 0 C" tt "0.70 V, 25 C"}
if {![dict exists $conditions $corner]} {
  finish FAIL "not run: CORNER is ss, ff or tt, not $corner"
}
foreach path [concat $::env(ODB_IN) $::env(CORNER_LIBS)] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}

# With the views of two corners loaded, the cells take the first one read.
set tag [string toupper $corner]
foreach lib $::env(CORNER_LIBS) {
  if {[regexp {_(SS|FF|TT)_} [file tail $lib] -> lib_corner] && $lib_corner ne $tag} {
    finish FAIL "not run: [file tail $lib] is not a $tag library"
  }
}

# ---------------------------------------------------------------- layout and libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# ==============================================================================
# leakage by class
# ==============================================================================
set classes {RVT LVT SLVT macros physical}
foreach class $classes {
  dict set cells $class 0
  dict set leakage $class 0.0
}
set class_of {}
set unviewed 0
set scene [sta::cmd_scene]

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $class_of $master]} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL" || $db_master eq ""} {
      finish FAIL "no LEF view of $master"
    }
    if {[$db_master isBlock]} {
      set class macros
    } elseif {[$db_master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
      set class physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
      set class [dict get {R RVT L LVT SL SLVT} $suffix]
    } else {
      finish FAIL "unknown threshold voltage of $master"
    }
    set viewed [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    if {!$viewed && $class ne "physical"} {
      finish FAIL "no $tag timing view of $master"
    }
    dict set class_of $master [list $class $viewed]
  }
  lassign [dict get $class_of $master] class viewed
  dict incr cells $class
  if {!$viewed} {
    incr unviewed
    continue
  }
  set watts [lindex [sta::instance_power $cell $scene] 2]
  dict set leakage $class [expr {[dict get $leakage $class] + $watts}]
}

set logic [expr {[dict get $cells RVT] + [dict get $cells LVT] + [dict get $cells SLVT]}]
if {$logic == 0} {
  finish FAIL "no cell in $::env(ODB_IN)"
}
set logic_leakage [expr {[dict get $leakage RVT] + [dict get $leakage LVT] + [dict get $leakage SLVT]}]
set total [expr {$logic_leakage + [dict get $leakage macros] + [dict get $leakage physical]}]

# The sum of the instances must match the design's own total.
set design_total [lindex [sta::design_power $scene] 2]
if {abs($total - $design_total) > 1e-6 * $design_total} {
  finish FAIL [format "instance sum %.6g W differs from the design total %.6g W" $total $design_total]
}

# ==============================================================================
# table
# ==============================================================================
proc microwatts {watts} {
  format %.2f [expr {$watts * 1e6}]
}

proc share {part whole} {
  expr {$whole > 0 ? [format %.1f [expr {100.0 * $part / $whole}]] : "-"}
}

set row "%-28s %8s %12s %9s %9s"
set lines [list \
  "design    $::env(DESIGN_NAME), $::env(ODB_IN)" \
  "corner    $tag ([dict get $conditions $corner])" \
  "method    power report per instance, no activity file, default duty 0.5" \
  "macros    typical views at every corner, estimate" \
  "" \
  [format $row class cells leakage_uW pct_cells pct_total]]
foreach class {RVT LVT SLVT} {
  set watts [dict get $leakage $class]
  lappend lines [format $row $class [dict get $cells $class] [microwatts $watts] \
    [share $watts $logic_leakage] [share $watts $total]]
}
lappend lines [format $row cells $logic [microwatts $logic_leakage] 100.0 [share $logic_leakage $total]]
lappend lines [format $row "macros (estimate)" [dict get $cells macros] [microwatts [dict get $leakage macros]] \
  - [share [dict get $leakage macros] $total]]
set physical_leakage [microwatts [dict get $leakage physical]]
if {$unviewed == [dict get $cells physical]} {
  set physical_leakage "no view"
}
lappend lines [format $row "tap, fill, decap" [dict get $cells physical] $physical_leakage - -]
lappend lines [format $row total [expr {$logic + [dict get $cells macros]}] [microwatts $total] - 100.0]

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

finish PASS [format "%s %s uW: cells %s uW (RVT %s, LVT %s, SLVT %s), macros %s uW (estimate)" \
  $tag [microwatts $total] [microwatts $logic_leakage] [microwatts [dict get $leakage RVT]] \
  [microwatts [dict get $leakage LVT]] [microwatts [dict get $leakage SLVT]] \
  [microwatts [dict get $leakage macros]]]
