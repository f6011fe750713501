# ------------------------------------------------------------------------------
# floorplan.tcl : L outline, macros, taps, grid, pins and scan flops
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# ==============================================================================
# outline
# ==============================================================================
# Widths snap to the placement site. Heights snap to 2.16 um, a whole number
# of rows and of M4 tracks, so that macros flush with the north edge and the
# notch keep their pins on track.
set site_width 0.054
set height_grid 2.16

set width      [snap $::env(DIE_WIDTH) $site_width]
set height     [snap $::env(DIE_HEIGHT) $height_grid]
set south_leg  [snap $::env(SOUTH_LEG_HEIGHT) $height_grid]
set west_leg   [snap $::env(WEST_LEG_WIDTH) $site_width]

# The core stops one row below the notch, because the supply rail on the
# notch edge would lie half outside the die and be trimmed away.
set row_height 0.27
set core_leg [expr {$south_leg - $row_height}]
set outline [list 0 0  $width 0  $width $south_leg  $west_leg $south_leg  $west_leg $height  0 $height]
set core    [list 0 0  $width 0  $width $core_leg  $west_leg $core_leg  $west_leg $height  0 $height]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t

# The same holds for the south and north edges, where the outer rails and
# the via stacks on them would reach up to 0.04 um past the die. The rows
# along those edges are removed, and the macros flush with the north edge
# keep their place.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($height * $dbu)} {
    odb::dbRow_destroy $row
  }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# ==============================================================================
# macros
# ==============================================================================
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc lane_index {inst} {
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "no lane index in [$inst getName]"
  }
  return $index
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set queues {}
foreach inst [macros_of fakeram_256x128] {
  if {[string match *lane* [$inst getName]]} {
    dict set queues [lane_index $inst] $inst
  } elseif {[string match *log* [$inst getName]]} {
    set log $inst
  }
}
foreach inst [macros_of fakeregfile_128x64] {
  if {[string match *issue* [$inst getName]]} {
    set issue_table $inst
  } elseif {[string match *retire* [$inst getName]]} {
    set retire_table $inst
  }
}
set lanes [dict size $queues]
if {$lanes < 3 || ![info exists log] || ![info exists issue_table] || ![info exists retire_table]} {
  error "expected three or more lane queues, the log and two tables"
}

set ram_width  16.72
set ram_height 84.0
set rf_width   8.36
set rf_height  33.6
set channel    $::env(MACRO_CHANNEL)

# The queues of NORTH_QUEUES stand at the north end of the west leg, flush
# with the north edge. The first two stand back to back, their pins facing
# the first lane to the west and the second to the east. A third stands
# flush with the notch edge, its pins facing its lane to the west, which
# shares the strip east of the pair with the second lane. The pair then
# leaves the first lane a third of the free width.
set north_queues [expr {[info exists ::env(NORTH_QUEUES)] ? $::env(NORTH_QUEUES) : {0 1}}]
set north_y [expr {$height - $ram_height}]
switch [llength $north_queues] {
  2 {
    set pair_x [snap [expr {$west_leg / 2.0}] $site_width]
  }
  3 {
    set free [expr {$west_leg - 3 * $ram_width}]
    set pair_x [expr {[snap [expr {$free / 3.0}] $site_width] + $ram_width}]
    place_fixed [dict get $queues [lindex $north_queues 2]] [expr {$west_leg - $ram_width}] $north_y R0
  }
  default {
    error "NORTH_QUEUES holds two or three lanes, not '$north_queues'"
  }
}
place_fixed [dict get $queues [lindex $north_queues 0]] [expr {$pair_x - $ram_width}] $north_y R0
place_fixed [dict get $queues [lindex $north_queues 1]] $pair_x $north_y MY

# The log and the other queues, the highest lane first, stand in a row from
# the east edge, one height step below the notch. Their pins all face west
# towards the corner, so the gaps between them are routing channels without
# rows. The M9 straps end 0.5 um short of the notch edge, and the step keeps
# the macros' top supply bars under them.
set south_y [expr {$south_leg - $ram_height - $height_grid}]
set south_x [expr {$width - $ram_width}]
place_fixed $log $south_x $south_y R0
for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
  if {$lane in $north_queues} {
    continue
  }
  set south_x [expr {$south_x - $channel - $ram_width}]
  place_fixed [dict get $queues $lane] $south_x $south_y R0
}

# The two tables stand on top of each other in the corner square. The issue
# table faces ingest and the lanes' metadata buffers on its west side, and the
# retirement table faces the compare unit to the east. They stand one height
# step apart, because the via stacks to the bars at abutting edges collide.
# Each table's M4 supply bars must pass under an M9 strap of either net, so
# the tables move to the nearest site where a strap centre of each net lies
# over them.
proc crosses_both_nets {x width} {
  set pitch  $::env(PDN_STRAP_PITCH)
  set offset $::env(PDN_M9_OFFSET)
  foreach first [list $offset [expr {$offset + $pitch / 2.0}]] {
    set next [expr {$first + $pitch * ceil(($x - $first) / $pitch)}]
    if {$next > $x + $width} {
      return 0
    }
  }
  return 1
}
set table_x [snap [expr {0.3 * $west_leg}] $site_width]
for {set step 0} {![crosses_both_nets $table_x $rf_width]} {incr step} {
  foreach candidate [list [expr {$table_x + $step * $site_width}] [expr {$table_x - $step * $site_width}]] {
    if {[crosses_both_nets $candidate $rf_width]} {
      set table_x $candidate
      break
    }
  }
}
set table_y [snap [expr {$south_leg / 2.0}] $height_grid]
place_fixed $issue_table $table_x [expr {$table_y + $height_grid}] R0
place_fixed $retire_table $table_x [expr {$table_y - $rf_height}] MY

# ==============================================================================
# rows, taps and end caps
# ==============================================================================
# Row pieces narrower than MIN_ROW_WIDTH get no tap, so they are removed.
set halo $::env(MACRO_HALO)
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $::env(MIN_ROW_WIDTH)

# ==============================================================================
# power grid
# ==============================================================================
source flow/pdn.tcl

# ==============================================================================
# pins
# ==============================================================================
# Issue and retirement enter on the west edge below the west leg's queues;
# verdict, register port and scan leave on the south edge. The notch edges
# get no pins.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

proc edge_span {from to} {
  format "%.3f-%.3f" $from $to
}

set retire_top [expr {0.35 * $south_leg}]
set issue_top  [expr {$height - $ram_height - 2 * $halo}]
set_io_pin_constraint -pin_names [port_names {ret_*}] \
  -region left:[edge_span 2 $retire_top]
set_io_pin_constraint -pin_names [port_names {clk rst_n issue_*}] \
  -region left:[edge_span $retire_top $issue_top]
set_io_pin_constraint -pin_names [port_names {cfg_* scan_*}] \
  -region bottom:[edge_span 2 [expr {$west_leg - 10}]]
set_io_pin_constraint -pin_names [port_names {vrd_*}] \
  -region bottom:[edge_span [expr {$west_leg - 10}] [expr {$south_x - $halo}]]
# Pins go in after the grid, so that they keep clear of its via stacks. Every
# build takes each signal pin of the release's committed abstract, so that the
# parent places any build without a change. The pin placer, which picks its
# positions from the netlist, serves a new outline only.
if {![info exists ::env(PIN_PLACEMENT_LEF)]} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2
} else {
  set channel [open $::env(PIN_PLACEMENT_LEF)]
  set pin {}
  set taken 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin [expr {$name in {VDD VSS} ? {} : $name}]
      set layer {}
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr taken
      set pin {}
    }
  }
  close $channel
  set ports [llength [lsearch -all -inline -not -regexp [port_names *] {^(VDD|VSS)$}]]
  if {$taken != $ports} {
    error "$::env(PIN_PLACEMENT_LEF) places $taken pins of $ports"
  }
  puts "pins: $taken taken from $::env(PIN_PLACEMENT_LEF)"
}

# ==============================================================================
# scan flops
# ==============================================================================
swap_scan_flops

report_design_area
save_stage floorplan
