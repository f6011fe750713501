# ------------------------------------------------------------------------------
# parent_check.tcl : hand-off views in a one-instance parent
# ------------------------------------------------------------------------------
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc note {message} {
  puts "NOTE $message"
}

proc finish {} {
  if {$::failures > 0} {
    puts "FAIL parent_check $::part: $::failures failures"
    exit 1
  }
  puts "PASS parent_check $::part"
  exit 0
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      fail "not run: missing $path"
      finish
    }
  }
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set part $::env(PARENT_PART)
set design $::env(DESIGN_NAME)
set out $::env(PARENT_OUT)
file mkdir $out

# ==============================================================================
# ports: the block's timing view at one corner
# ==============================================================================
proc parent_netlist {cell path} {
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
    } else {
      set base $name
      dict set widths $base -1
    }
    dict set directions $base [get_property $pin direction]
  }

  set channel [open $path w]
  puts $channel "module [get_name $cell]_parent ([join [dict keys $widths] {, }]);"
  dict for {base top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
  }
  set connections [lmap base [dict keys $widths] {string cat ".$base" "($base)"}]
  puts $channel "  [get_name $cell] u_[get_name $cell] ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

# The block's constraints count external delays from its registers' clock.
# Here each clock gets a virtual twin for the parent's registers, and the
# external delays move to the twin, whose latency is set once the block's
# insertion delay is known. Derates are left out, because the view's arcs
# already hold the block's own, and the plain early and late factors are
# kept for the twins' latency.
set derate {early 1.0 late 1.0}

proc parent_constraints {path} {
  set kept {create_clock set_clock_uncertainty set_case_analysis set_load set_input_delay set_output_delay
            set_max_delay set_min_delay set_false_path set_propagated_clock}
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set applied 0
  set dropped {}
  foreach line [split $text \n] {
    if {![regexp {^\s*([a-z_]+)} $line -> command] || $command eq "current_design"} {
      continue
    }
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)\s*$} $line -> side factor]} {
      dict set ::derate $side $factor
    }
    if {$command ni $kept} {
      dict incr dropped $command
      continue
    }
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
    if {$command in {set_input_delay set_output_delay}} {
      regsub {\-clock \[get_clocks \{(\S+)\}\]} $line {-clock [get_clocks {parent_\1}]} line
    }
    uplevel #0 $line
    incr applied

    if {$command eq "create_clock" && [regexp {\-name (\S+) -period (\S+)} $line -> name period]} {
      create_clock -name parent_$name -period $period
    } elseif {$command eq "set_clock_uncertainty" && [regexp {^(.*\s)(\S+)\s*$} $line -> head name]} {
      uplevel #0 "${head}parent_$name"
    }
  }
  return [list $applied $dropped]
}

# Insertion delay of the view's clock pin, midway between its earliest and
# latest register, as the parent's tree would balance it.
proc insertion_delay {clock} {
  with_output_to_variable text {report_clock_latency -include_internal_latency -clock $clock -digits 3}
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> early late]} {
    error "no latency of $clock in the view"
  }
  list $early $late
}

proc worst_path {type args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $type -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc port_of {path side} {
  get_full_name [get_property $path $side]
}

proc ps {value} {
  format %+.1f $value
}

if {$part eq "ports"} {
  set corner $::env(CORNER)
  set corner_libs $::env([string toupper $corner]_CORNER_LIBS)
  set driver_lib [lsearch -inline -glob $corner_libs *INVBUF_RVT*]
  require_files [list $::env(TECH_LEF) {*}$::env(SC_LEF) $::env(BLOCK_LEF) $::env(BLOCK_LIB) $::env(BLOCK_SDC) $driver_lib]

  # ---------------------------------------------------------------- views
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
  read_liberty $driver_lib
  set cell [get_lib_cells */$design]
  if {[llength $cell] != 1} {
    fail "not run: $::env(BLOCK_LIB) has no cell $design"
    finish
  }

  # ---------------------------------------------------------------- parent
  set netlist $out/${design}_parent.v
  parent_netlist $cell $netlist
  read_verilog $netlist
  link_design ${design}_parent

  lassign [parent_constraints $::env(BLOCK_SDC)] applied dropped
  puts "constraints: $applied commands of [file tail $::env(BLOCK_SDC)], left out: $dropped"

  # The block's layout constraints drive every input with this buffer.
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

  set real_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] parent_*]
  set latency {}
  # The parent balances its registers to the block's mean register arrival,
  # which the integration notes give for each corner (PARENT_INSERTION, in
  # ps). The view's clock tree paths span the clock gates as well, whose clock
  # pins sit high in the tree, so their middle stands only where no arrival is
  # given.
  set given {}
  if {[info exists ::env(PARENT_INSERTION)]} {
    set given $::env(PARENT_INSERTION)
  }
  foreach clock $real_clocks {
    lassign [insertion_delay $clock] early late
    set middle [expr {($early + $late) / 2.0}]
    if {[dict exists $given $clock]} {
      set middle [dict get $given $clock]
      if {$middle < $early || $middle > $late} {
        fail "the given insertion $middle ps of $clock lies outside the view's $early to $late ps"
        finish
      }
    }
    dict set latency $clock $middle
    set_clock_latency -min [expr {$middle * [dict get $derate early]}] [get_clocks parent_$clock]
    set_clock_latency -max [expr {$middle * [dict get $derate late]}] [get_clocks parent_$clock]
    puts [format "clock %-8s period %7.1f ps, insertion %.1f to %.1f ps, parent registers at %.1f ps (%.1f to %.1f derated)" \
      $clock [get_property [get_clocks $clock] period] $early $late $middle \
      [expr {$middle * [dict get $derate early]}] [expr {$middle * [dict get $derate late]}]]
  }
  write_sdc -no_timestamp $out/parent_$corner.sdc

  # ---------------------------------------------------------------- ports by interface
  set clock_names [lmap clock $real_clocks {get_full_name [get_property [get_clocks $clock] sources]}]
  set groups {
    issue      {issue_*}
    retirement {ret_*}
    verdict    {vrd_*}
    core_reset {rst_n}
    register   {cfg_*}
    scan       {scan_*}
  }

  set report $out/ports_$corner.rpt
  file delete $report
  puts "ports at $corner, slack and time from the edge at the parent's registers:"
  puts [format "  %-10s %-3s %5s  %-54s  %s" group dir ports "setup (latest time at the pin)" "hold (earliest time at the pin)"]

  set untimed {}
  dict for {group patterns} $groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if {[get_full_name $port] in $clock_names} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }

    foreach {direction ports side} [list in $inputs startpoint out $outputs endpoint] {
      if {[llength $ports] == 0} {
        continue
      }
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      set fields {}
      foreach type {max min} {
        set path [worst_path $type $option $ports]
        if {$path eq ""} {
          lappend fields "none"
          continue
        }
        # Inputs give the time the pin needs its data by (setup) or after
        # (hold), outputs the time the data reaches the pin, both from the
        # edge at the parent's registers.
        set clock [get_name [get_property $path [expr {$direction eq "in" ? "endpoint_clock" : "startpoint_clock"}]]]
        set time [expr {[get_property $path [expr {$direction eq "in" ? "required" : "arrival"}]]
                        - [dict get $latency $clock]}]
        set slack [get_property $path slack]
        lappend fields [format "%s ps (%s ps, %s)" [ps $slack] [format %.1f $time] [port_of $path $side]]
        if {$slack < 0} {
          fail [format "%s %s %s: %s slack %s ps at %s" $corner $group $direction \
            [expr {$type eq "max" ? "setup" : "hold"}] [ps $slack] [port_of $path $side]]
        }
        with_output_to_variable text {report_checks -path_delay $type $option $ports -format full_clock_expanded -digits 1}
        set channel [open $report a]
        puts $channel "==== $group $direction $type\n$text"
        close $channel
      }
      puts [format "  %-10s %-3s %5d  %-54s  %s" $group $direction [llength $ports] {*}$fields]
      if {[lindex $fields 0] eq "none"} {
        fail "$corner $group $direction: no port of the group is timed"
      }

      foreach port $ports {
        if {[llength [find_timing_paths $option $port -path_delay max]] == 0} {
          lappend untimed [get_full_name $port]
        }
      }
    }
  }
  if {[llength $untimed] > 0} {
    note "$corner untimed ports, no arc in the view or held by a case value: [join $untimed { }]"
  }
  puts "paths in $report"
  finish
}

# ==============================================================================
# abstract: LEF against the routed DEF
# ==============================================================================
proc box_text {layer box} {
  format "%s (%s %s %s %s)" $layer [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]
}

proc inside_polygon {x y polygon} {
  set inside 0
  foreach {x1 y1} [concat {*}$polygon] {x2 y2} [concat {*}[lrange $polygon 1 end] [list [lindex $polygon 0]]] {
    if {$x1 == $x2 && $x1 > $x && (($y1 <= $y && $y < $y2) || ($y2 <= $y && $y < $y1))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Area covered by the boxes outside the polygon, and area of the polygon left
# uncovered, on the grid of all their edges.
proc cover_difference {boxes polygon} {
  set xs {}
  set ys {}
  foreach point $polygon {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set extra 0
  set missing 0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x && $x < $bx2 && $by1 < $y && $y < $by2} {
          set covered 1
          break
        }
      }
      set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
      set inside [inside_polygon $x $y $polygon]
      if {$covered && !$inside} {
        set extra [expr {$extra + $area}]
      } elseif {$inside && !$covered} {
        set missing [expr {$missing + $area}]
      }
    }
  }
  set square [expr {double($::dbu) * $::dbu}]
  list [expr {$extra / $square}] [expr {$missing / $square}]
}

proc shapes_of {pins getter} {
  set shapes {}
  foreach pin $pins {
    foreach box [$pin $getter] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  lsort $shapes
}

if {$part eq "abstract"} {
  require_files [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEF) $::env(BLOCK_LEF) $::env(BLOCK_DEF)]

  # ---------------------------------------------------------------- views
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_def $::env(BLOCK_DEF)
  read_lef $::env(BLOCK_LEF)

  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "not run: $::env(BLOCK_LEF) has no block $design"
    finish
  }

  # ---------------------------------------------------------------- outline
  set polygon [[$block getDieAreaPolygon] getPoints]
  set xs [lmap point $polygon {lindex $point 0}]
  set ys [lmap point $polygon {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set corners [join [lmap point $polygon {format "(%s %s)" [um [lindex $point 0]] [um [lindex $point 1]]}] " "]
  if {[$master getWidth] == $width && [$master getHeight] == $height && [$master getOrigin] eq "0 0"
      && [tcl::mathfunc::min {*}$xs] == 0 && [tcl::mathfunc::min {*}$ys] == 0} {
    pass "outline: LEF SIZE [um $width] x [um $height] um at origin 0 0 is the box of the DEF die $corners"
  } else {
    fail "outline: LEF SIZE [um [$master getWidth]] x [um [$master getHeight]] um, origin [$master getOrigin],\
      DEF die $corners"
  }

  # ---------------------------------------------------------------- obstructions
  # Every routing layer up to the highest pin layer must be blocked over the
  # L exactly, so that the notch stays free for the neighbour.
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set top_level 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set required {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend required [$layer getName]
    }
  }
  set exact {}
  foreach layer [lsort -unique [concat $required [dict keys $obstructions]]] {
    if {![dict exists $obstructions $layer]} {
      fail "obstruction: $layer is not blocked"
      continue
    }
    lassign [cover_difference [dict get $obstructions $layer] $polygon] extra missing
    if {$extra > 0 || $missing > 0} {
      fail [format "obstruction: %s blocks %.3f um2 outside the L and leaves %.3f um2 of it open" $layer $extra $missing]
    } else {
      lappend exact $layer
    }
  }
  if {[llength $exact] > 0} {
    pass "obstruction: [llength $exact] layers blocked exactly over the L with the notch free ([join $exact { }])"
  }
  if {[[$db getTech] findLayer OVERLAP] eq "NULL"} {
    note "the kit's technology LEF has no OVERLAP layer, so the L is given by the obstructions alone"
  }

  # ---------------------------------------------------------------- pins
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
  }
  set def_pins {}
  foreach bterm [$block getBTerms] {
    dict set def_pins [$bterm getName] $bterm
  }
  foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
      fail "pin $name is in the DEF but not in the LEF"
    }
  }
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
      fail "pin $name is in the LEF but not in the DEF"
    }
  }

  set matched 0
  set supplies {}
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
      continue
    }
    set mterm [dict get $lef_pins $name]
    set bterm [dict get $def_pins $name]
    set failed $::failures
    set lef_shapes [shapes_of [$mterm getMPins] getGeometry]
    set def_shapes [shapes_of [$bterm getBPins] getBoxes]

    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      fail "pin $name: LEF [$mterm getIoType] [$mterm getSigType], DEF [$bterm getIoType] [$bterm getSigType]"
    }

    # The abstract keeps a supply pin's shapes on its own pin layers only.
    # The DEF's further shapes of that pin must lie under the obstructions.
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
      set kept {}
      set covered 0
      set open {}
      foreach shape $def_shapes {
        lassign $shape layer box
        if {$layer in $layers} {
          lappend kept $shape
        } elseif {[dict exists $obstructions $layer]
                  && [lindex [cover_difference [dict get $obstructions $layer] [list \
                       [list [lindex $box 0] [lindex $box 1]] [list [lindex $box 2] [lindex $box 1]] \
                       [list [lindex $box 2] [lindex $box 3]] [list [lindex $box 0] [lindex $box 3]]]] 1] == 0} {
          incr covered
        } else {
          lappend open [box_text {*}$shape]
        }
      }
      dict set supplies $name [list [llength $lef_shapes] $layers $covered]
      if {[llength $open] > 0} {
        fail "pin $name: [llength $open] DEF shapes outside the LEF's pins and obstructions, [join [lrange $open 0 2] {, }]"
      }
      set def_shapes $kept
    }

    if {$lef_shapes ne $def_shapes} {
      set only_lef {}
      set only_def {}
      foreach shape $lef_shapes {
        if {$shape ni $def_shapes} {
          lappend only_lef [box_text {*}$shape]
        }
      }
      foreach shape $def_shapes {
        if {$shape ni $lef_shapes} {
          lappend only_def [box_text {*}$shape]
        }
      }
      fail "pin $name: LEF only [join [lrange $only_lef 0 3] {, }]; DEF only [join [lrange $only_def 0 3] {, }]"
    }
    if {$::failures == $failed} {
      incr matched
    }
  }
  if {$matched == [dict size $lef_pins] && $matched == [dict size $def_pins]} {
    pass "pins: all $matched pins have the same direction, use, layers and rectangles in the LEF and the DEF"
  } else {
    note "pins: $matched of [dict size $lef_pins] LEF pins agree with the DEF"
  }
  dict for {name figures} $supplies {
    lassign $figures count layers covered
    note "$name: $count shapes on $layers in both views; $covered further DEF shapes lie under the LEF's obstructions"
  }

  # ---------------------------------------------------------------- supply wiring past the outline
  # Rails and via stacks on the die edge can reach past it. Where the LEF has
  # no pin over such a shape, the parent does not see it.
  set notch_x [tcl::mathfunc::max {*}$xs]
  set notch_y [tcl::mathfunc::max {*}$ys]
  foreach point $polygon {
    lassign $point x y
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      set notch_x $x
      set notch_y $y
    }
  }
  set hidden {}
  set hidden_count {}
  set hidden_sides {}
  set shown 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set pin_boxes [expr {[dict exists $lef_pins [$net getName]]
                         ? [shapes_of [[dict get $lef_pins [$net getName]] getMPins] getGeometry] : {}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set reaches [dict create west [expr {-$x1}] south [expr {-$y1}] east [expr {$x2 - $width}] \
          north [expr {$y2 - $height}] notch [expr {min($x2 - $notch_x, $y2 - $notch_y)}]]
        set reach 0
        foreach {edge past} $reaches {
          if {$past > $reach} {
            set reach $past
            set side $edge
          }
        }
        if {$reach == 0} {
          continue
        }
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        set covered 0
        foreach shape $pin_boxes {
          lassign $shape pin_layer pin_box
          lassign $pin_box px1 py1 px2 py2
          if {$pin_layer eq $layer && $px1 <= $x1 && $py1 <= $y1 && $x2 <= $px2 && $y2 <= $py2} {
            set covered 1
            break
          }
        }
        if {$covered} {
          incr shown
        } else {
          set key "[$net getName] $layer"
          dict incr hidden_count $key
          dict set hidden_sides $key $side 1
          if {![dict exists $hidden $key] || $reach > [dict get $hidden $key]} {
            dict set hidden $key $reach
          }
        }
      }
    }
  }
  if {[dict size $hidden] > 0} {
    set listed [lmap {key reach} $hidden {
      format "%s %d shapes up to %s um past the %s" $key [dict get $hidden_count $key] [um $reach] \
        "[join [lsort [dict keys [dict get $hidden_sides $key]]] { and }] edges"
    }]
    fail "supply wiring past the outline without a LEF pin over it: [join $listed {, }]"
  } else {
    pass "supply wiring: every shape past the outline lies under a LEF pin ($shown shapes)"
  }

  # Pin shapes reaching past the outline overlap a neighbour that abuts.
  set outside {}
  dict for {name mterm} $lef_pins {
    foreach shape [shapes_of [$mterm getMPins] getGeometry] {
      lassign $shape layer box
      lassign $box x1 y1 x2 y2
      set reach [expr {max(-$x1, -$y1, $x2 - [$master getWidth], $y2 - [$master getHeight], 0)}]
      if {$reach > 0 && (![dict exists $outside $name] || $reach > [dict get $outside $name])} {
        dict set outside $name $reach
      }
    }
  }
  dict for {name reach} $outside {
    note "$name: LEF pin shapes reach up to [um $reach] um past the outline"
  }
  finish
}

fail "not run: PARENT_PART is '$part', not ports or abstract"
finish
