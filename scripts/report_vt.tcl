# ------------------------------------------------------------------------------
# report_vt.tcl : threshold voltages of the cells, SLVT by cone
# ------------------------------------------------------------------------------
set name report_vt

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE)] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
set out $::env(REPORT_OUT)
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
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ==============================================================================
# cells by threshold voltage
# ==============================================================================
set counts {R 0 L 0 SL 0}
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  # Macros, fill, decap and tap cells are not counted, as in the SLVT check.
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
    finish FAIL "unknown threshold voltage of [$master getName]"
  }
  dict incr counts $flavour
  if {$flavour eq "SL"} {
    lappend slvt_cells [$inst getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  finish FAIL "no cell in $::env(ODB_IN)"
}

# ==============================================================================
# cones
# ==============================================================================
# An SLVT cell belongs to the cone of the endpoint that its worst late path
# reaches. The endpoint's register, without its bit index, names the cone.
proc cone_of {endpoint} {
  set name [string map {\\ {}} $endpoint]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

proc unit_of {cone} {
  if {[regexp {^g_lane\[([0-9]+)\]} $cone -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^u_([a-z_]+)\.} $cone -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $cone*]] > 0} {
    return "ports"
  }
  return "top"
}

set cones {}
set unplaced 0
foreach inst_name $slvt_cells {
  set outputs [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"]
  set path {}
  if {[llength $outputs] > 0} {
    set path [lindex [find_timing_paths -path_delay max -through [lindex $outputs 0] -group_path_count 1] 0]
  }
  if {$path eq ""} {
    incr unplaced
    set cone "untimed"
    set slack 1e9
  } else {
    set cone [cone_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
  }
  if {![dict exists $cones $cone]} {
    dict set cones $cone [list 0 1e9]
  }
  lassign [dict get $cones $cone] count worst
  dict set cones $cone [list [incr count] [expr {min($worst, $slack)}]]
}

# ==============================================================================
# tables
# ==============================================================================
set channel [open $out/vt_cones.tsv w]
puts $channel [join {unit cone slvt_cells worst_slack_ps} \t]
set units {}
foreach cone [lsort [dict keys $cones]] {
  lassign [dict get $cones $cone] count worst
  set unit [unit_of $cone]
  puts $channel [join [list $unit $cone $count [format %.1f $worst]] \t]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 1e9]
  }
  lassign [dict get $units $unit] total lowest
  dict set units $unit [list [expr {$total + $count}] [expr {min($lowest, $worst)}]]
}
close $channel

set channel [open $out/vt_units.tsv w]
puts $channel [join {unit slvt_cells share_of_slvt_pct worst_slack_ps} \t]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst
  set share [expr {[llength $slvt_cells] ? 100.0 * $count / [llength $slvt_cells] : 0}]
  puts $channel [join [list $unit $count [format %.1f $share] [format %.1f $worst]] \t]
  puts [format "  %-24s %6d SLVT cells  %5.1f%%  worst %.1f ps" $unit $count $share $worst]
}
close $channel

finish PASS [format "%d cells: %d RVT, %d LVT, %d SLVT (%.1f%%), %d cones with SLVT, %d SLVT cells untimed" \
  $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}] [dict size $cones] $unplaced]
