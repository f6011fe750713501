# ------------------------------------------------------------------------------
# eco.tcl : hold of the input port paths on the routed database
# ------------------------------------------------------------------------------
source flow/setup.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- extracted timing
# The port budgets refer to the clock arrival at a register that the
# constraints choose and measure, so the constraints are read again once the
# routed parasitics are in, as sign-off reads them. The stages before read them
# against the estimate's arrivals, and there one scan input of the grade's 1.8
# layout kept 4 ps of hold that the routed arrivals turn into a miss.
foreach corner $corners {
  read_spef -corner $corner [format $::env(SPEF_IN) $corner]
}
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- cells before the round
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==============================================================================
# port registers
# ==============================================================================
# A register that a data port reaches, or that drives an output port, is
# clocked at most CLOCK_PORT_SPREAD after the mean arrival of clk at SS, since
# the port budgets count from the mean. Where one lies within
# ECO_PORT_SPREAD_MARGIN of that bound, its leaf buffer takes the next size of
# the leaf cells, once.
source flow/clock_structure.tcl
proc port_registers {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {![get_property $pin is_port]} { dict set found [get_full_name [$pin instance]] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![get_property $pin is_port]} { dict set found [get_full_name [$pin instance]] 1 }
    }
  }
  dict keys $found
}

global_route -start_incremental
set mean  [mean_clock_arrival clk ss]
set bound [expr {$mean + $::env(CLOCK_PORT_SPREAD) - $::env(ECO_PORT_SPREAD_MARGIN)}]
set steps $::env(CLOCK_LEAF_CELLS)
set stepped {}
foreach name [port_registers] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [catch {pin_arrival [get_pins $name/CLK] ss} arrival]} continue
  if {$arrival <= $bound} continue
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [dict exists $stepped [$driver getName]]} continue
  set at [lsearch -exact $steps [[$driver getMaster] getName]]
  if {$at < 0 || $at + 1 >= [llength $steps]} {
    puts [format "eco: %s at %.1f ps, leaf %s has no larger step" $name $arrival [$driver getName]]
    continue
  }
  set larger [lindex $steps [expr {$at + 1}]]
  $driver swapMaster [[ord::get_db] findMaster $larger]
  dict set stepped [$driver getName] 1
  puts [format "eco: %s at %.1f ps against a bound of %.1f ps, leaf %s to %s" $name $arrival $bound [$driver getName] $larger]
}
puts "eco: [dict size $stepped] leaf buffers of port registers one size up"

# ==============================================================================
# port hold
# ==============================================================================
# Each flop pin whose hold path starts at an input port and keeps less than
# the hold margin at either corner takes one delay buffer in front of it a
# step. Paths between registers are left as the route stage repaired them.
set added 0
for {set step 1} {$step <= $::env(ECO_HOLD_STEPS)} {incr step} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set start [get_full_name [get_property $end startpoint]]
    if {[string first / $start] >= 0} continue
    set pin [get_property $end endpoint]
    puts [format "eco: step %d, %s from %s, hold slack %.1f ps" $step [get_full_name $pin] $start \
            [get_property $end slack]]
    lappend pins $pin
  }
  if {![llength $pins]} break
  foreach pin $pins {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    set buffered([$net getName]) $net
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
      -buffer_name eco_hold -net_name eco_hold
    incr added
  }
}
puts "eco: $added delay buffers in front of port paths"
report_worst_slack -max
report_worst_slack -min

# Unchanged cells are locked while the new ones are legalized, so that only
# these move.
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

# The wires of every net on a cell that is new, resized or moved, and of every
# net that lost a pin to a new buffer, are routed again.
array set touched [array get buffered]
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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
