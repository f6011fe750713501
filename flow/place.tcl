# ------------------------------------------------------------------------------
# place.tcl : electrical repair and detailed placement
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/spares.tcl

# ---------------------------------------------------------------- repair
# Every port that switches gets a buffer of its own at the edge.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L

# ---------------------------------------------------------------- spare cells
# The groups go in after global placement and repair, kept from later repair.
insert_spare_groups $::env(BUILD_DIR)/spares_inserted.txt

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- flow checks
# The flow stops on an untimed endpoint or port and on a supply cut off from
# its pins.
# The spare flops' clock pins are tied low, so they alone may be unclocked.
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay]} {
  error "constraints leave endpoints or ports untimed"
}
utl::teeStringBegin
check_setup -verbose -no_clock
set unclocked {}
foreach line [split [utl::teeStringEnd] \n] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin] && ![string match spare_* $pin]} {
    lappend unclocked $pin
  }
}
if {[llength $unclocked] > 0} {
  error "registers without a clock: [lrange $unclocked 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage place
write_verilog $::env(BUILD_DIR)/place.v
