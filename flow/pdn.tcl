# ------------------------------------------------------------------------------
# pdn.tcl : M1/M2 rails, M8 and M9 straps, via stacks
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
set m9_pitch $::env(PDN_STRAP_PITCH)
set m9_width $::env(PDN_M9_WIDTH)

# The M8 straps lie midway between two rails and are narrow enough that the
# stacks of both neighbouring rails pass beside them at the M8 spacing. A
# strap over a rail of its own net would cut that rail off, because no via
# is made between parallel shapes. Each strap joins M9 where it crosses a
# strap of its net.
set row_height 0.27
set m8_width   $::env(PDN_M8_WIDTH)
set m8_pitch   $::env(PDN_M8_PITCH)
set m8_centres [expr {$::env(PDN_M8_ROWS) * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_centres - $m8_width}] -offset $::env(PDN_M8_OFFSET) -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset $::env(PDN_M9_OFFSET) -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114} \
  -min_width_layers {M3 M4 M5 M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# macro grid
# ==============================================================================
# The macros' supply pins are M4 bars across their width, 0.768 um apart for
# each net and 0.384 um between the nets. Over a macro the M8 straps lie on
# bars of their own net in the same way, and every bar is joined to each M9
# strap of its net that crosses it. The macro grids take no halo, because
# the two tables stand closer than two halos and each grid would be cut back
# from the other table's nearest bars.
set bar_pitch 0.768
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch [expr {14 * $bar_pitch}] \
  -spacing [expr {6.5 * $bar_pitch - $m8_width}] -offset [expr {0.048 + 3 * $bar_pitch}] \
  -starts_with GROUND
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114} \
  -min_width_layers {M5 M6 M7}
add_pdn_connect -grid sram -layers {M4 M8} -max_columns 2 -cut_pitch {0.114 0.114} \
  -min_width_layers {M5 M6 M7}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ---------------------------------------------------------------- trim to the die
# The straps run half a rail past the core's south and north edges, which
# are the die's. Each shape and pin that leaves the die's bounding box is cut
# back to it, so that no supply metal lies outside the abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ([$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax])} {
        continue
      }
      set shape [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$shape $type $direction
      incr trimmed
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} {
          continue
        }
        set shape [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$shape
        incr trimmed
      }
    }
  }
}
puts "supply shapes trimmed to the die: $trimmed"
