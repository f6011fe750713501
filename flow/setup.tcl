# ------------------------------------------------------------------------------
# setup.tcl : kit views, design and constraints for every stage
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

# Setup is repaired at the slow corner and hold at both. A session for one
# corner's timing view names that corner alone in CORNERS.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# ---------------------------------------------------------------- design
if {[info exists ::env(ODB_IN)]} {
  read_db $::env(ODB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# A constraint that names no object stops the flow.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $messages]} {
    error "$::env(SDC_FILE) names objects that do not exist"
  }

  # The tester drives both clocks in phase during shift, so the crossings
  # are repaired for hold here in both directions, although the functional
  # constraints leave them without a hold check.
  if {![info exists ::timing_view]} {
    unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

    # scan_en stays free here, so that the scan and functional inputs of the
    # flops and the gates' test enables are all timed. Once the tree stands
    # its own paths are not: both sign-off modes hold it constant by case
    # analysis, and against the functional port budget it would fail gate and
    # crossing checks that no mode has.
    if {[info exists ::clock_tree_built]} {
      set_false_path -from [get_ports scan_en]
    }
  }
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_constraints

# ---------------------------------------------------------------- parasitics and repair
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# A speed grade reads the SLVT cells too. Only the last round of setup repair
# may take them (repair_setup), so that they go to the cones that miss with
# RVT and LVT cells alone.
if {[info exists ::env(SLVT_CELLS)]} {
  set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
}

# Setup repair aims SETUP_SLACK_MARGIN past zero with RVT and LVT cells. Where
# SLVT cells are read, a second round in the stages of SLVT_STAGES may then
# use them, aiming SLVT_SLACK_MARGIN past zero, with the moves that
# SLVT_REPAIR_ARGS allows. Scan enable is held low for that round, as in the
# functional mode, because the scan enable and scan input paths only need to
# meet the shift clock.
proc repair_setup {stage} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  if {[info exists ::env(SLVT_CELLS)] && $stage in $::env(SLVT_STAGES)} {
    unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $::env(SLVT_SLACK_MARGIN) {*}$::env(SLVT_REPAIR_ARGS)
    unset_case_analysis [get_ports scan_en]
    set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[info exists ::env(ODB_IN)]} {
  set_layers
}

# ---------------------------------------------------------------- outputs
# Cells added by a stage get their supply pins joined before the save.
proc save_stage {name} {
  global_connect
  set dir $::env(BUILD_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
}
