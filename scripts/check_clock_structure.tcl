# ------------------------------------------------------------------------------
# check_clock_structure.tcl : clock root, gates, depth, port arrival and chains
# ------------------------------------------------------------------------------
set name check_clock_structure

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ==============================================================================
# inputs and settings
# ==============================================================================
set extra_tcl [expr {[info exists ::env(EXTRA_TCL)] ? $::env(EXTRA_TCL) : ""}]
foreach path [list $::env(ODB_IN) $::env(SDC_FILE) {*}$extra_tcl] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
foreach setting {CLOCK_GATE_CELL CLOCK_GATE_SIZES CLOCK_GATE_STEPS CLOCK_DEPTH_LIMITS CLOCK_PORT_SPREAD CLOCK_ROOT_DISTANCE
                 CLOCK_CHAIN_WINDOW CLOCK_CHAIN_SKEW CLOCK_WIRE_LAYER CORNER_LIBS FF_CORNER_LIBS} {
  if {![info exists ::env($setting)] || [string trim $::env($setting)] eq ""} {
    finish FAIL "not run: setting $setting is missing"
  }
}

# Buffer cell to gate cell, as the clock stage sizes the gates
set gate_sizes $::env(CLOCK_GATE_SIZES)
if {[catch {dict size $gate_sizes}] || [llength $gate_sizes] % 2 != 0} {
  finish FAIL "not run: CLOCK_GATE_SIZES is no list of buffer and gate cell pairs"
}
# Gates then take one of the steps, by the slew at their loads.
set gate_cells [lsort -unique [list $::env(CLOCK_GATE_CELL) {*}[dict values $gate_sizes] {*}$::env(CLOCK_GATE_STEPS)]]

set classes {free 0 one_gate 1 two_gates 2}
set depth_limits $::env(CLOCK_DEPTH_LIMITS)
if {[catch {dict size $depth_limits}] || [llength $depth_limits] % 2 != 0} {
  finish FAIL "not run: CLOCK_DEPTH_LIMITS is no list of class and depth pairs"
}
foreach class [dict keys $classes] {
  if {![dict exists $depth_limits $class] || ![string is integer -strict [dict get $depth_limits $class]]} {
    finish FAIL "not run: CLOCK_DEPTH_LIMITS gives no whole depth for $class"
  }
}
foreach class [dict keys $depth_limits] {
  if {![dict exists $classes $class]} {
    finish FAIL "not run: CLOCK_DEPTH_LIMITS names $class, not one of [join [dict keys $classes] {, }]"
  }
}

set spread $::env(CLOCK_PORT_SPREAD)
if {![string is double -strict $spread] || $spread <= 0} {
  finish FAIL "not run: CLOCK_PORT_SPREAD is $spread, not a positive time in ps"
}

set root_distance $::env(CLOCK_ROOT_DISTANCE)
if {![string is double -strict $root_distance] || $root_distance < 0} {
  finish FAIL "not run: CLOCK_ROOT_DISTANCE is $root_distance, not a distance in um"
}

set chain_window $::env(CLOCK_CHAIN_WINDOW)
set chain_skew $::env(CLOCK_CHAIN_SKEW)
foreach {setting value} [list CLOCK_CHAIN_WINDOW $chain_window CLOCK_CHAIN_SKEW $chain_skew] {
  if {![string is double -strict $value] || $value < 0} {
    finish FAIL "not run: $setting is $value, not a time in ps"
  }
}

# ==============================================================================
# layout, constraints and parasitics
# ==============================================================================
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
# Hold of the bank chains is timed at FF, every other rule at SS
define_corners ss ff
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_CORNER_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(ODB_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

foreach script $extra_tcl {
  source $script
}

# Clock wires are estimated on one layer at both corners, as in the clock stage.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# cells
# ==============================================================================
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

proc kind_of {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::kinds $master]} {
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set kind macro
    } elseif {$library_cell eq ""} {
      set kind other
    } elseif {[get_property $library_cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $library_cell is_sequential]} {
      set kind register
    } else {
      set kind other
    }
    dict set ::kinds $master $kind
  }
  dict get $::kinds $master
}
set kinds {}

set failures {}

# ==============================================================================
# root buffer
# ==============================================================================
# The clock stage fixes the buffer on the clk port's net at the site nearest
# the pin. Its distance runs from the pin shapes to the cell's box.
set clock_name clk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [get_nets -quiet -of_objects [get_ports -quiet $clock_name]]
if {$port_net eq ""} {
  finish FAIL "not run: no net on port $clock_name"
}
set port_loads [get_pins -of_objects $port_net -filter "direction == input"]
set root_text ""
if {[llength $port_loads] != 1 || [kind_of [get_cells -of_objects $port_loads]] ne "buffer"} {
  lappend failures [format "port %s drives %d pins (%s), not exactly one root buffer" $clock_name [llength $port_loads] \
    [join [lmap pin [lrange $port_loads 0 2] {format "%s %s" [bare $pin] [get_property [get_cells -of_objects $pin] ref_name]}] ", "]]
} else {
  set root_cell [get_cells -of_objects $port_loads]
  set root_name [bare $root_cell]
  set root_inst [sta::sta_to_db_inst $root_cell]
  set cell_box [$root_inst getBBox]
  set root_gap ""
  foreach bpin [[$block findBTerm $clock_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set dx [expr {max(0, [$box xMin] - [$cell_box xMax], [$cell_box xMin] - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - [$cell_box yMax], [$cell_box yMin] - [$box yMax])}]
      set gap [expr {double($dx + $dy) / $dbu}]
      if {$root_gap eq "" || $gap < $root_gap} {
        set root_gap $gap
      }
    }
  }
  if {$root_gap eq ""} {
    finish FAIL "not run: port $clock_name has no pin shape"
  }

  lassign [$root_inst getLocation] root_x root_y
  set root_site "off the rows"
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $root_y && $root_x >= [$row_box xMin] && $root_x < [$row_box xMax]} {
      set root_site [format "%s site %d" [$row getName] [expr {($root_x - [$row_box xMin]) / [$row getSpacing]}]]
      break
    }
  }
  set root_status [$root_inst getPlacementStatus]
  set root_text [format "root %s (%s) at %s (%.3f, %.3f um), %s, %.2f um from the %s pin, bound %s um" \
    $root_name [get_property $root_cell ref_name] $root_site [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
    $root_status $root_gap $clock_name $root_distance]
  if {$root_status ne "FIRM"} {
    lappend failures "root $root_name is $root_status, not FIRM"
  }
  if {$root_gap > $root_distance} {
    lappend failures [format "root %s lies %.2f um from the %s pin, over %s um" $root_name $root_gap $clock_name $root_distance]
  }
}

# ==============================================================================
# clock gates
# ==============================================================================
set gates {}
foreach cell [get_cells *] {
  if {[kind_of $cell] eq "gate"} {
    lappend gates $cell
  }
}
if {[llength $gates] == 0} {
  finish FAIL "not run: no clock gate in $::env(ODB_IN)"
}

proc output_net {cell} {
  get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# The balance stage's delay buffers (clkdelay_*) stand between a gate and
# all its loads, one behind another where it took several rounds. They are
# counted, and the lone buffer rule applies to the cell below them.
set buffered {}
set delay_buffers {}
set other_cells {}
set gate_counts {}
foreach gate $gates {
  set master [get_property $gate ref_name]
  dict incr gate_counts $master
  if {$master ni $gate_cells} {
    lappend other_cells "[bare $gate] ($master)"
  }
  foreach output [get_pins -of_objects $gate -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    set behind {}
    while {$net ne ""} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1 || [kind_of [get_cells -of_objects $loads]] ne "buffer"} {
        break
      }
      set load [get_cells -of_objects $loads]
      if {[string match clkdelay_* [bare $load]]} {
        dict incr delay_buffers [get_property $load ref_name]
        lappend behind [bare $load]
        set net [output_net $load]
        continue
      }
      set leaf 0
      foreach below [get_pins -of_objects [output_net $load] -filter "direction == input"] {
        if {[kind_of [get_cells -of_objects $below]] eq "register"} {
          set leaf 1
        }
      }
      if {!$leaf} {
        set through [expr {[llength $behind] ? " through [join $behind {, }]" : ""}]
        lappend buffered "[bare $gate]$through into [bare $load] ([get_property $load ref_name])"
      }
      break
    }
  }
}
set named_delay_buffers [llength [get_cells -quiet clkdelay_*]]
set buffered [lsort $buffered]
set other_cells [lsort $other_cells]
if {[llength $buffered] > 0} {
  lappend failures [format "gates driving a lone buffer: %d (%s)" [llength $buffered] [join [lrange $buffered 0 2] ", "]]
}
if {[llength $other_cells] > 0} {
  lappend failures [format "gates of no listed size: %d (%s)" [llength $other_cells] [join [lrange $other_cells 0 2] ", "]]
}

# ==============================================================================
# tree walk
# ==============================================================================
set clock [get_clocks $clock_name]
set clock_port [get_property $clock sources]
if {[llength $clock_port] != 1 || ![get_property $clock_port is_port]} {
  finish FAIL "not run: $clock_name has no single port as its source"
}

# Registers by name, each with its clock pin, its depth in tree cells from
# the port, the delay buffers and pads among them, the number of gates on its
# way and the nearest gate above it.
set pad_patterns {clkpad_* clkdelay_*}
set registers {}
set walked {}
set feeds_gate {}
set queue [list [list $clock_port 0 0 0 ""]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item driver level pads gate_count nearest
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [bare $cell]
    set kind [kind_of $cell]
    if {$kind eq "register" && [get_property $pin is_register_clock]} {
      dict set registers $cell_name [dict create pin $pin depth [expr {$level - $pads}] padded $level \
        gates $gate_count gate $nearest]
      continue
    }
    if {$kind eq "macro" || ($kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK")} {
      continue
    }
    if {$kind eq "gate" && $nearest ne ""} {
      dict set feeds_gate $nearest 1
    }
    if {[dict exists $walked $cell_name]} {
      continue
    }
    dict set walked $cell_name 1
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$kind eq "other" || $kind eq "register"} {
      foreach output $outputs {
        if {$clock in [get_property $output clocks]} {
          lappend failures [format "clock net %s is driven by %s (%s), which is no buffer, inverter or clock gate" \
            [bare [get_nets -of_objects $output]] $cell_name [get_property $cell ref_name]]
        }
      }
      continue
    }
    set pad 0
    foreach pattern $pad_patterns {
      if {[string match $pattern $cell_name]} {
        set pad 1
      }
    }
    if {$kind eq "gate"} {
      set below [list [expr {$gate_count + 1}] $cell_name]
    } else {
      set below [list $gate_count $nearest]
    }
    foreach output $outputs {
      lappend queue [list $output [expr {$level + 1}] [expr {$pads + $pad}] {*}$below]
    }
  }
}
if {[dict size $registers] == 0} {
  finish FAIL "not run: no register found below port [bare $clock_port] of $clock_name"
}

# Every register clock pin that the timer clocks from clk must lie in the tree
set unreached {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {$clock in [get_property $pin clocks] && [kind_of $cell] eq "register"
      && ![dict exists $registers [bare $cell]]} {
    lappend unreached [bare $pin]
  }
}
if {[llength $unreached] > 0} {
  lappend failures [format "%d register clock pins on %s lie outside the walked tree, such as %s" \
    [llength $unreached] $clock_name [lindex $unreached 0]]
}

# ==============================================================================
# depth by class
# ==============================================================================
set class_labels  {free free one_gate "one gate" two_gates "two gates"}
set class_phrases {free "free registers" one_gate "registers behind one gate" two_gates "registers behind two gates"}
set depth_rows {}
set deeper {}
dict for {class count} $classes {
  dict set depth_rows $class [list 0 0 {} 0]
}
dict for {cell_name register} $registers {
  set count [dict get $register gates]
  if {$count > 2} {
    lappend deeper $cell_name
    continue
  }
  set class [lindex [dict keys $classes] $count]
  lassign [dict get $depth_rows $class] total deepest example padded
  incr total
  if {[dict get $register depth] > $deepest} {
    set deepest [dict get $register depth]
    set example $cell_name
  }
  set padded [expr {max($padded, [dict get $register padded])}]
  dict set depth_rows $class [list $total $deepest $example $padded]
}
if {[llength $deeper] > 0} {
  lappend failures [format "registers behind more than two gates: %d, such as %s" [llength $deeper] [lindex $deeper 0]]
}
dict for {class row} $depth_rows {
  lassign $row total deepest example
  set limit [dict get $depth_limits $class]
  if {$deepest > $limit} {
    lappend failures [format "%s %d levels deep without delay buffers and pads, over the bound of %d, such as %s" \
      [dict get $class_phrases $class] $deepest $limit $example]
  }
}

# ==============================================================================
# port registers
# ==============================================================================
# Registers of clk whose data pins the issue and retirement inputs reach
# through logic alone. Scan pins are left out, and ports and SRAM pins at the
# ends are counted apart.
set port_patterns {issue_* ret_*}
set scan_pins {SI SE}

set port_inputs {}
foreach pattern $port_patterns {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    finish FAIL "not run: no port matches $pattern"
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend port_inputs $port
    }
  }
}
if {[llength $port_inputs] == 0} {
  finish FAIL "not run: no input port matches $port_patterns"
}

set port_registers {}
set left_out {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  if {[get_property $pin is_port]} {
    dict incr left_out port
    continue
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [bare $cell]
  if {[get_property $pin lib_pin_name] in $scan_pins} {
    continue
  }
  if {[dict exists $registers $cell_name]} {
    dict set port_registers $cell_name 1
  } elseif {[kind_of $cell] eq "macro"} {
    dict incr left_out "SRAM pin"
  } else {
    finish FAIL "input port reaches [bare $pin] ([get_property $cell ref_name]), which is no register of $clock_name"
  }
}
if {[dict size $port_registers] == 0} {
  finish FAIL "not run: no port register of $clock_name behind $port_patterns"
}

# Arrivals at SS as the constraints' helper takes them, midway between early
# and late, and their mean over the registers of clk.
set mean [mean_clock_arrival $clock_name ss]
set arrivals {}
set sinks [::clock_arrival::sinks $clock_name]
if {![dict exists $sinks ss]} {
  finish FAIL "not run: no register arrival of $clock_name at SS"
}
dict for {pin arrival} [dict get $sinks ss] {
  dict set arrivals [bare $pin] $arrival
}

set offsets {}
set outside {}
foreach cell_name [dict keys $port_registers] {
  set pin_name [bare [dict get $registers $cell_name pin]]
  if {![dict exists $arrivals $pin_name]} {
    finish FAIL "not run: no arrival of $clock_name at port register $pin_name"
  }
  set offset [expr {[dict get $arrivals $pin_name] - $mean}]
  lappend offsets [list $offset $pin_name]
  if {abs($offset) > $spread} {
    lappend outside [list $offset $pin_name]
  }
}
set offsets [lsort -real -index 0 $offsets]
set outside [lsort -real -decreasing -index 0 [lmap item $outside {list [expr {abs([lindex $item 0])}] {*}$item}]]
if {[llength $outside] > 0} {
  lappend failures [format "port registers beyond +-%s ps of the mean: %d (%s)" $spread [llength $outside] \
    [join [lmap item [lrange $outside 0 2] {format "%s at %+.1f ps" [lindex $item 2] [lindex $item 1]}] ", "]]
}

# ==============================================================================
# chain balance
# ==============================================================================
# A bank is the set of registers whose nearest gate above drives no other
# gate. Hold paths at FF within the window join a launch bank to a capture
# bank, whose mean arrival at FF may trail the launch bank's by the bound at
# most. The window reaches past the hold margin, so that the paths that hold
# repair pads are all seen.
set banks {}
set bank_pins {}
dict for {cell_name register} $registers {
  set gate [dict get $register gate]
  if {$gate ne "" && ![dict exists $feeds_gate $gate]} {
    dict set banks $cell_name $gate
    dict lappend bank_pins $gate [bare [dict get $register pin]]
  }
}
if {[dict size $bank_pins] == 0} {
  finish FAIL "not run: no gated bank below $clock_name"
}

# One path for each path group
set worst_hold [find_timing_paths -path_delay min -corner ff -group_path_count 1]
if {[llength $worst_hold] == 0} {
  finish FAIL "not run: no hold path at FF"
}
set worst_hold_slack [tcl::mathfunc::min {*}[lmap path $worst_hold {get_property $path slack}]]

# Several paths for each endpoint, so that every launch bank within the window
# is seen. An endpoint that reaches the cap may have more, so the check stops.
set path_cap 100
set path_limit 10000000
set hold_paths [find_timing_paths -path_delay min -corner ff -group_path_count $path_limit \
  -endpoint_path_count $path_cap -unique_paths_to_endpoint -slack_max $chain_window]
if {[llength $hold_paths] >= $path_limit} {
  finish FAIL "not run: $path_limit hold paths within $chain_window ps, more may be left out"
}
set endpoint_paths {}
set pairs {}
foreach path $hold_paths {
  set slack [get_property $path slack]
  if {$slack > $chain_window} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    continue
  }
  set capture [bare [get_cells -of_objects $end]]
  if {![dict exists $banks $capture]} {
    continue
  }
  dict incr endpoint_paths [bare $end]
  if {[dict get $endpoint_paths [bare $end]] >= $path_cap} {
    finish FAIL "not run: [bare $end] has $path_cap hold paths within $chain_window ps, more may be left out"
  }
  if {[get_property $start is_port]} {
    continue
  }
  set launch [bare [get_cells -of_objects $start]]
  if {![dict exists $banks $launch]} {
    continue
  }
  set pair [list [dict get $banks $launch] [dict get $banks $capture]]
  if {[lindex $pair 0] eq [lindex $pair 1]} {
    continue
  }
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list 0 $slack]
  }
  lassign [dict get $pairs $pair] count least
  dict set pairs $pair [list [incr count] [expr {min($least, $slack)}]]
}

# Bank arrivals at FF, taken as the port arrivals are
if {![dict exists $sinks ff]} {
  finish FAIL "not run: no register arrival of $clock_name at FF"
}
set fast_arrivals {}
dict for {pin arrival} [dict get $sinks ff] {
  dict set fast_arrivals [bare $pin] $arrival
}

proc bank_arrival {gate} {
  if {![dict exists $::bank_means $gate]} {
    set times {}
    foreach pin_name [dict get $::bank_pins $gate] {
      if {[dict exists $::fast_arrivals $pin_name]} {
        lappend times [dict get $::fast_arrivals $pin_name]
      }
    }
    if {[llength $times] == 0} {
      finish FAIL "not run: no arrival at FF for the bank of $gate"
    }
    dict set ::bank_means $gate [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  }
  dict get $::bank_means $gate
}
set bank_means {}

set chain_rows {}
dict for {pair row} $pairs {
  lassign $pair from to
  lassign $row count least
  set launch_time [bank_arrival $from]
  set capture_time [bank_arrival $to]
  lappend chain_rows [list [expr {$capture_time - $launch_time}] $from $launch_time $to $capture_time $count $least]
}
set chain_rows [lsort -real -decreasing -index 0 $chain_rows]
set chain_over [lmap row $chain_rows {expr {[lindex $row 0] > $chain_skew ? $row : [continue]}}]

proc chain_text {row} {
  lassign $row skew from launch_time to capture_time count least
  format "%s at %.1f into %s at %.1f ps (%+.1f ps)" $from $launch_time $to $capture_time $skew
}
if {[llength $chain_over] > 0} {
  lappend failures [format "bank pairs with the capture bank over +%s ps after the launch bank: %d of %d (%s)" \
    $chain_skew [llength $chain_over] [llength $chain_rows] [join [lmap row [lrange $chain_over 0 2] {chain_text $row}] ", "]]
}

# ==============================================================================
# table and verdict
# ==============================================================================
# Depth is bounded without the delay buffers and pads, and shown with them.
puts [format "  %-10s %9s %7s %10s %6s" class registers deepest "with pads" bound]
dict for {class row} $depth_rows {
  lassign $row total deepest example padded
  puts [format "  %-10s %9d %7d %10d %6d" [dict get $class_labels $class] $total $deepest $padded \
    [dict get $depth_limits $class]]
}
set offset_values [lmap item $offsets {lindex $item 0}]
set offset_mean [expr {[tcl::mathop::+ 0.0 {*}$offset_values] / [llength $offset_values]}]
puts [format "  port registers %d against the mean of %.1f ps at SS: min %+.1f, mean %+.1f, max %+.1f ps, bound +-%s ps" \
  [llength $offsets] $mean [lindex $offsets 0 0] $offset_mean [lindex $offsets end 0] $spread]
puts [format "  earliest %s, latest %s" [lindex $offsets 0 1] [lindex $offsets end 1]]
if {[dict size $left_out] > 0} {
  puts "  port paths ending elsewhere: [join [lmap {label count} $left_out {format "%s %d" $label $count}] {, }]"
}
puts "  gate cells: [join [lmap master [lsort [dict keys $gate_counts]] {format "%s %d" $master [dict get $gate_counts $master]}] {, }]"
set delay_total [tcl::mathop::+ 0 {*}[dict values $delay_buffers]]
if {$delay_total > 0} {
  set delay_text [join [lmap master [lsort [dict keys $delay_buffers]] {format "%s %d" $master [dict get $delay_buffers $master]}] {, }]
} else {
  set delay_text none
}
puts [format "  delay buffers behind gates: %d of %d named clkdelay_* (%s)" $delay_total $named_delay_buffers $delay_text]

if {$root_text ne ""} {
  puts "  $root_text"
}
puts [format "  bank pairs %d on hold paths within %s ps of slack at FF (%d banks, worst hold slack %+.1f ps)" \
  [llength $chain_rows] $chain_window [dict size $bank_pins] $worst_hold_slack]
if {[llength $chain_rows] > 0} {
  set skews [lmap row $chain_rows {lindex $row 0}]
  puts [format "  capture minus launch at FF: min %+.1f, mean %+.1f, max %+.1f ps, %d over +%s ps" \
    [lindex $skews end] [expr {[tcl::mathop::+ 0.0 {*}$skews] / [llength $skews]}] [lindex $skews 0] \
    [llength $chain_over] $chain_skew]
  set row [lindex $chain_rows 0]
  lassign $row skew from launch_time to capture_time count least
  puts [format "  worst pair: launch %s at %.1f ps, capture %s at %.1f ps, %+.1f ps, %d paths, least slack %+.1f ps" \
    $from $launch_time $to $capture_time $skew $count $least]
}

# Every gate behind a lone buffer goes to the log alone, not to the table
foreach item $buffered {
  puts "lone buffer: $item"
}

if {[llength $failures] > 0} {
  finish FAIL [join $failures "; "]
}
set deepest_text [join [lmap {class row} $depth_rows {
  format "%s %d of %d (%d with pads)" [dict get $class_labels $class] [lindex $row 1] [dict get $depth_limits $class] [lindex $row 3]
}] ", "]
finish PASS [format "root %s fixed %.2f um from the pin, %d gates drive their subtrees at listed sizes (%d delay buffers behind them), depth %s, %d port registers within +-%s ps of the mean, %d bank pairs on hold paths within %s ps at FF, none over +%s ps" \
  $root_name $root_gap [llength $gates] $delay_total $deepest_text [llength $offsets] $spread [llength $chain_rows] \
  $chain_window $chain_skew]
