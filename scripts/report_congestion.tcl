# ------------------------------------------------------------------------------
# report_congestion.tcl : global route usage at the L's inner corner
# ------------------------------------------------------------------------------
set name report_congestion

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file exists $::env(ODB_IN)]} {
  finish FAIL "not run: missing $::env(ODB_IN)"
}
set out $::env(CONGESTION_OUT)
set tag $::env(CONGESTION_TAG)
file mkdir $out

# ---------------------------------------------------------------- design
# A routed database is only read. A copy of the clock tree database is routed
# again with the route stage's settings, to get the router's own usage.
set reroute [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
if {$reroute} {
  source flow/setup.tcl
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  global_route -guide_file $out/${tag}_guides.txt -congestion_report_file $out/${tag}_congestion.rpt
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_db $::env(ODB_IN)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  finish FAIL "no gcell grid in $::env(ODB_IN)"
}

# ==============================================================================
# regions
# ==============================================================================
# The inner corner is the one vertex of the L off the bounding box.
set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend xs $x
  lappend ys $y
}
set width  [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set inner {}
foreach x $xs y $ys {
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
    set inner [list $x $y]
  }
}
if {[llength $inner] != 2} {
  finish FAIL "die outline is not an L with one inner corner"
}
lassign $inner corner_x corner_y

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# The notch above the south leg and east of the west leg is not the block's.
proc in_die {x y} {
  expr {$x < $::width && $y < $::height && ($x < $::corner_x || $y < $::corner_y)}
}

proc regions_of {x y} {
  if {![in_die $x $y]} {
    return {}
  }
  set found {block}
  if {[inside $x $y $::window]} {
    lappend found window
  }
  set free 1
  foreach box $::macros {
    if {[inside $x $y $box]} {
      set free 0
    }
  }
  if {$free} {
    lappend found logic
  }
  return $found
}

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[lindex $grid_x end] < $width} {
  lappend grid_x $width
}
if {[lindex $grid_y end] < $height} {
  lappend grid_y $height
}

# The window is snapped to gcell edges, so that gcells and guides see the same area.
proc snap {value lines} {
  set best [lindex $lines 0]
  foreach line $lines {
    if {abs($line - $value) < abs($best - $value)} {
      set best $line
    }
  }
  return $best
}
set reach [expr {round($::env(CORNER_WINDOW) * $dbu)}]
set window [list [snap [expr {$corner_x - $reach}] $grid_x] [snap [expr {$corner_y - $reach}] $grid_y] \
                 [snap [expr {$corner_x + $reach}] $grid_x] [snap [expr {$corner_y + $reach}] $grid_y]]

set layers {}
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

# ==============================================================================
# router usage
# ==============================================================================
# The router counts as used the tracks that rails, macros and the layer
# adjustment hold back, so a gcell under a macro reads full on M2 to M4 and an
# empty one about a quarter full.
set figures {}
set has_usage 0

proc figure {key field} {
  if {[dict exists $::figures $key $field]} {
    return [dict get $::figures $key $field]
  }
  return 0
}
set channel {}
if {$reroute} {
  set channel [open $out/${tag}_gcells.tsv w]
  puts $channel [join [list layer column row x0 y0 x1 y1 capacity usage] \t]
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x $i+1]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [lindex $grid_y $j+1]
    set regions [regions_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$channel ne ""} {
        puts $channel [join [list [$layer getName] $i $j $x0 $y0 $x1 $y1 $capacity $usage] \t]
      }
      if {$capacity > 0} {
        set has_usage 1
      }
      foreach region $regions {
        set key [list $region [$layer getName]]
        dict set figures $key gcells [expr {[figure $key gcells] + 1}]
        dict set figures $key capacity [expr {[figure $key capacity] + $capacity}]
        dict set figures $key usage [expr {[figure $key usage] + $usage}]
        if {$usage > $capacity} {
          dict set figures $key over [expr {[figure $key over] + 1}]
          dict set figures $key overflow [expr {[figure $key overflow] + $usage - $capacity}]
        }
        if {$capacity > 0} {
          set share [expr {100.0 * $usage / $capacity}]
          if {$share > [figure $key peak]} {
            dict set figures $key peak $share
          }
        }
      }
    }
  }
}
if {$channel ne ""} {
  close $channel
}
if {$reroute && !$has_usage} {
  finish FAIL "the global route left no gcell capacity in the database"
}

# ==============================================================================
# guides
# ==============================================================================
# Guide area over gcell area: how many nets a gcell of the layer carries, on
# average, as the detailed router was told.
set gcell_area [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
proc overlap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  set dx [expr {min($x1, $u1) - max($x0, $u0)}]
  set dy [expr {min($y1, $v1) - max($y0, $v0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc add_guides {region layer area} {
  set key [list $region $layer]
  dict set ::figures $key guides [expr {[figure $key guides] + $area / $::gcell_area}]
}

set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set rect [$guide getBox]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set layer [[$guide getLayer] getName]
    set area [expr {double([$rect dx]) * [$rect dy]}]
    add_guides block $layer $area
    add_guides window $layer [overlap $box $window]
    foreach macro $macros {
      set area [expr {$area - [overlap $box $macro]}]
    }
    add_guides logic $layer $area
  }
}
if {$guides == 0 && !$has_usage} {
  finish FAIL "neither guides nor gcell usage in $::env(ODB_IN)"
}

# ==============================================================================
# tables
# ==============================================================================
set regions {window logic block}
set channel [open $out/${tag}.tsv w]
puts $channel [join {region layer gcells capacity usage usage_pct peak_pct over_gcells overflow guides_per_gcell} \t]
foreach region $regions {
  foreach layer $layers {
    set key [list $region [$layer getName]]
    set count [figure $key gcells]
    set capacity [figure $key capacity]
    set usage [figure $key usage]
    puts $channel [join [list $region [$layer getName] $count [format %.0f $capacity] [format %.0f $usage] \
      [expr {$capacity > 0 ? [format %.1f [expr {100.0 * $usage / $capacity}]] : "-"}] \
      [format %.1f [figure $key peak]] [figure $key over] \
      [format %.0f [figure $key overflow]] \
      [format %.2f [expr {$count > 0 ? [figure $key guides] / $count : 0}]]] \t]
  }
}
close $channel

lassign $window x0 y0 x1 y1
set channel [open $out/${tag}_view.txt w]
puts $channel [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
  format %.3f [expr {double($value) / $dbu}]
}]
close $channel
puts [format "corner at %.3f %.3f um, window %.3f %.3f to %.3f %.3f um, %d guides" \
  [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}] [expr {double($x0) / $dbu}] \
  [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $guides]
foreach layer $layers {
  set line [format "  %-3s" [$layer getName]]
  foreach region $regions {
    set key [list $region [$layer getName]]
    set capacity [figure $key capacity]
    set count [figure $key gcells]
    append line [format "  %s %s guides %.2f" $region \
      [expr {$capacity > 0 ? [format "usage %.1f%% over %d" [expr {100.0 * [figure $key usage] / $capacity}] [figure $key over]] : "usage -"}] \
      [expr {$count > 0 ? [figure $key guides] / $count : 0}]]
  }
  puts $line
}
finish PASS "tables in $out/${tag}.tsv"
