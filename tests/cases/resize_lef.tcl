# ------------------------------------------------------------------------------
# resize_lef.tcl : copy of an abstract with a wider outline
# ------------------------------------------------------------------------------
set grow $::env(GROW_BY)

set in [open $::env(LEF_IN)]
set out [open $::env(LEF_OUT) w]
set resized 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\s+)SIZE\s+(\S+) BY (\S+) ;} $line -> indent width height]} {
    set line [format "%sSIZE %g BY %s ;" $indent [expr {$width + $grow}] $height]
    incr resized
  }
  puts $out $line
}
close $in
close $out

if {$resized != 1} {
  puts stderr "resize_lef: $resized SIZE lines in $::env(LEF_IN), wanted 1"
  exit 1
}
puts "resize_lef: width grown by $grow um into $::env(LEF_OUT)"
