# ------------------------------------------------------------------------------
# clock_structure.tcl : gate-driven subtrees and padding of early branches
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- clock gates
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_output_nets {} {
  set nets {}
  foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc clock_port_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend nets [[[$block findBTerm [get_full_name $port]] getNet] getName]
    }
  }
  return $nets
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The tree builder puts a root buffer behind every gate, and often a single
# branch buffer below it, levels that the gate can drive itself. Such lone
# buffers are removed and the gate takes the size that sizes lists for the
# last removed buffer's cell. A lone buffer that drives registers stays,
# because a gate on a leaf's 40 pins gave slews over 60 ps.
proc drive_from_gates {sizes} {
  set removed 0
  foreach gate [clock_gates] {
    set output [$gate findITerm GCLK]
    while {[set net [$output getNet]] ne "NULL"} {
      set loads [input_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      set cell [[$buffer getMaster] getName]
      if {![dict exists $sizes $cell]} {
        break
      }
      set subtree [[$buffer findITerm Y] getNet]
      if {[drives_registers $subtree]} {
        break
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      $output disconnect
      $output connect $subtree
      odb::dbNet_destroy $net
      $gate swapMaster [[ord::get_db] findMaster [dict get $sizes $cell]]
      incr removed
    }
  }
  return $removed
}

proc drives_registers {net} {
  foreach iterm [input_loads $net] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $cell] && ![string match ICG* $cell]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- leaf sizes
# Worst slew at SS at the pins that a cell drives
proc max_load_slew {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Every buffer that drives registers takes the smallest of the cells whose
# slew at SS at its pins stays within the limit.
proc size_leaves {cells limit} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || ![drives_registers [$output getNet]]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach step $cells {
      replace_cell $cell $step
      if {[max_load_slew $cell] <= $limit} {
        break
      }
    }
    dict incr sized $step
  }
  return $sized
}

# Each gate takes the smallest of the steps whose slew at SS at its loads
# stays within the limit.
proc size_gates {steps limit} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sized {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    foreach step $steps {
      replace_cell $cell $step
      if {[max_load_slew $cell] <= $limit} {
        break
      }
    }
    dict incr sized $step
  }
  return $sized
}

# ---------------------------------------------------------------- padding
proc nearest_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc drives_gates {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [input_loads $net] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $cell]} {
        return 1
      }
      if {[string match BUF* $cell]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc new_clock_buffer {cell name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Buffers between an input pin and its net, placed at the pin's cell
proc insert_padding {iterm count cell} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_clock_buffer $cell clkpad_$::clock_pad_count $net $x $y]
    incr ::clock_pad_count
  }
}

# Register pins moved from a shared net onto a buffer of their own at their
# centroid; returns the buffer's input pin.
proc split_registers {iterms cell} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set name clkpad_$::clock_pad_count
  incr ::clock_pad_count
  set net [new_clock_buffer $cell $name [[lindex $iterms 0] getNet] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

# Registers are grouped by the gate that clocks their bank, or else by the
# cell that drives their clock pins. A group whose mean arrival at SS lies
# below the target gets buffers in front of that gate or cell, one for each
# step of delay. Where the cell also drives gates, the group's registers get
# a leaf buffer of their own first, so that the gates are not delayed with
# them. A BUFx4 on up to 35 clock pins gave slews of 61 ps at TT, so that
# buffer is a leaf cell.
set ::clock_pad_count 0
proc pad_early_branches {clock percentile step cell split_cell rounds} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set arrivals [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] ss]]]
  set target [lindex $arrivals [expr {[llength $arrivals] * $percentile / 100}]]
  set leaf_gates {}
  for {set round 0} {$round < $rounds} {incr round} {
    set groups {}
    set members {}
    dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] ss] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set gate [nearest_gate $iterm]
      if {$gate ne "" && ![dict exists $leaf_gates $gate]} {
        dict set leaf_gates $gate [expr {![drives_gates [[$gate findITerm GCLK] getNet]]}]
      }
      if {$gate ne "" && [dict get $leaf_gates $gate]} {
        set key [list gate $gate]
      } else {
        set key [list cell [[[$iterm getNet] getFirstOutput] getInst]]
      }
      dict lappend groups $key $arrival
      dict lappend members $key $iterm
    }

    set added 0
    dict for {key times} $groups {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set count [expr {int(round(($target - $mean) / $step))}]
      if {$count < 1} {
        continue
      }
      lassign $key kind inst
      if {$kind eq "gate"} {
        set input [$inst findITerm CLK]
      } elseif {[string match BUF* [[$inst getMaster] getName]]
                && ![drives_gates [[$inst findITerm Y] getNet]]} {
        set input [$inst findITerm A]
      } else {
        set input [split_registers [dict get $members $key] $split_cell]
        incr count -1
        incr added
      }
      insert_padding $input $count $cell
      incr added $count
    }
    puts [format "clock padding round %d: %d groups, %d buffers, target %.1f ps at SS" \
      $round [dict size $groups] $added $target]
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $::clock_pad_count
}
