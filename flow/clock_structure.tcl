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

# ---------------------------------------------------------------- lone buffers of the top
# The builder balances the top without the time behind the gates, so it put
# single-load buffers on the free branches as delay, which made them the
# latest in the tree once the leaves were sized. A buffer whose only load is
# another buffer is taken out; the balance adds what delay a branch needs.
proc remove_lone_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(clkpad|clkdelay|clkbuf_memory|clkstage)_} [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads [input_loads $output]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set load [lindex $loads 0]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# ---------------------------------------------------------------- step figures
# Mean and range of clk's register arrival at SS and FF after a step of the
# clock stage, with placement parasitics
proc report_step_arrival {step} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set line "clock step $step:"
  dict for {scene pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    append line [format " %s mean %.1f range %.1f to %.1f ps," $scene \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts "$line [llength [get_cells -quiet {clkbuf_* clkpad_* clkdelay_* clkstage_*}]] buffers, [llength [get_cells -quiet -filter {ref_name =~ ICG*} *]] gates"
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

# Buffers that drive tree cells alone are only made larger, through the
# cells in order, until the slew at their loads is within the limit.
proc size_branches {cells limit} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || [drives_registers [$output getNet]]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {[max_load_slew $cell] <= $limit || [lsearch $cells $master] < 0} {
      continue
    }
    foreach step [lrange $cells [expr {[lsearch $cells $master] + 1}] end] {
      replace_cell $cell $step
      if {[max_load_slew $cell] <= $limit} {
        break
      }
    }
    dict incr sized [get_property $cell ref_name]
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

set ::clock_pad_count 0

# ---------------------------------------------------------------- balance
# Arrival of the clock's rising edge at a register clock pin at one corner,
# midway between early and late, as the port budgets take it
proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sample_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

proc sample_of {pins} {
  set count [llength $pins]
  set step [expr {max(1, $count / 6)}]
  set sample {}
  for {set index 0} {$index < $count} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

# Registers by balance group: the bank behind a gate that drives no other
# gate, or else the registers of one leaf cell
proc balance_groups {clock scene} {
  set block [ord::get_db_block]
  set leaf_gates {}
  set groups {}
  dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] $scene] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set gate [nearest_gate $iterm]
    if {$gate ne "" && ![dict exists $leaf_gates $gate]} {
      dict set leaf_gates $gate [expr {![drives_gates [[$gate findITerm GCLK] getNet]]}]
    }
    if {$gate ne "" && [dict get $leaf_gates $gate]} {
      set key [list gate [$gate getName]]
    } else {
      set key [list cell [[[[$iterm getNet] getFirstOutput] getInst] getName]]
    }
    dict lappend groups $key [list $pin $iterm $arrival]
    dict set ::balance_group_of [$inst getName] $key
  }
  return $groups
}

# Pairs of groups that hold repair would join: launch group, capture group and
# the number of endpoints, from the worst hold path of every endpoint whose
# slack lies below the limit
proc hold_pairs {limit} {
  set pairs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    set launch [[sta::sta_to_db_inst [$start instance]] getName]
    set capture [[sta::sta_to_db_inst [$end instance]] getName]
    if {![dict exists $::balance_group_of $launch] || ![dict exists $::balance_group_of $capture]} {
      continue
    }
    set from [dict get $::balance_group_of $launch]
    set to [dict get $::balance_group_of $capture]
    if {$from ne $to} {
      dict incr pairs [list $from $to]
    }
  }
  return $pairs
}

# A buffer between a gate and all its loads, at the gate
proc insert_behind {gate cell name} {
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  lassign [$gate getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  foreach iterm [input_loads $net] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_behind {buffer} {
  set block [ord::get_db_block]
  set net [[$buffer findITerm A] getNet]
  set inner [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [input_loads $inner] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
}

# The cell of an instance whose sample arrival comes nearest the aim; returns
# the predicted shift
proc choose_cell {inst cells sample aim before scene} {
  set cell [get_cells [$inst getName]]
  set best ""
  set best_error 1e9
  set best_shift 0.0
  foreach step $cells {
    replace_cell $cell $step
    if {[max_load_slew $cell] > $::env(CLOCK_LEAF_SLEW) && $step ne [lindex $cells end]} {
      continue
    }
    set shift [expr {[sample_arrival $sample $scene] - $before}]
    set error [expr {abs($shift - $aim)}]
    if {$error < $best_error} {
      set best $step
      set best_error $error
      set best_shift $shift
    }
  }
  replace_cell $cell $best
  return $best_shift
}

# Groups are moved toward the median arrival at SS, a late bank by a larger
# gate, an early one by a delay buffer behind its gate (it stops with the
# bank) or in front of its leaf; leaves keep their sizes. A group that captures from another is never moved later than its
# launcher, and a late capture is brought forward first.
set ::clock_delay_count 0
proc balance_groups_to_median {clock scene tolerance free_tolerance launch_limit port_lead delay_cells leaf_cells gate_cells hold_limit rounds} {
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set ::balance_group_of {}
    set groups [balance_groups $clock $scene]
    set means {}
    set all {}
    dict for {key members} $groups {
      set times [lmap member $members {lindex $member 2}]
      dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend all {*}$times
    }
    set all [lsort -real $all]
    if {$target eq ""} {
      set target [lindex $all [expr {[llength $all] / 2}]]
    }
    set pairs [hold_pairs $hold_limit]
    set late 0.0
    set endpoints 0
    dict for {pair count} $pairs {
      lassign $pair from to
      set late [expr {$late + $count * max(0.0, [dict get $means $to] - [dict get $means $from])}]
      incr endpoints $count
    }
    puts [format "clock balance round %d: %d hold endpoints between groups, capture late by %.1f ps on average, spread %.1f to %.1f ps" \
      $round $endpoints [expr {$endpoints ? $late / $endpoints : 0.0}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

    set chained {}
    dict for {pair count} $pairs {
      dict set chained [lindex $pair 0] 1
      dict set chained [lindex $pair 1] 1
    }

    # Registers that the block's data inputs reach through logic are aimed
    # early, since their hold counts from the ports' budget at the mean.
    set port_groups {}
    foreach pin [get_fanout -from [get_ports $::env(CLOCK_PORT_INPUTS) -filter "direction == input"] -endpoints_only] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} {
        continue
      }
      set capture [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $::balance_group_of $capture]} {
        dict set port_groups [dict get $::balance_group_of $capture] 1
      }
    }

    # aims, then capped by each launcher
    set aims {}
    dict for {key mean} $means {
      set lead [expr {[dict exists $port_groups $key] ? $port_lead : 0.0}]
      dict set aims $key [expr {$target - $lead - $mean}]
    }
    # A launcher that a capture bank follows late is delayed up to it, and
    # its own launchers with it.
    for {set pass 0} {$pass < 8} {incr pass} {
      dict for {pair count} $pairs {
        lassign $pair from to
        set need [expr {[dict get $means $to] - $tolerance - [dict get $means $from]}]
        if {[dict get $aims $from] < min($need, $launch_limit)} {
          dict set aims $from [expr {min($need, $launch_limit)}]
        }
      }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
      dict for {pair count} $pairs {
        lassign $pair from to
        set launch [expr {[dict get $means $from] + [dict get $aims $from]}]
        set limit [expr {$launch - [dict get $means $to] + $tolerance}]
        if {[dict get $aims $to] > $limit} {
          dict set aims $to $limit
        }
      }
    }

    # delay buffers behind the gates first, all under one estimate
    set plans {}
    dict for {key members} $groups {
      set aim [dict get $aims $key]
      set allowed [expr {[dict exists $chained $key] ? abs($tolerance) : $free_tolerance}]
      if {abs($aim) <= $allowed} {
        continue
      }
      set sample [sample_of [lmap member $members {lindex $member 0}]]
      dict set plans $key [list $aim $sample [sample_arrival $sample $scene]]
    }
    dict for {key plan} $plans {
      lassign $key kind name
      if {$kind eq "gate" && [lindex $plan 0] > 0} {
        set buffer [insert_behind [$block findInst $name] [lindex $delay_cells 0] clkdelay_$::clock_delay_count]
        incr ::clock_delay_count
        dict set plans $key [linsert $plan end $buffer]
      } elseif {$kind eq "gate"} {
        # a late bank keeps its leaves and takes a larger gate, if one helps
        dict set plans $key [linsert $plan end ""]
      } elseif {[lindex $plan 0] > 0} {
        # a pad in front of an early leaf, or a leaf of their own for
        # registers that share a cell with gates
        set leaf [$block findInst $name]
        if {![string match BUF* [[$leaf getMaster] getName]]} {
          continue
        }
        set pad clkpad_$::clock_pad_count
        if {[drives_gates [[$leaf findITerm Y] getNet]]} {
          split_registers [lmap member [dict get $groups $key] {lindex $member 1}] [lindex $delay_cells 0]
        } else {
          insert_padding [$leaf findITerm A] 1 [lindex $delay_cells 0]
        }
        dict set plans $key [linsert $plan end [$block findInst $pad]]
      }
    }
    estimate_parasitics -placement

    set moved 0
    set faster 0
    set slower 0
    set removed {}
    dict for {key plan} $plans {
      lassign $plan aim sample before buffer
      lassign $key kind name
      set shift 0.0
      if {$kind eq "gate" && $buffer ne ""} {
        set shift [choose_cell $buffer $delay_cells $sample $aim $before $scene]
      } elseif {$kind eq "gate"} {
        # Only the gate's own size is tried: larger leaves drew 0.7 mW in the
        # release and did not move the late end of the range.
        set gate [$block findInst $name]
        set steps $gate_cells
        set at [lsearch $steps [[$gate getMaster] getName]]
        if {$at >= 0} {
          set steps [lrange $steps $at end]
          set shift [choose_cell $gate $steps $sample $aim $before $scene]
        }
      } elseif {$buffer ne ""} {
        set cells [expr {[drives_registers [[$buffer findITerm Y] getNet]] ? $leaf_cells : $delay_cells}]
        set shift [choose_cell $buffer $cells $sample $aim $before $scene]
      }
      # A delay buffer or pad that overshoots by as much as the aim is taken
      # out again.
      if {$buffer ne "" && abs($shift - $aim) >= abs($aim)} {
        lappend removed $buffer
        set shift 0.0
      }
      if {abs($shift) > 0.1} {
        incr moved
        if {$shift < 0} { incr faster } else { incr slower }
      }
    }
    foreach buffer $removed {
      remove_behind $buffer
    }
    puts [format "clock balance round %d: %d port groups" $round [dict size $port_groups]]
    puts [format "clock balance round %d: %d groups, %d pairs, %d moved (%d faster, %d later), target %.1f ps at %s" \
      $round [dict size $groups] [dict size $pairs] $moved $faster $slower $target $scene]
    if {$moved == 0} {
      break
    }
  }
}

# ---------------------------------------------------------------- root
# The buffer that the clock port drives is moved to the legal site nearest
# the port's pin and fixed there, so that the trunk starts at the pin in
# every build and every run.
proc fix_root_at_pin {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set loads [input_loads [$bterm getNet]]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set width [[$root getMaster] getWidth]
    set x [expr {max([$box xMin], min($pin_x, [$box xMax] - $width))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($x - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best [list $x [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  lassign $best x y orient
  $root setOrient $orient
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  detailed_placement
  $root setPlacementStatus FIRM
  lassign [$root getLocation] x y
  return [list [$root getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
