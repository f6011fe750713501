# ------------------------------------------------------------------------------
# final.tcl : fill, final database and hand-off netlist
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/spares.tcl
set_propagated_clock [all_clocks]

# ==============================================================================
# leakage recovery
# ==============================================================================
# Repair sized for its 80 ps aim on the clock tree stage's estimates, and the
# routed paths came out 40 to 50 ps better, so many LVT cells no longer carry
# a path that needs them. Each one takes its RVT twin, safest first, and keeps
# it only while every path through it keeps LEAKAGE_SLACK ps at SS. The twins
# share the footprint and pins, so the wires stand.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/route_$corner.spef
}

proc worst_slack_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set db [ord::get_db]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [$inst isDoNotTouch] || [string match clkbuf* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  lappend candidates [list [worst_slack_through $inst] $inst $twin]
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst twin
  if {$slack < $::env(LEAKAGE_SLACK)} {
    break
  }
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[worst_slack_through $inst] < $::env(LEAKAGE_SLACK)} {
    $inst swapMaster $master
  } else {
    incr swapped
  }
}
puts "leakage recovery: $swapped of [llength $candidates] LVT cells to RVT"

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ---------------------------------------------------------------- database
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_spare_list $::env(BUILD_DIR)/spares_inserted.txt $final_dir/$::env(DESIGN_NAME)_spares.txt

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $final_dir/$::env(DESIGN_NAME)_$corner.spef
}
