# ------------------------------------------------------------------------------
# pdn.tcl : M1/M2 rails, M9 straps and via stacks
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# core grid
# ==============================================================================
# Signals own M1 to M7, so the rails reach the M9 straps through via stacks
# with minimum-width landings on the signal layers. The cut pitch keeps the
# stacked vias on M6 to M9 apart as the kit's rules ask. The M9 straps are the
# block's supply pins.
#
# M8 carries only the stacks. A full-length M8 strap would stand in the way
# of the other net's stacks and cut the rails beneath it off the grid.
set pitch $::env(PDN_STRAP_PITCH)
set width $::env(PDN_M9_WIDTH)

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch \
  -spacing [expr {$pitch / 2.0 - $width}] -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114} -min_width_layers {M3 M4 M5 M6 M7}

# The macros' supply pins are M4 bars across their width, joined to the M9
# straps above them by via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114} -min_width_layers {M5 M6 M7}

pdngen
