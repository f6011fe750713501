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
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that feeds nothing loses its buffer or tie driver, back to the tie.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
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
