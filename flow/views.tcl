# ------------------------------------------------------------------------------
# views.tcl : timing view of one corner, abstract and constraints
# ------------------------------------------------------------------------------
# The parent's netlist drives the ports, so the views are written without the
# constraints' driving cells, which would count into every arc.
set ::timing_view 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set design   $::env(DESIGN_NAME)
set view_dir $::env(BUILD_DIR)/final

# ==============================================================================
# timing view
# ==============================================================================
# One corner is loaded, because with several every view takes the slow
# clock-to-output times.
if {[llength $corners] != 1} {
  error "a timing view needs exactly one corner, not $corners"
}
set corner [lindex $corners 0]

# A session for a mode's constraints alone writes them and stops.
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(WRITE_SDC)
  exit
}

read_spef $view_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {![info exists ::env(WRITE_ABSTRACT)]} {
  exit
}

# ==============================================================================
# abstract
# ==============================================================================
# The writer blocks the whole bounding box on every layer in use. The notch
# belongs to the neighbouring block, so each of these blockages is replaced by
# the two legs of the L, and the supply pins keep only their M9 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners_x {}
set corners_y {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend corners_x $x
  lappend corners_y $y
}
set width  [tcl::mathfunc::max {*}$corners_x]
set height [tcl::mathfunc::max {*}$corners_y]
set notch {}
foreach x $corners_x y $corners_y {
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
    lappend notch $x $y
  }
}
if {[llength $notch] != 2} {
  error "die outline is not an L with one notch"
}
lassign $notch west_leg south_leg
set legs [list [list 0 0 $width $south_leg] [list 0 $south_leg $west_leg $height]]

set bloated $view_dir/${design}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set in [open $bloated]
set out [open $view_dir/$design.lef w]
set section {}
set keep_layer 1
while {[gets $in line] >= 0} {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set section supply
  } elseif {[regexp {^  OBS$} $line]} {
    set section blockage
  } elseif {[regexp {^  END } $line] || [regexp {^  END$} $line]} {
    set section {}
    set keep_layer 1
  }
  if {$section eq "supply" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep_layer [expr {$layer eq "M9"}]
  }
  if {$section eq "supply" && !$keep_layer && [regexp {^\s+(LAYER|RECT|POLYGON) } $line]} {
    continue
  }
  if {$section eq "blockage" && [regexp {^(\s+)RECT } $line -> indent]} {
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      puts $out [format "%sRECT  %g %g %g %g ;" $indent \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $bloated
