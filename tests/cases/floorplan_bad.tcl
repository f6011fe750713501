# ------------------------------------------------------------------------------
# floorplan_bad.tcl : placed design with planted floorplan and scan faults
# ------------------------------------------------------------------------------
# The floorplan check must fail on the database that this script writes, once
# for each fault below.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- queue 2 turned away from its lane
foreach inst [$block getInsts] {
  if {[string match {*lane*2*u_queue*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set left [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- verdict pin on the notch edge
set notch_y 0
set notch_x 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $y > 0 && $x < [[$block getDieArea] xMax] && $y < [[$block getDieArea] yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set bterm [$block findBTerm vrd_valid]
set pin [lindex [$bterm getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$notch_x + 10 * $dbu}] [expr {$notch_y - 24}] \
  [expr {$notch_x + 10 * $dbu + 24}] $notch_y
$pin setPlacementStatus PLACED

# ---------------------------------------------------------------- short row beside the log
foreach inst [$block getInsts] {
  if {[string match {*u_log*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set log_box [$inst getBBox]
  }
}
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block short_row $site [expr {[$log_box xMin] - 12 * $dbu}] [$log_box yMin] R0 HORIZONTAL 100 [$site getWidth]

# ---------------------------------------------------------------- twelve flops cut out of chain 3
set chain_file [open $::env(CHECK_CHAINS)]
set chain3 {}
while {[gets $chain_file line] >= 0} {
  if {[lindex $line 0] eq "3"} {
    lappend chain3 [lindex $line 2]
  }
}
close $chain_file
set head [$block findInst [lindex $chain3 0]]
set resumed [$block findInst [lindex $chain3 12]]
[$head findITerm SI] disconnect
[$resumed findITerm SI] disconnect
[$resumed findITerm SI] connect [[$block findBTerm {scan_in[3]}] getNet]

write_db $::env(CHECK_DB)
