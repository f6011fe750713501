# ------------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[$inst getName]_$pin"
    set block [ord::get_db_block]
    for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
      set name "[$inst getName]_${pin}_$index"
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A net that feeds nothing loses its buffer or tie driver, back to the tie.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [info exists ::scan_kept_nets([$net getName])]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# ==============================================================================
# swap
# ==============================================================================
# Every DFFHQN flop becomes the SDFH flop of its drive and threshold. The new
# flop keeps the old name so that equivalence checks pair it with the RTL.
# SE joins scan_en, and SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$old_master getName] -> drive vt]} {
      continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
      error "no scan twin for [$old_master getName]"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setDoNotTouch $dont_touch
    incr swapped
  }

  # Synthesis ties the test enable of each gate it infers low. In shift mode
  # every gate must pass the clock, so the test enables join scan_en too.
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set tied [$test_enable getNet]
    if {$tied eq $scan_enable} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tied ne "NULL"} {
      remove_unloaded $tied
    }
    incr joined
  }
  puts "scan: $joined clock gate test enables joined to scan_en"

  set remaining 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      puts "scan: not swapped [$inst getName] ([$master getName])"
      incr remaining
    }
  }
  puts "scan: $swapped flops swapped, $remaining sequential cells left without scan"
  if {$remaining > 0} {
    error "scan: flops without a scan twin remain"
  }
}

# ==============================================================================
# stitch
# ==============================================================================
# Flops are taken in a serpentine over bands of the placed design, from the
# south edge up, and cut into chains of equal length. The cfg_clk flops form
# the head of chain 0 and hand over to the core flops through a lockup latch
# that is transparent while cfg_clk is low. SDFH has only QN, so every flop
# inverts. A chain with an odd number of flops ends in an inverter, so that
# scan_out repeats scan_in, and the list of chains gives each flop's polarity.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  if {$net eq "NULL"} {
    return {}
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)
  set band [expr {int(5.0 * $dbu)}]

  set cfg_clock [port_net cfg_clk]
  set core {}
  set config {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq "cfg_clk"} {
      lappend config $inst
    } elseif {$port eq "clk"} {
      lappend core $inst
    } else {
      error "scan: [$inst getName] is clocked from no clock port"
    }
  }

  set total [expr {[llength $core] + [llength $config]}]
  set length [expr {$total / $chains}]
  set longer [expr {$total % $chains}]
  if {[llength $config] >= $length} {
    error "scan: the cfg_clk segment ([llength $config] flops) is longer than a chain"
  }

  # Core flops in serpentine order, cut into chains.
  set core [serpentine $core $band]
  set members {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$length + ($chain < $longer)}]
    if {$chain == 0} {
      set size [expr {$size - [llength $config]}]
    }
    lappend members [lrange $core $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
  }

  set out [open $chain_file w]
  puts $out "# chain position instance clock stored"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $members $chain]

    # A synchronizer's first stage never ends a chain.
    set last [lindex $flops end]
    if {[string match *stage1* [$last getName]]} {
      set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    set inverted 0
    if {$chain == 0} {
      foreach flop [serpentine $config $band] {
        [$flop findITerm SI] connect $previous
        puts $out "$chain $position [$flop getName] cfg_clk $inverted"
        set previous [output_net $flop QN]
        set inverted [expr {!$inverted}]
        incr position
      }

      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup_latch]
      [$latch findITerm CLK] connect $cfg_clock
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      $latch setLocation {*}[[lindex $flops 0] getLocation]
      $latch setPlacementStatus PLACED
    }

    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      puts $out "$chain $position [$flop getName] clk $inverted"
      set previous [output_net $flop QN]
      set inverted [expr {!$inverted}]
      incr position
    }

    if {$inverted} {
      set inverter [odb::dbInst_create $block [$db findMaster $::env(SCAN_END_INVERTER)] "scan_out_inverter_$chain"]
      [$inverter findITerm A] connect $previous
      set previous [output_net $inverter Y]
      $inverter setLocation {*}[[lindex $flops end] getLocation]
      $inverter setPlacementStatus PLACED
    }

    # scan_out is tied low in the RTL; its tie cell and buffer go.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      remove_unloaded $tied
    }
    $port connect $previous
    puts "scan: chain $chain has $position flops"
  }
  close $out
}

# ==============================================================================
# order after the clock tree
# ==============================================================================
# Chains stitched by location link flops of different leaves and gates, so a
# link's common clock path ends near the root, and the derate on the rest of
# the tree falls on a wire of a few ps that hold repair then pads. Once the
# tree stands, the core flops are ordered branch by branch (the nearest clock
# gate above a flop, or the free tree), leaf net by leaf net within a branch.
# Where a chain passes from one branch to another, a lockup latch on the
# launching flop's leaf holds the bit for half a cycle. The cfg_clk segment
# at the head of chain 0 and its latch stay as stitched.

# The nearest clock gate above a clock net, or the clock port.
proc clock_branch {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  return "port [[lindex [$net getBTerms] 0] getName]"
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Greedy nearest neighbour from a point. Items are {x y payload}; the
# payloads come back in visiting order, with the last point reached.
proc nearest_order {items x y} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] x y payload
    lappend ordered $payload
    set items [lreplace $items $best $best]
  }
  return [list $ordered $x $y]
}

proc restitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains $::env(SCAN_CHAINS)

  # ---------------------------------------------------------------- stitched chains
  set heads {}
  set config {}
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign $line chain position name clock stored
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      error "scan: $name of $chain_file is not in the design"
    }
    if {$clock eq "cfg_clk"} {
      lappend config [list $inst $stored]
    } elseif {![dict exists $heads $chain]} {
      dict set heads $chain [[$inst findITerm SI] getNet]
    }
  }
  close $channel
  if {[dict size $heads] != $chains} {
    error "scan: $chain_file lists [dict size $heads] chains, not $chains"
  }
  set config_insts {}
  foreach entry $config {
    lappend config_insts [lindex $entry 0]
  }

  # The scan_out ports keep their output buffers.
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set tails $chain [[$driver getInst] findITerm A]
    } else {
      dict set tails $chain $port
    }
  }

  # ---------------------------------------------------------------- unstitch
  set old_nets {}
  dict for {chain tail} $tails {
    if {[$tail getNet] ne "NULL"} {
      lappend old_nets [[$tail getNet] getName]
      $tail disconnect
    }
  }
  # Repair may have merged a chain's end inverter with an equal one of the
  # logic, so an inverter that still drives a load stays.
  foreach inst [$block getInsts] {
    if {[string match scan_out_inverter_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
  set core {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
        || $inst in $config_insts} {
      continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    lappend core $inst
  }
  # The chain heads stay, also where removal reaches them from behind.
  array unset ::scan_kept_nets
  foreach net [dict values $heads] {
    set ::scan_kept_nets([$net getName]) 1
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }
  array unset ::scan_kept_nets

  # ---------------------------------------------------------------- branches and leaves
  set branch_leaves {}
  foreach inst $core {
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![info exists branch_of($leaf_name)]} {
      set branch_of($leaf_name) [clock_branch $leaf]
      set leaf_net($leaf_name) $leaf
      dict lappend branch_leaves $branch_of($leaf_name) $leaf_name
    }
    if {[string match port* $branch_of($leaf_name)] && $branch_of($leaf_name) ne "port clk"} {
      error "scan: [$inst getName] is clocked from $branch_of($leaf_name)"
    }
    lappend leaf_flops($leaf_name) $inst
  }

  # ---------------------------------------------------------------- order
  # Branches, leaves and flops are each visited nearest first, starting at
  # the south-west corner.
  set x 0
  set y 0
  set order {}
  set remaining [dict keys $branch_leaves]
  while {[llength $remaining] > 0} {
    set items {}
    foreach branch $remaining {
      set flops {}
      foreach leaf [dict get $branch_leaves $branch] {
        lappend flops {*}$leaf_flops($leaf)
      }
      lappend items [list {*}[centre $flops] $branch]
    }
    lassign [nearest_order $items $x $y] visit
    set branch [lindex $visit 0]
    set remaining [lsearch -all -inline -not -exact $remaining $branch]

    set items {}
    foreach leaf [dict get $branch_leaves $branch] {
      lappend items [list {*}[centre $leaf_flops($leaf)] $leaf]
    }
    lassign [nearest_order $items $x $y] leaves
    foreach leaf $leaves {
      set items {}
      foreach inst $leaf_flops($leaf) {
        lappend items [list {*}[$inst getLocation] $inst]
      }
      lassign [nearest_order $items $x $y] flops x y
      foreach inst $flops {
        lappend order [list $inst $branch $leaf]
      }
    }
  }

  # ---------------------------------------------------------------- cut
  set total [expr {[llength $core] + [llength $config]}]
  set length [expr {$total / $chains}]
  set longer [expr {$total % $chains}]
  set members {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$length + ($chain < $longer)}]
    if {$chain == 0} {
      set size [expr {$size - [llength $config]}]
    }
    lappend members [lrange $order $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
  }

  # ---------------------------------------------------------------- stitch
  set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
  set latches 0
  set out [open $chain_file w]
  puts $out "# chain position instance clock stored"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $members $chain]

    # A synchronizer's first stage never ends a chain.
    if {[string match *stage1* [[lindex $flops end 0] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set position 0
    set inverted 0
    if {$chain == 0} {
      foreach entry $config {
        lassign $entry inst stored
        puts $out "$chain $position [[lindex $entry 0] getName] cfg_clk $inverted"
        set inverted [expr {!$inverted}]
        incr position
      }
    }

    set previous [dict get $heads $chain]
    set previous_branch {}
    set previous_flop {}
    foreach entry $flops {
      lassign $entry flop branch leaf
      if {$previous_flop ne "" && $branch ne $previous_branch} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_latch_$latches"]
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [output_net $latch Q]
        lassign [$previous_flop getLocation] from_x from_y
        lassign [$flop getLocation] to_x to_y
        $latch setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$flop findITerm SI] connect $previous
      puts $out "$chain $position [$flop getName] clk $inverted"
      set previous [output_net $flop QN]
      set inverted [expr {!$inverted}]
      set previous_branch $branch
      set previous_flop $flop
      incr position
    }

    if {$inverted} {
      set name "scan_out_inverter_$chain"
      for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
        set name "scan_out_inverter_${chain}_$index"
      }
      set inverter [odb::dbInst_create $block [$db findMaster $::env(SCAN_END_INVERTER)] $name]
      [$inverter findITerm A] connect $previous
      set previous [output_net $inverter Y]
      $inverter setLocation {*}[$previous_flop getLocation]
      $inverter setPlacementStatus PLACED
    }
    [dict get $tails $chain] connect $previous
    puts "scan: chain $chain has $position flops"
  }
  close $out
  puts "scan: [dict size $branch_leaves] branches, [array size leaf_flops] leaves, $latches lockup latches"
}
