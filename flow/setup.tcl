# ------------------------------------------------------------------------------
# setup.tcl : kit views, design and constraints for every stage
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
if {[info exists ::env(ODB_IN)]} {
  read_db $::env(ODB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# A constraint that names no object stops the flow.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $sdc_messages]} {
  error "$::env(SDC_FILE) names objects that do not exist"
}

# ---------------------------------------------------------------- parasitics and repair
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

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
