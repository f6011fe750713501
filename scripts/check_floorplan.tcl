# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[string match *.def $::env(CHECK_DB)]} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# ==============================================================================
# outline
# ==============================================================================
# The die must be an L whose notch takes the north-east corner.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend corners [list [um $x] [um $y]]
}
set notch_x {}
set notch_y {}
foreach corner $corners {
  lassign $corner x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
if {[llength $corners] != 6 || $notch_x eq ""} {
  fail "outline is not an L: $corners"
  set notch_x $width
  set notch_y $height
} else {
  pass [format "L outline %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]
}

# A later base keeps the outline of the abstract that the parent has placed.
set frozen_outline 0
if {[info exists ::env(FROZEN_LEF)]} {
  set frozen {}
  if {[file exists $::env(FROZEN_LEF)]} {
    set channel [open $::env(FROZEN_LEF)]
    set lef [read $channel]
    close $channel
    if {[regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lef_width lef_height]
        && [regexp {OBS\s+LAYER\s+\S+\s*;\s*RECT\s+0\s+0\s+\S+\s+([0-9.]+)\s*;\s*RECT\s+0\s+\S+\s+([0-9.]+)\s+\S+\s*;} \
              $lef -> lef_south lef_west]} {
      set frozen [list $lef_width $lef_height $lef_west $lef_south]
    }
  }
  if {$frozen eq ""} {
    fail "no frozen outline read from $::env(FROZEN_LEF)"
  } else {
    set outline [list $width $height $notch_x $notch_y]
    set same 1
    foreach built $outline wanted $frozen {
      if {abs($built - $wanted) > 0.0005} {
        set same 0
      }
    }
    if {$same} {
      set frozen_outline 1
      pass "outline equals the frozen abstract $::env(FROZEN_LEF)"
    } else {
      fail "outline $outline differs from the frozen abstract $::env(FROZEN_LEF): $frozen"
    }
  }
}

proc in_notch {x y} {
  expr {$x > $::notch_x && $y > $::notch_y}
}

# ==============================================================================
# utilization
# ==============================================================================
# Rows cover the L less the macros, their halos and the routing channels.
set row_area 0.0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[um [$box getDX]] < $::env(MIN_ROW_WIDTH)} {
    incr short_rows
  }
  if {[in_notch [um [$box xMax]] [um [$box yMax]]]} {
    fail "row [$row getName] reaches into the notch"
  }
}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set low [expr {$::env(UTILIZATION_TARGET) - $::env(UTILIZATION_TOLERANCE)}]
set high [expr {$::env(UTILIZATION_TARGET) + $::env(UTILIZATION_TOLERANCE)}]
set message [format "utilization %.1f%% of %.0f um2 of rows (%d cells), target %s%% within %s" \
  $utilization $row_area $cells $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE)]
# In the frozen outline the cells may only shrink, so the band's floor holds
# for a new outline alone, and the figure is reported beside the target.
if {$utilization > $high || ($utilization < $low && !$frozen_outline)} {
  fail $message
} elseif {$utilization < $low} {
  pass "$message, below the band in the frozen outline"
} else {
  pass $message
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set message [format "SLVT %.1f%% of cells, at most %s%%" $slvt_share $::env(SLVT_SHARE_MAX)]
if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
  fail $message
} else {
  pass $message
}
if {$short_rows > 0} {
  fail "$short_rows row pieces shorter than $::env(MIN_ROW_WIDTH) um, which get no tap"
} else {
  pass "no row piece shorter than $::env(MIN_ROW_WIDTH) um"
}

# ==============================================================================
# macros
# ==============================================================================
# Each macro keeps its halo free of rows and cells, stands upright, stays off
# the pin edges and turns its pin edge towards the cells that read it. The
# readers beside the macro count, since those above or below it reach either
# edge alike; a macro that faces a routing channel has none, and then all do.
set halo $::env(MACRO_HALO)
set pin_edge_gap $::env(MIN_ROW_WIDTH)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set queues 0
set tables 0
foreach macro $macros {
  if {[string match *lane* [$macro getName]]} {
    incr queues
  } elseif {[string match *table* [$macro getName]]} {
    incr tables
  }
}
if {$queues < 3 || $tables != 2 || [llength $macros] != $queues + 3} {
  fail "[llength $macros] macros: $queues lane queues and $tables tables"
}

# Macros lie inside the L, apart from one another.
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 < 0 || $y0 < 0 || $x1 > $width + 0.001 || $y1 > $height + 0.001 || [in_notch $x1 $y1] ||
      ($x1 > $notch_x + 0.001 && $y1 > $notch_y + 0.001)} {
    fail "[$macro getName] leaves the L outline"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$macro getName] is not fixed"
  }
  foreach other $macros {
    if {$other ne $macro && [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin] &&
        [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
      fail "[$macro getName] overlaps [$other getName]"
    }
  }
}

proc pin_side {inst} {
  # fakeram and fakeregfile pins lie on the west edge of the unturned macro
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return none }
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]

  set side [pin_side $macro]
  if {$side eq "none" || ($y1 - $y0) < ($x1 - $x0)} {
    fail "$name is not upright ([$macro getOrient])"
  }
  if {$x0 < $pin_edge_gap || $y0 < $pin_edge_gap} {
    fail [format "%s stands %.2f um from the west and %.2f um from the south pin edge" $name $x0 $y0]
  }

  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[um [$rbox xMax]] > $x0 - $halo + 0.001 && [um [$rbox xMin]] < $x1 + $halo - 0.001 &&
        [um [$rbox yMax]] > $y0 - $halo + 0.001 && [um [$rbox yMin]] < $y1 + $halo - 0.001} {
      fail "row [$row getName] enters the halo of $name"
      break
    }
  }

  set beside {west 0 east 0}
  set anywhere {west 0 east 0}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      set x [um $x]
      set y [um $y]
      set where [expr {$x < $x0 ? "west" : ($x > $x1 ? "east" : "")}]
      if {$where eq ""} {
        continue
      }
      dict incr anywhere $where
      if {$y >= $y0 && $y <= $y1} {
        dict incr beside $where
      }
    }
  }
  set counted [expr {[dict get $beside west] + [dict get $beside east] > 0 ? $beside : $anywhere}]
  set west [dict get $counted west]
  set east [dict get $counted east]

  # The tables feed every lane, so only the single-port macros are held to
  # the side of their readers.
  set message [format "%s %s, pins %s, readers %d west and %d east" $name [$macro getOrient] $side $west $east]
  if {[[$macro getMaster] getName] ne "fakeram_256x128" || ($side eq "west" && $west > $east) || ($side eq "east" && $east > $west)} {
    pass $message
  } else {
    fail "$message: pin edge faces away"
  }
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $halo * $dbu && $x < [$box xMax] + $halo * $dbu &&
        $y > [$box yMin] - $halo * $dbu && $y < [$box yMax] + $halo * $dbu} {
      dict incr intruders [$macro getName]
    }
  }
}
dict for {name count} $intruders {
  fail "$count cells lie in the halo of $name"
}

# ==============================================================================
# pins
# ==============================================================================
set sides {
  west  {issue_* ret_* clk rst_n}
  south {vrd_* cfg_* scan_*}
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 0.5} {
    set edge west
  } elseif {$y < 0.5} {
    set edge south
  } else {
    set edge elsewhere
  }
  set wanted none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  incr pins
  if {$edge ne $wanted} {
    fail [format "pin %s at (%.2f, %.2f) is on the %s edge, wanted %s" $name $x $y $edge $wanted]
    incr misplaced
  }
  foreach layer_box [$bterm getBPins] {
    foreach pin_box [$layer_box getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name on $layer, above M7"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "$pins signal pins on their edges, none on the notch"
}

# ==============================================================================
# scan chains
# ==============================================================================
# Each chain is traced from its scan_in port through SI and QN pins, the
# lockup latch, and the buffers and inverters of repair, to its scan_out port.
proc next_element {net index} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
  return unknown
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  while {1} {
    lassign [next_element $net $index] kind inst
    switch $kind {
      port {
        return $clocks
      }
      flop {
        lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
      }
      default {
        return {}
      }
    }
    if {[llength $clocks] > 100000} {
      return {}
    }
  }
}

set lengths {}
set heads {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set clocks [trace_chain $chain]
  if {$clocks eq {}} {
    fail "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  lappend lengths [llength $clocks]
  set first [lsearch -exact $clocks clk]
  if {[lsearch -exact $clocks cfg_clk] >= 0} {
    lappend heads $chain
    if {[lsearch -exact [lrange $clocks $first end] cfg_clk] >= 0} {
      fail "chain $chain mixes cfg_clk flops into its core part"
    }
  }
}
# An unused spare flop has its scan input on its group's tie net and is in no
# chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input ne "NULL" && [string match spare_*_tie [$scan_input getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if {[llength $lengths] == $::env(SCAN_CHAINS)} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set total [tcl::mathop::+ {*}$lengths]
  set message "$::env(SCAN_CHAINS) chains of $total flops, lengths [lsort -integer -unique $lengths], spread $spread"
  if {$spread > $::env(SCAN_BALANCE)} {
    fail "$message, over $::env(SCAN_BALANCE)"
  } elseif {$total != $scan_flops} {
    fail "$message, but the design has $scan_flops scan flops besides $spare_flops spares"
  } else {
    pass "$message, $spare_flops spare flops outside the chains"
  }
}
if {[llength $heads] != 1} {
  fail "cfg_clk flops head [llength $heads] chains, expected one"
}

# ==============================================================================
# routing layers
# ==============================================================================
set top_signal [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $top_signal != 7} {
  fail "signals may route up to $::env(MAX_ROUTING_LAYER), not M7"
} else {
  pass "signals and clocks on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# ==============================================================================
# verdict
# ==============================================================================
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0
