# ------------------------------------------------------------------------------
# report.tcl : timing, area and lane accumulate reports of a stage
# ------------------------------------------------------------------------------

# Standard cell area over the area of the rows, which is the L outline less
# the macros, their halos and the routing channels.
proc placement_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set cells 0
  set cell_area 0.0
  set macros 0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  dict create cells $cells macros $macros cell_area $cell_area row_area $row_area \
    utilization [expr {100.0 * $cell_area / $row_area}] \
    rvt_cells [dict get $flavours R] lvt_cells [dict get $flavours L] slvt_cells [dict get $flavours SL]
}

# The data pins of each lane's accumulator register, by lane index.
proc lane_accumulators {} {
  set register [format {\.%s\[[0-9]+\]} $::env(ACCUMULATOR_REGISTER)]
  set found {}
  foreach pin [get_pins -hierarchical */D] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp $register $name] && [regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
      dict lappend found $lane $pin
    }
  }
  return $found
}

proc report_stage {stage} {
  set dir $::env(BUILD_DIR)/reports
  file mkdir $dir

  set figures [placement_figures]
  # Spares are counted from the stage that inserts them on, and a missing one
  # stops the report.
  set spare_list $::env(BUILD_DIR)/spares_inserted.txt
  if {[file exists $spare_list]} {
    dict set figures spare_cells [check_spares $spare_list]
  } else {
    dict set figures spare_cells 0
  }
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  dict set figures setup_wns $setup_wns
  dict set figures setup_tns $setup_tns
  dict set figures hold_wns $hold_wns
  set hold_by_corner {}
  foreach corner [sta::corners] {
    set name [$corner name]
    dict set figures hold_wns_$name [worst_slack -min -corner $name]
    lappend hold_by_corner "$name [format %.1f [worst_slack -min -corner $name]]"
  }

  set out [open $dir/$stage.figures w]
  dict for {key value} $figures {
    puts $out [format "%-12s %s" $key $value]
  }
  close $out

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/${stage}_setup.rpt
  set out [open $dir/${stage}_hold.rpt w]
  close $out
  foreach corner [sta::corners] {
    report_checks -path_delay min -corner [$corner name] -group_path_count 20 -digits 1 >> $dir/${stage}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt

  set out [open $dir/${stage}_lanes.rpt w]
  dict for {lane pins} [lane_accumulators] {
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "lane %s accumulate: slack %.1f ps, endpoint %s" $lane $slack $endpoint]
  }
  close $out
  dict for {lane pins} [lane_accumulators] {
    report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $dir/${stage}_lanes.rpt
  }

  puts "$stage: [dict get $figures cells] cells ([dict get $figures spare_cells] spare), utilization [format %.1f [dict get $figures utilization]]%,\
    WNS $setup_wns, TNS $setup_tns, hold WNS [join $hold_by_corner {, }]"
}
