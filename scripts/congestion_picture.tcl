# ------------------------------------------------------------------------------
# congestion_picture.tcl : routing congestion heat map of the block
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# ---------------------------------------------------------------- gcell usage
# The usage comes from the router's table, loaded into a gcell grid of the
# same lines, since this session does not read the router's database.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set channel [open $::env(GCELLS)]
gets $channel
set cells {}
set columns {}
set rows {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] layer column row x0 y0 x1 y1 capacity usage
  dict set columns $column $x0
  dict set rows $row $y0
  lappend cells $layer $column $row $capacity $usage
}
close $channel

proc add_pattern {grid axis lines} {
  set starts [lsort -integer [dict values $lines]]
  set step [expr {[lindex $starts 1] - [lindex $starts 0]}]
  for {set i 1} {$i < [llength $starts]} {incr i} {
    if {[lindex $starts $i] - [lindex $starts $i-1] != $step} {
      error "gcell $axis lines are not evenly spaced"
    }
  }
  $grid addGridPattern$axis [lindex $starts 0] [llength $starts] $step
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
add_pattern $grid X $columns
add_pattern $grid Y $rows
foreach {layer column row capacity usage} $cells {
  set routing_layer [$tech findLayer $layer]
  $grid setCapacity $routing_layer $column $row $capacity
  $grid setUsage $routing_layer $column $row $usage
}

# ---------------------------------------------------------------- pictures
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $::env(HEATMAP)

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 900 $::env(IMAGE)
save_image -area $::env(WINDOW) -width 900 $::env(CORNER_IMAGE)
exit
