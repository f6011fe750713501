# ------------------------------------------------------------------------------
# eco.tcl : timing and electrical repair on the routed database
# ------------------------------------------------------------------------------
source flow/setup.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- extracted timing
foreach corner $corners {
  read_spef -corner $corner [format $::env(SPEF_IN) $corner]
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- cells before repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==============================================================================
# repair
# ==============================================================================
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Unchanged cells are locked while the new and resized ones are legalized, so
# that only these move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a cell that is new, resized or moved are routed
# again.
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      set touched([$net getName]) $net
    }
  }
}
foreach {name net} [array get touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [array size touched] nets routed again"
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

save_stage eco

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(BUILD_DIR)/eco_$corner.spef
}
