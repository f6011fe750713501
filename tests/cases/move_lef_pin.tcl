# ------------------------------------------------------------------------------
# move_lef_pin.tcl : copy of an abstract with one pin moved
# ------------------------------------------------------------------------------
# The pin's rectangles move along the edge it lies on: along y on the west
# edge (x = 0), along x elsewhere.
set pin   $::env(MOVE_PIN)
set shift $::env(MOVE_BY)

set in [open $::env(LEF_IN)]
set out [open $::env(LEF_OUT) w]
set inside 0
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp "^  PIN [string map {[ \\[ ] \\]} $pin]\$" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^  END } $line]} {
    set inside 0
  }
  if {$inside && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
    if {$x1 == 0} {
      set y1 [expr {$y1 + $shift}]
      set y2 [expr {$y2 + $shift}]
    } else {
      set x1 [expr {$x1 + $shift}]
      set x2 [expr {$x2 + $shift}]
    }
    set line [format "%sRECT  %g %g %g %g ;" $indent $x1 $y1 $x2 $y2]
    incr moved
  }
  puts $out $line
}
close $in
close $out

if {$moved == 0} {
  puts stderr "move_lef_pin: no rectangle of pin $pin in $::env(LEF_IN)"
  exit 1
}
puts "move_lef_pin: $moved rectangles of $pin moved by $shift um into $::env(LEF_OUT)"
