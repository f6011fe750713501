# ------------------------------------------------------------------------------
# sparse_layout.tcl : final layout with every second cell removed
# ------------------------------------------------------------------------------
# Half of the standard cells leave the rows, so the utilization check must
# fail on the DEF written here.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]

set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "sparse layout: $removed cells removed"
write_def $::env(CHECK_BAD_DEF)
