# ------------------------------------------------------------------------------
# cts.tcl : clock trees, port budgets and timing repair
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl
source flow/clock_structure.tcl

# ==============================================================================
# memory clock pins
# ==============================================================================
# The tree builder puts the memories on a tree of their own, which reaches
# them well before the registers and costs hold buffers on every macro input.
# Their clock pins are taken off the clock nets for the build. Each macro then
# gets a buffer of its own beside the nearest ungated leaf buffer of the
# register tree, driven from the same net, so that it is clocked with the
# registers and the leaf's own slew stays as built.
set block [ord::get_db_block]
set memory_clock_pins {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict lappend memory_clock_pins [$inst getName] [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}

# The clock port behind a leaf, or nothing where a gate or an inverter lies
# between them.
proc leaf_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc nearest_leaf {iterm leaves} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e12
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ==============================================================================
# clock tree
# ==============================================================================
# Clock wires are estimated as M4. The routed tree lies mostly on M3 and M4,
# and M4 is the nearest single layer to that mix in resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set tree_args [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) {*}$::env(CTS_TREE_ARGS)]

# ---------------------------------------------------------------- gated banks
# Each gate's subtree is built first, on its own. The gate then drives the
# subtree without the root buffer that the builder puts behind it, which
# takes one level out of every gated path (two behind a lane gate).
clock_tree_synthesis {*}$tree_args -clk_nets [gate_output_nets]
puts "lone buffers removed behind gates: [drive_from_gates $::env(CLOCK_GATE_SIZES)]"

# ---------------------------------------------------------------- top of the tree
# The top takes the gates as sinks and leaves the trees behind them as they
# are. It drives some 160 gates and the free registers across the whole L,
# so it gets the stronger cells. Its root is then fixed at the pin, where the
# builder had placed it up to 21 um away, at a site that moved between runs.
clock_tree_synthesis -root_buf $::env(CTS_TOP_ROOT_BUFFER) -buf_list $::env(CTS_TOP_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) {*}$::env(CTS_TREE_ARGS) \
  -clk_nets [clock_port_nets]
puts "clk root buffer fixed at the pin: [fix_root_at_pin clk]"
report_step_arrival "top built"
puts "lone buffers removed from the top: [remove_lone_buffers]"
report_step_arrival "lone buffers removed"

# ---------------------------------------------------------------- leaf and gate sizes
# To balance the gated branches against the free ones, the builder gives the
# leaves behind the gates its fastest cell, an LVT BUFx12f on 5 to 18 pins,
# and those cells drew 0.7 mW more than release 1.5's whole tree. Each leaf
# and then each gate, whose loads are now the smaller leaves, takes the
# smallest cell that keeps the slew at its pins within the builder's aim.
puts "leaves by size: [size_leaves $::env(CLOCK_LEAF_CELLS) $::env(CLOCK_LEAF_SLEW)]"
puts "gates by size: [size_gates $::env(CLOCK_GATE_STEPS) $::env(CLOCK_LEAF_SLEW)]"
report_step_arrival "leaves and gates sized"

# ---------------------------------------------------------------- branch sizes
# The builder sizes its branch buffers before the leaves shrink, and some
# came out slow (a BUFx6f took 60 ps at FF on the way to ingest). Every
# buffer that drives other tree cells takes a larger cell until the slew at
# its loads is within the aim; none is made smaller.
puts "branches by size: [size_branches $::env(CLOCK_BRANCH_CELLS) $::env(CLOCK_LEAF_SLEW)]"
report_step_arrival "branches sized"

# ---------------------------------------------------------------- balance
# The top does not balance against the time behind the gates, and the sized
# leaves moved every bank, so each bank or leaf group is brought to the
# register median at SS, in steps of one cell size, and never later than a
# bank that launches into it.
set_propagated_clock [all_clocks]
balance_groups_to_median clk ss $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_FREE_TOLERANCE) $::env(CLOCK_LAUNCH_LIMIT) $::env(CLOCK_PORT_LEAD) $::env(CLOCK_DELAY_CELLS) \
  $::env(CLOCK_BALANCE_LEAF_CELLS) $::env(CLOCK_GATE_STEPS) [expr {$::env(HOLD_SLACK_MARGIN) + $::env(CLOCK_PAIR_WINDOW)}] $::env(CLOCK_BALANCE_ROUNDS)
puts "clock delay buffers: $::clock_delay_count inserted, [llength [get_cells clkdelay_*]] kept; pads: [llength [get_cells clkpad_*]]"
detailed_placement
report_step_arrival "balanced and legalized"

# ---------------------------------------------------------------- memory clock buffers
# Leaves are the nets at register clock pins. A clock gate's input net sits
# high in the tree, so it is no leaf. The buffers are hung once the tree is
# balanced, as in release 1.6.
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {![info exists root([$net getName])]} {
    set root([$net getName]) [leaf_root $net]
    dict lappend leaves $root([$net getName]) $net
  }
}

# The macros' clock pins load their buffer heavily, so it is the strongest
# of the tree's cells. Its input is taken MEMORY_CLOCK_LEVEL buffers above
# the leaf, so that the macros are clocked ahead of their registers: their
# pins need 50 ps of hold, the read paths out of the tables are the longest
# in the block, and the write paths into them have several hundred ps to
# spare. The buffer stands at the macro. Beside the tap's driver, the wire to
# the macro made the macros 20 to 65 ps later than the registers at FF.
set memory_buffer [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set index 0
dict for {name pins} $memory_clock_pins {
  lassign [lindex $pins 0] first_pin source
  set leaf [nearest_leaf $first_pin [dict get $leaves $source]]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set tap_net [[$leaf_buffer findITerm A] getNet]
  for {set level 0} {$level < $::env(MEMORY_CLOCK_LEVEL)} {incr level} {
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap_net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  incr index
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $memory_net
  lassign [$first_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [lindex $entry 0] connect $memory_net
  }
  puts "memory clock $name from [$tap_net getName], [expr {$level}] above [$leaf_buffer getName]"
}
report_step_arrival "memory buffers"

# ==============================================================================
# cfg_clk insertion
# ==============================================================================
# The tester shifts with both clocks in phase, and cfg_clk's short tree reached
# its flops some 150 ps before clk reached the core at FF, which hold repair
# paid for with about 330 buffers on the crossing. A chain of buffers at the
# root brings cfg_clk up to clk's mean arrival. The chain slows more from FF to
# SS than the tree does, so it stops at the first corner that it reaches.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set delay_master [[ord::get_db] findMaster $::env(CFG_CLOCK_DELAY_CELL)]
set target_ss [mean_clock_arrival clk ss]
set target [mean_clock_arrival clk ff]
set delay_cells 0
while {[mean_clock_arrival cfg_clk ff] < $target - $::env(CFG_CLOCK_BALANCE)
       && [mean_clock_arrival cfg_clk ss] < $target_ss - $::env(CFG_CLOCK_BALANCE)} {
  set buffer [odb::dbInst_create $block $delay_master cfg_clk_delay_$delay_cells]
  set net [odb::dbNet_create $block cfg_clk_delay_net_$delay_cells]
  $net setSigType CLOCK
  foreach iterm [$cfg_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $cfg_port_net
  [$buffer findITerm Y] connect $net
  set chain_load [lindex [$net getITerms] 0]
  lassign [[$chain_load getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr delay_cells
  estimate_parasitics -placement
  if {$delay_cells > 40} {
    error "cfg_clk does not reach clk's mean arrival with 40 delay cells"
  }
}
puts [format "cfg_clk: %d delay cells, mean arrival %.1f and %.1f ps against clk's %.1f and %.1f ps at FF and SS" \
  $delay_cells [mean_clock_arrival cfg_clk ff] [mean_clock_arrival cfg_clk ss] $target $target_ss]

# ---------------------------------------------------------------- scan order
file copy -force $::env(BUILD_DIR)/scan_chains_placed.txt $::env(BUILD_DIR)/scan_chains.txt
restitch_scan_chains $::env(BUILD_DIR)/scan_chains.txt
detailed_placement

# ==============================================================================
# port budgets
# ==============================================================================
# Port delays count from the mean arrival at the registers, which exists only
# now, so the constraints are read again.
read_constraints
set_propagated_clock [all_clocks]

# ==============================================================================
# repair
# ==============================================================================
estimate_parasitics -placement
repair_clock_nets
repair_setup cts
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

report_clock_skew

save_stage cts
