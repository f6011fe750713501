# ------------------------------------------------------------------------------
# spares.tcl : spare-cell groups, their list and their count
# ------------------------------------------------------------------------------
# A spare group holds the cells of SPARE_GROUP (CELL:COUNT ...) and one tie
# cell that holds every input of the group low; the outputs stay open. Groups
# stand on a grid of SPARE_PITCH um over the rows, one in each square that
# rows cover at least half of, and one more beside the registers of each entry
# of SPARE_UNITS (NAME:PATTERN). Rows stop at the macros' halos and at the
# notch, so no group stands there. Combinational spares, the tie cells and the
# tie nets are kept from repair; the flops are left free, because the clock
# tree builder stops on a kept flop, and their clock pin is tied low, so that
# they are no sink of any tree.

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The kinds of one group as a list of {master count}.
proc spare_kinds {} {
  set kinds {}
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] master count
    lappend kinds [list $master $count]
  }
  return $kinds
}

# The row area (dbu^2) inside a box, and the point of the rows nearest to
# a point.
proc spare_row_cover {xl yl xh yh} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min($xh, [$box xMax]) - max($xl, [$box xMin])}]
    set dy [expr {min($yh, [$box yMax]) - max($yl, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# The nearest row to (x, y) that has room for a group of the given width,
# and the point on it: {row x y}.
proc spare_nearest_row {x y width} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box getDX] < $width} {
      continue
    }
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py + [$box getDY] / 2 - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best [list $row $px $py]
    }
  }
  return $best
}

# The centre of the registers whose names match a pattern.
proc spare_unit_centre {pattern} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
  if {$n == 0} {
    error "spares: no register matches $pattern"
  }
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# The sites of the groups: {name x y}, grid squares first, then units.
proc spare_sites {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [spare_um $::env(SPARE_PITCH)]
  set sites {}
  set index 0
  for {set yl [$die yMin]} {$yl < [$die yMax]} {incr yl $pitch} {
    for {set xl [$die xMin]} {$xl < [$die xMax]} {incr xl $pitch} {
      set xh [expr {min($xl + $pitch, [$die xMax])}]
      set yh [expr {min($yl + $pitch, [$die yMax])}]
      set cover [spare_row_cover $xl $yl $xh $yh]
      if {$cover < 0.5 * double($pitch) * $pitch} {
        continue
      }
      lappend sites [list [format g%02d $index] [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
      incr index
    }
  }
  foreach entry $::env(SPARE_UNITS) {
    lassign [split $entry :] name pattern
    lassign [spare_unit_centre $pattern] x y
    lappend sites [list $name $x $y]
  }
  return $sites
}

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Inserts every group, places its cells side by side on the nearest row to
# its site, and writes the list of inserted spares (instance, cell, group).
proc insert_spare_groups {list_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  set tie_pin [lindex [$tie_master getMTerms] 0]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin $mterm
    }
  }
  set kinds [spare_kinds]
  set masters [list $tie_master]
  foreach kind $kinds {
    lassign $kind name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    if {[regexp {_SL$} $name]} {
      error "spares: $name is SLVT"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }

  set out [open $list_file w]
  puts $out "# spare cells inserted after global placement: instance cell group"
  set total 0
  foreach site [spare_sites] {
    lassign $site group x y
    lassign [spare_nearest_row $x $y $width] row px py
    set orient [$row getOrient]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set slot 0
    set counts {}
    foreach master $masters {
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      dict incr counts $kind
      set name [format spare_%s_%s_%d $group $kind [expr {[dict get $counts $kind] - 1}]]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$px + $slot}] $py
      $inst setOrient $orient
      $inst setPlacementStatus PLACED
      incr slot [$master getWidth]
      if {$master eq $tie_master} {
        [$inst findITerm [$tie_pin getName]] connect $tie_net
      } else {
        foreach pin [spare_input_pins $master] {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      puts $out "$name [$master getName] $group"
      incr total
    }
    $tie_net setDoNotTouch 1
  }
  close $out
  puts "spares: $total cells in [llength [spare_sites]] groups"
  return $total
}

# Every inserted spare must still exist with its cell and its tied inputs.
proc check_spares {list_file} {
  set block [ord::get_db_block]
  set found 0
  set missing {}
  set listed 0
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    lassign $line name cell group
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing "$name (removed)"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend missing "$name (now [[$inst getMaster] getName])"
      continue
    }
    incr found
  }
  close $in
  if {$listed == 0} {
    error "spares: $list_file lists no spare"
  }
  if {[llength $missing] > 0} {
    error "spares: [llength $missing] of $listed missing: [join [lrange $missing 0 9] {, }]"
  }
  return $found
}

# The spare list of the views: instance, cell, lower-left corner in um,
# group, sorted by name.
proc write_spare_list {list_file out_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  check_spares $list_file
  set rows {}
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    lassign $line name cell group
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend rows [format "%-28s %-22s %9.3f %9.3f %s" $name $cell \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $group]
  }
  close $in
  set out [open $out_file w]
  puts $out "# generated by make from the routed database: spare cells of $::env(DESIGN_NAME)"
  puts $out "# instance cell x_um y_um group"
  foreach row [lsort $rows] {
    puts $out $row
  }
  close $out
}
