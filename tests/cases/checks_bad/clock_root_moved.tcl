# ------------------------------------------------------------------------------
# clock_root_moved.tcl : root buffer moved off the clk pin, unfixed
# ------------------------------------------------------------------------------
# The buffer on the clk port's net moves 20 um away from the pin, into the
# core, and is left PLACED. The root part of the clock structure check must
# fail on both counts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm clk]
set loads {}
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  error "clk drives [llength $loads] pins, not one root buffer"
}
set root [[lindex $loads 0] getInst]

# Away from the pin along the edge's normal, so that the gap grows by 20 um
set die [$block getDieArea]
set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set shift [expr {20 * $dbu}]
lassign [$root getLocation] x y
if {[$pin_box xMin] <= [$die xMin]} {
  incr x $shift
} elseif {[$pin_box xMax] >= [$die xMax]} {
  incr x -$shift
} elseif {[$pin_box yMin] <= [$die yMin]} {
  incr y $shift
} else {
  incr y -$shift
}
$root setPlacementStatus PLACED
$root setLocation $x $y
puts [format "%s moved to (%.3f, %.3f um), PLACED" [$root getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
